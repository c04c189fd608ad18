#!/bin/bash
# usage: scripts/run_bench.sh COPY simulator|verilator [RUN[:REASON]...]
# Runs every run of the top's bench on COPY, a folder that holds rtl/ and tb/, from the project's
# root. The simulator's command comes from CHECK_SIMULATE; Verilator builds as sign-off does.
# The runs named after KIND must fail, each with a BENCH FAIL line that holds its REASON, or
# BENCH_FAIL_REASON where none is given, and the others must pass.
set -uo pipefail

copy=$(realpath "$1")
kind=$2
shift 2
declare -A reasons=()
for run in "$@"; do
  if [[ $run == *:* ]]; then reasons[${run%%:*}]=${run#*:}; else reasons[$run]=${BENCH_FAIL_REASON:-}; fi
done
out=$copy/$kind
rm -rf "$out"
mkdir -p "$out"

# file list and runs from the design's description
python3 - designs/sru_top.json "$copy" "$out" <<'PY' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
copy, out = sys.argv[2], sys.argv[3]
bench = design["bench"]
lines = [f"+incdir+{copy}/{folder}" for folder in bench["inc"] + ["tb"]]
lines.append(f"--timescale {bench['timescale']}")
lines += [f"{copy}/{name}" for name in design["files"] + bench["files"]]
if os.path.exists(f"{copy}/tb/ICGx1_ASAP7_75t_R.v"):
    lines.append(f"{copy}/tb/ICGx1_ASAP7_75t_R.v")
open(f"{out}/files.f", "w").write("\n".join(lines) + "\n")
period = design["clocks"][0]["period_ns"]
open(f"{out}/runs", "w").write("".join(f"{args} +period_ns={period}\n" for args in bench["plusargs"]))
PY

if [ "$kind" = verilator ]; then
  verilator --binary --timing -j "${FLOW_CORES:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module sru_tb \
    -f "$out/files.f" -Mdir "$out/obj" -o bench > "$out/build.log" 2>&1 \
    || { echo "error: the Verilator build failed, see $out/build.log"; exit 1; }
elif [ "$kind" != simulator ] || [ -z "${CHECK_SIMULATE:-}" ]; then
  echo "error: give simulator, with CHECK_SIMULATE set, or verilator"
  exit 1
fi

failed=0
failures=0
while read -r args; do
  name=$(echo "$args" | sed -E 's/ \+period_ns=.*//; s/\+//g; s/ /,/g')
  echo "$name" >> "$out/names"
  must_fail=0
  [ -n "${reasons[$name]+set}" ] && must_fail=1
  start=$(date +%s.%N)
  if [ "$kind" = verilator ]; then
    # An RTL assertion stops Verilator before the bench reports, so a run that must fail runs
    # without them, and the bench's own checks must find the fault.
    extra=
    [ $must_fail = 1 ] && extra=+verilator+noassert
    "$out/obj/bench" $args $extra > "$out/$name.log" 2>&1
  else
    command=${CHECK_SIMULATE//\{files\}/$out/files.f}
    ${command//\{top\}/sru_tb} $args > "$out/$name.log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q '^BENCH FAIL' "$out/$name.log"; then
    result=pass
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  if [ $must_fail = 1 ]; then
    if [ $result = FAIL ] && grep '^BENCH FAIL' "$out/$name.log" | grep -qF -- "${reasons[$name]}"; then
      result="FAIL, as expected"
    else
      result="$result, expected to fail"
      failed=1
    fi
  elif [ $result = FAIL ]; then
    failed=1
  fi
  printf '%-24s %-24s %6.1f s\n' "$name" "$result" "$seconds" | tee -a "$out/summary.txt"
done < "$out/runs"

for name in "${!reasons[@]}"; do
  grep -qx -- "$name" "$out/names" || { echo "error: no run $name in the bench"; failed=1; }
done
if [ ${#reasons[@]} -gt 0 ] && [ $failures = 0 ]; then
  echo "error: no run of the bench failed on $copy"
fi
exit $failed
