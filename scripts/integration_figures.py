#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOP_PREFIXES = ("fab_tx_", "fab_rx_", "phy_tx_", "phy_rx_", "ring_in_", "ring_out_")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(str(error))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def group_of(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    for prefix in TOP_PREFIXES:
        if bus.startswith(prefix):
            return prefix + "*"
    return bus


# layout

def def_layout(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and pins and components):
        fail(f"{path} lacks its units, die area, pins or components")
    scale = float(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale
    ports = []
    for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = sorted(set(re.findall(r"\+ LAYER (\w+)", entry)))
        if not where or not layers:
            fail(f"pin {name} in {path} has no place or layer")
        ports.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "x": int(where.group(1)) / scale, "y": int(where.group(2)) / scale,
                      "shapes": len(re.findall(r"\+ LAYER", entry))})
    macros = []
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            macros.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / scale,
                           int(match.group(4)) / scale, match.group(5)))
    return width, height, ports, macros


def side_of(port, width, height):
    gaps = {"west": port["x"], "east": width - port["x"], "south": port["y"], "north": height - port["y"]}
    return min(gaps, key=gaps.get)


def lef_size(path, name):
    match = re.search(rf"^MACRO {re.escape(name)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.S | re.M)
    if not match:
        fail(f"no SIZE of {name} in {path}")
    return float(match.group(1)), float(match.group(2))


def placement(args):
    width, height, _, macros = def_layout(args.top_def)
    block_width, block_height = lef_size(args.partition_lef, args.partition)
    placed = sorted((x, name, y, orient) for name, master, x, y, orient in macros if master == args.partition)
    if not placed:
        fail(f"no instance of {args.partition} in {args.top_def}")
    rows = [(name, f"{x:.3f}", f"{y:.3f}", orient) for x, name, y, orient in placed]
    pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(placed, placed[1:])})
    lines = [f"{args.partition} {block_width:.3f} by {block_height:.3f} um in {args.top_def}, die {width:.3f} by "
             f"{height:.3f} um", ""]
    lines.append(table(["instance", "x (um)", "y (um)", "orientation"], rows))
    if pitches:
        lines.append("")
        lines.append(f"pitch {', '.join(f'{pitch:.3f}' for pitch in pitches)} um, channels "
                     f"{', '.join(f'{pitch - block_width:.3f}' for pitch in pitches)} um, margins "
                     f"{placed[0][0]:.3f} um west and {width - placed[-1][0] - block_width:.3f} um east")
    return "\n".join(lines)


def pins(args):
    width, height, ports, _ = def_layout(args.top_def)
    groups = {}
    supplies = []
    for port in ports:
        if port["use"] in ("POWER", "GROUND"):
            supplies.append((port["name"], port["use"].lower(), " ".join(port["layers"]), port["shapes"]))
            continue
        side = side_of(port, width, height)
        along = port["x"] if side in ("north", "south") else port["y"]
        entry = groups.setdefault((group_of(port["name"]), side), {"count": 0, "layers": set(), "along": []})
        entry["count"] += 1
        entry["layers"].update(port["layers"])
        entry["along"].append(along)
    rows = [(group, side, entry["count"], " ".join(sorted(entry["layers"])),
             f"{min(entry['along']):.3f} to {max(entry['along']):.3f}")
            for (group, side), entry in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["along"])))]
    lines = [f"signal pins of {args.top_def}", "", table(["ports", "edge", "pins", "layers", "span (um)"], rows)]
    if supplies:
        lines += ["", table(["supply", "use", "layers", "shapes"], supplies)]
    return "\n".join(lines)


# timing views

def clock_tree(path, clock):
    text = read(path)
    pin = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    if not pin:
        fail(f"no pin {clock} in {path}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(rf"timing_type : {kind};.*?cell_rise\(\w+\) \{{\s*values\(\"([^\"]+)\"", pin.group(1), re.S)
        if not arc:
            fail(f"no {kind} on {clock} in {path}")
        found[kind] = float(arc.group(1).split(",")[0])
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def figures(path):
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    return report.get("verdict"), report.get("figures", {})


def clocks(args):
    verdict, top = figures(args.top_report)
    _, block = figures(args.partition_report)
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner, process in CORNERS:
            lib = args.liberty[corner] if corner in args.liberty else None
            earliest, latest = clock_tree(lib, clock) if lib else (None, None)
            mean_top = top.get(f"clock_arrival_{clock}_func_{process}_ns")
            mean_block = block.get(f"clock_arrival_{clock}_func_{process}_ns")
            if mean_top is None or mean_block is None:
                fail(f"no clock arrival of {clock} at {process} in the sign-off reports")
            rows.append((clock, process, f"{mean_top * 1000:.1f}", f"{mean_block * 1000:.1f}",
                         "none" if earliest is None else f"{earliest:.1f} to {latest:.1f}"))
    return "\n".join([
        f"mean register arrival from {args.top_report} ({verdict}) and {args.partition_report}; clock tree paths "
        f"of the partition's views at their least input slew", "",
        table(["clock", "corner", "top (ps)", "partition (ps)", "partition view (ps)"], rows)])


def power(args):
    rows = []
    for name, path in (("top", args.top_report), ("partition", args.partition_report)):
        verdict, values = figures(path)
        for key in ("ir_drop_pct", "power_mw", "macro_power_mw"):
            if key not in values:
                fail(f"no {key} in {path}")
        rows.append((name, verdict, f"{values['ir_drop_pct']:.3f}", f"{values['power_mw']:.2f}",
                     f"{values['macro_power_mw']:.2f}"))
    return table(["level", "verdict", "IR drop (%)", "power (mW)", "of it macros (mW)"], rows)


def scan(args):
    lines = []
    for name, path in (("top", args.top_chains), ("partition", args.partition_chains)):
        rows = [line.split("\t") for line in read(path).splitlines()]
        if not rows or rows[0] != ["output", "input", "clock", "length", "inversions"]:
            fail(f"{path} is not a chain table")
        # the data comes out inverted after an odd number of inversions
        lines += [f"{name} chains from {path}", "",
                  table(["input", "output", "clock", "flip-flops", "inversions", "at the output"],
                        [(row[1], row[0], row[2], row[3], row[4], "inverted" if int(row[4]) % 2 else "as shifted in")
                         for row in rows[1:]]),
                  ""]
    return "\n".join(lines).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="sru_module")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE of the partition's views")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off")
    parser.add_argument("--top-chains", required=True, help="chain table of the top's scan trace")
    parser.add_argument("--partition-chains", required=True)
    args = parser.parse_args()
    args.liberty = dict(entry.split("=", 1) for entry in args.liberty)

    sections = (("Placement", placement), ("Pins", pins), ("Clock insertion", clocks),
                ("IR drop and power", power), ("Scan chains", scan))
    for title, section in sections:
        print(f"{title}\n{'-' * len(title)}\n\n{section(args)}\n")


if __name__ == "__main__":
    main()
