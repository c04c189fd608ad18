#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from simulation import module_ports, simulate, write_cell_models

EXTRA_BITS = 64
HALF_PERIOD_NS = 5


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            output = re.fullmatch(r"(\w+)\[(\d+)\]", row["output"])
            scan_input = re.fullmatch(r"(\w+)\[(\d+)\]", row["input"])
            if not output or not scan_input:
                fail(f"unparsed chain row {row}")
            chains.append({
                "name": row["output"],
                "output": (output.group(1), int(output.group(2))),
                "input": (scan_input.group(1), int(scan_input.group(2))),
                "clock": row["clock"],
                "length": int(row["length"]),
                "inversions": int(row["inversions"]),
            })
    if not chains:
        fail(f"no chain in {path}")
    return chains


# Each clock shifts its own chains while the other clocks stand still, so a
# chain that mixes clocks cannot pass. The bench starts from all X: a chain's
# output must stay unknown until the edge that equals its length, and from then
# on repeat the input pattern, inverted once for each inverting stage.
def testbench(top, ports, chains, test_inputs):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, (direction, size) in ports.items():
        width = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "input":
            value = 1 if name in test_inputs else 0
            lines.append(f"  logic {width}{name} = {'~' if value else ''}{size}'d0;")
        else:
            lines.append(f"  wire {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  int first_known [{len(chains)}];")
    lines.append(f"  int compared [{len(chains)}];")
    lines.append(f"  int matched [{len(chains)}];")
    lines += [
        "",
        "  function automatic logic pattern(int chain, int index);",
        "    int unsigned value;",
        "    value = index * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h01234567;",
        "    value = value ^ (value >> 15);",
        "    value = value * 32'h2c1b3c6d;",
        "    value = value ^ (value >> 12);",
        "    return value[7];",
        "  endfunction",
        "",
        "  function automatic void observe(int chain, logic value, int edges, int length, logic inverted);",
        "    if (first_known[chain] < 0 && !$isunknown(value))",
        "      first_known[chain] = edges;",
        "    if (edges >= length) begin",
        "      compared[chain]++;",
        "      if (value === (pattern(chain, edges - length) ^ inverted))",
        "        matched[chain]++;",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
        f"    for (int chain = 0; chain < {len(chains)}; chain++) begin",
        "      first_known[chain] = -1;",
        "      compared[chain] = 0;",
        "      matched[chain] = 0;",
        "    end",
    ]
    for clock in sorted({chain["clock"] for chain in chains}):
        members = [(index, chain) for index, chain in enumerate(chains) if chain["clock"] == clock]
        edges = max(chain["length"] for _, chain in members) + EXTRA_BITS
        lines.append(f"    for (int edge_count = 1; edge_count <= {edges}; edge_count++) begin")
        for index, chain in members:
            port, bit = chain["input"]
            lines.append(f"      {port}[{bit}] = pattern({index}, edge_count - 1);")
        lines.append(f"      #{HALF_PERIOD_NS} {clock} = 1;")
        lines.append("      #1;")
        for index, chain in members:
            port, bit = chain["output"]
            lines.append(f"      observe({index}, {port}[{bit}], edge_count, {chain['length']}, 1'b{chain['inversions'] % 2});")
        lines.append(f"      #{HALF_PERIOD_NS - 1} {clock} = 0;")
        lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f'    $display("chain {index} first_known %0d compared %0d matched %0d", '
                     f"first_known[{index}], compared[{index}], matched[{index}]);")
    lines += ['    $display("bench done");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.tsv from the chain trace")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        ports = module_ports(args.netlist, args.top)
        cells = write_cell_models(os.path.join(args.output, "cells.v"))
    except (OSError, RuntimeError) as error:
        fail(str(error))
    for needed in ["scan_en", "test_mode"] + sorted({chain["clock"] for chain in chains}):
        if needed not in ports or ports[needed][0] != "input":
            fail(f"{args.top} has no input {needed}")

    bench = os.path.join(args.output, "scan_shift_bench.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.top, ports, chains, {"scan_en", "test_mode"}))
    files = os.path.join(args.output, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + [os.path.abspath(path) for path in args.model + args.netlist] + [bench]) + "\n")

    log = os.path.join(args.output, "simulation.log")
    try:
        text = simulate(args.simulate, files, "scan_shift_bench", log, args.timeout)
    except RuntimeError as error:
        fail(str(error))

    misses = []
    outputs = [(name, bit) for name, (direction, size) in ports.items()
               if direction == "output" and name.startswith("scan_out") for bit in range(size)]
    traced = {chain["output"] for chain in chains}
    for name, bit in outputs:
        if (name, bit) not in traced:
            print(f"{name}[{bit}]: no chain traced to a scan input  miss")
            misses.append(f"{name}[{bit}]")
    for index, chain in enumerate(chains):
        found = re.search(rf"^chain {index} first_known (-?\d+) compared (\d+) matched (\d+)$", text, re.M)
        if not found:
            fail(f"no result for chain {index} in {log}")
        first_known, compared, matched = (int(number) for number in found.groups())
        good = first_known == chain["length"] and compared >= EXTRA_BITS and matched == compared
        if not good:
            misses.append(chain["name"])
        print(f"{chain['name']} on {chain['clock']}: {chain['length']} flip-flops, output known from edge {first_known}, "
              f"{matched} of {compared} bits as shifted in{'' if chain['inversions'] % 2 == 0 else ' inverted'}  "
              f"{'ok' if good else 'miss'}")
    if misses:
        print(f"scan_shift_{args.top}  {len(misses)} of {max(len(outputs), len(chains))} chains do not shift "
              f"their length, first {misses[0]}")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
