#!/usr/bin/env python3
import argparse
import os
import re
import sys

from simulation import module_ports, simulate, write_cell_models


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        result[name] = value
    return result


# Every register starts unknown. The clocks run from the start, each reset is
# held low for a number of its clock's edges and then released, and the other
# inputs are held at zero. From a few edges after the last release, every
# named output is sampled in the middle of each core cycle and must be known.
def testbench(top, ports, clocks, resets, observed, hold_edges, settle_edges, cycles):
    first = next(iter(clocks))
    lines = ["`timescale 1ps/1ps", "module four_state_bench;"]
    for name, (direction, size) in ports.items():
        width = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "input":
            lines.append(f"  logic {width}{name} = {size}'d0;")
        else:
            lines.append(f"  wire {width}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("  int released = 0;")
    for name in observed:
        lines.append(f"  int unknown_{name} = -1;")
        lines.append(f"  logic start_{name};")
    lines.append("")
    for clock, period in clocks.items():
        half = round(float(period) * 1000 / 2)
        lines.append(f"  always #{half} {clock} = ~{clock};")
    for reset, clock in resets.items():
        lines += [
            "",
            "  initial begin",
            f"    repeat ({hold_edges}) @(posedge {clock});",
            f"    #1 {reset} = 1'b1;",
            f"    repeat ({settle_edges}) @(posedge {clock});",
            "    released++;",
            "  end",
        ]
    lines += ["", "  initial begin", "    #1;"]
    for name in observed:
        lines.append(f"    start_{name} = $isunknown({name});")
    lines += [
        "  end",
        "",
        "  initial begin",
        f"    wait (released == {len(resets)});",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(negedge {first});",
    ]
    for name in observed:
        lines.append(f"      if ($isunknown({name}) && unknown_{name} < 0) unknown_{name} = cycle;")
    lines.append("    end")
    for name in observed:
        lines.append(f'    $display("output {name} first_unknown %0d start_unknown %0d", unknown_{name}, start_{name});')
    lines += ['    $display("bench done");', "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS, the core clock first")
    parser.add_argument("--reset", action="append", required=True, help="PORT=CLOCK of an active-low reset")
    parser.add_argument("--observe", nargs="+", required=True, help="control outputs that must be known")
    parser.add_argument("--hold-edges", type=int, default=4)
    parser.add_argument("--settle-edges", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--output", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    clocks = pairs(args.clock, "clock")
    resets = pairs(args.reset, "reset")
    try:
        ports = module_ports(args.netlist, args.top)
        cells = write_cell_models(os.path.join(args.output, "cells.v"))
    except (OSError, RuntimeError) as error:
        fail(str(error))
    for name in list(clocks) + list(resets):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{args.top} has no input {name}")
    for clock in resets.values():
        if clock not in clocks:
            fail(f"reset clock {clock} is not among the clocks")
    for name in args.observe:
        if ports.get(name, ("",))[0] != "output":
            fail(f"{args.top} has no output {name}")

    bench = os.path.join(args.output, "four_state_bench.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(args.top, ports, clocks, resets, args.observe,
                               args.hold_edges, args.settle_edges, args.cycles))
    files = os.path.join(args.output, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + [os.path.abspath(path) for path in args.model + args.netlist] + [bench]) + "\n")
    log = os.path.join(args.output, "simulation.log")
    try:
        text = simulate(args.simulate, files, "four_state_bench", log, args.timeout)
    except RuntimeError as error:
        fail(str(error))

    print(f"{args.top}: resets held for {args.hold_edges} edges of their clocks, outputs sampled for "
          f"{args.cycles} cycles of {next(iter(clocks))} from {args.settle_edges} edges after the last release")
    unknown = []
    for name in args.observe:
        found = re.search(rf"^output {re.escape(name)} first_unknown (-?\d+) start_unknown ([01])$", text, re.M)
        if not found:
            fail(f"no result for {name} in {log}")
        cycle = int(found.group(1))
        start = "unknown" if found.group(2) == "1" else "known"
        if cycle < 0:
            print(f"{name}: {start} at the start, known in every sampled cycle  ok")
        else:
            unknown.append(name)
            print(f"{name}: {start} at the start, unknown in sampled cycle {cycle}  miss")
    if unknown:
        print(f"four_state_{args.top}  {' '.join(unknown)} unknown after reset")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
