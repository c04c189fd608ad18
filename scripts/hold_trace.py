#!/usr/bin/env python3
import argparse
import re
import json
from collections import Counter, defaultdict
from pathlib import Path

from port_budgets import fail, read_table
from repair_trace import median, stages_of

HOLD_COLUMNS = ["cell", "master", "delay_ps", "slack_ps", "hold_cells", "hold_delay_ps", "slack_without_ps",
                "launch", "output", "capture", "clock", "launch_clock_ps", "launch_midway_ps", "launch_leaf",
                "capture_clock_ps", "arrival_ps", "required_ps", "margin_ps", "capture_midway_ps", "capture_leaf"]
CLASSES = ["scan, strip neighbours", "scan, across partitions", "scan ports", "to partition", "from partition",
           "ring", "fabric ports", "PHY ports", "reset ports", "other"]
NEEDS = ["sign-off", "budget view only", "layout constraints only", "budget view and layout constraints",
         "layout margin only", "none"]


def number(text):
    return None if text == "none" else float(text)


def readings(trace):
    found = {}
    for path in sorted(Path(trace).glob("*/hold.tsv")):
        rows = {}
        for row in read_table(path, HOLD_COLUMNS):
            for column in ("delay_ps", "slack_ps", "hold_delay_ps", "slack_without_ps", "launch_clock_ps",
                           "launch_midway_ps", "capture_clock_ps", "arrival_ps", "required_ps", "margin_ps",
                           "capture_midway_ps"):
                try:
                    row[column] = number(row[column])
                except ValueError:
                    fail(f"{path}:{row['line']}: {column} is {row[column]!r}")
            rows[row["cell"]] = row
        found[path.parent.name] = rows
    if not found:
        fail(f"no readings in {trace}")
    cells = set(next(iter(found.values())))
    for name, rows in found.items():
        if set(rows) != cells:
            fail(f"{trace}/{name} holds other hold cells than the other readings")
    return found


def pin_group(pin):
    return "_".join(re.sub(r"\[\d+\]$", "", pin).split("_")[:2])


# A pin without a slash is a port, one under partition[...] a partition pin,
# any other a pin of the strip's own cells.
def place(name):
    if "/" not in name:
        return "port", re.sub(r"\[\d+\]$", "", name)
    instance, pin = name.rsplit("/", 1)
    if instance.startswith("partition["):
        return "partition", pin_group(pin)
    return "cell", pin


def path_class(row):
    start_kind, start = place(row["launch"])
    end_kind, end = place(row["capture"])
    if start_kind == "port" and start in ("rst_n", "ring_rst_n"):
        return "reset ports", ""
    scan_end = (end_kind == "cell" and end == "SI") or (end_kind == "partition" and end == "scan_in") \
        or (end_kind == "port" and end == "scan_out")
    scan_start = start_kind == "partition" and start == "scan_out" or start_kind == "port" and start == "scan_in"
    if scan_end or scan_start:
        if start_kind == "port" or end_kind == "port":
            return "scan ports", ""
        if start_kind == "partition" or end_kind == "partition":
            return "scan, across partitions", ""
        return "scan, strip neighbours", ""
    if end_kind == "partition":
        return "to partition", end
    if start_kind == "partition":
        return "from partition", start
    ports = [name for kind, name in ((start_kind, start), (end_kind, end)) if kind == "port"]
    if any(name.startswith("ring_") for name in ports) or row["clock"] == "ring_clk":
        return "ring", ""
    if any(name.startswith("fab_") for name in ports):
        return "fabric ports", ""
    if any(name.startswith("phy_") for name in ports):
        return "PHY ports", ""
    return "other", ""


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def need_of(cell, found, signoff, budget, layout, flow, margin):
    def below(names, bar=0.0):
        value = worst(found[name][cell]["slack_without_ps"] for name in names)
        return value is not None and value < bar
    if below(signoff):
        return "sign-off"
    if below(budget):
        return "budget view only"
    if below(layout):
        return "layout constraints only"
    if below(flow):
        return "budget view and layout constraints"
    if below(flow, margin):
        return "layout margin only"
    return "none"


SIGNOFF = [f"real-{mode}-{corner}" for mode in ("func", "shift") for corner in ("fast", "typical", "slow")]
BUDGET = ["budget-func-fast", "budget-shift-fast"]
LAYOUT = ["real-layout-fast"]
FLOW = ["budget-layout-fast", "budget-layout-slow"]
LINKS = ["scan, strip neighbours", "scan, across partitions", "scan ports", "ring", "fabric ports", "reset ports"]
CORNERS = {"fast": "FF", "typical": "TT", "slow": "SS"}


def text(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


def report_line(trace, name, prefix):
    lines = Path(trace, name, "report.txt").read_text().splitlines()
    found = [line[len(prefix):] for line in lines if line.startswith(prefix)]
    if len(found) != 1:
        fail(f"{trace}/{name}/report.txt has no line '{prefix}...'")
    return found[0]


# the stage whose repair inserted each hold cell, and what else the repairs
# inserted, by name
def stage_check(trace, cells, pattern, out):
    found = stages_of(trace)
    names = [name for name, _ in found]
    final = found[-1][1]
    named = {cell for cell in final if re.fullmatch(pattern, cell)}
    if named != set(cells):
        fail(f"the final stage names {len(named)} hold cells and the netlist {len(cells)}")
    for cell, row in cells.items():
        if final[cell][0] != row["master"]:
            fail(f"{cell} is {final[cell][0]} in the final stage and {row['master']} in the netlist")
    if named & found[0][1].keys():
        fail(f"{len(named & found[0][1].keys())} hold cells are in {names[0]}, before every repair")
    origin = {}
    for cell in named:
        origin[cell] = next(name for name, stage in found if cell in stage)
    out("Cells that each stage added, by name with the digits taken out (the first stage is before any repair):")
    out(f"  {'stage':<20}{'name':<24}{'cells':>7}{'area um2':>10}{'in final':>10}")
    for (name, before), (after_name, after) in zip(found, found[1:]):
        added = Counter()
        area = Counter()
        kept = Counter()
        for cell in after.keys() - before.keys():
            label = re.sub(r"\d+", "N", cell)
            added[label] += 1
            area[label] += after[cell][2]
            kept[label] += cell in final
        for label, count in added.most_common(8):
            out(f"  {after_name:<20}{label[:23]:<24}{count:>7}{area[label]:>10.1f}{kept[label]:>10}")
    delay_cells = [cell for cell, (master, _, _) in final.items() if master.startswith("HB") and cell not in named]
    out(f"Delay cells (HB*) of the final stage not named as hold cells: {len(delay_cells)}")
    return names, origin, final


def link_parts(row):
    """skew as the check sees it and without the derates, the launch clock to
    the data pin without the hold cells, and the required time less the
    capture clock (uncertainty and hold time, less the pessimism removed)"""
    needed = ("launch_clock_ps", "capture_clock_ps", "capture_midway_ps", "arrival_ps", "required_ps")
    if any(row[column] is None for column in needed):
        return None
    # a port launches at its own time, early and late alike
    launch_midway = row["launch_midway_ps"] if row["launch_midway_ps"] is not None else row["launch_clock_ps"]
    skew = row["capture_clock_ps"] - row["launch_clock_ps"]
    nominal = row["capture_midway_ps"] - launch_midway
    bare = row["arrival_ps"] - row["hold_delay_ps"] - row["launch_clock_ps"]
    check = row["required_ps"] - row["capture_clock_ps"]
    if bare - check >= 0:
        kind = "skew"
    elif skew <= 0:
        kind = "bare path"
    else:
        kind = "skew and bare path"
    return kind, skew, nominal, bare, check


def tables(args):
    lines = []

    def out(line=""):
        lines.append(line)
        print(line)

    found = readings(args.trace)
    missing = [name for name in SIGNOFF + BUDGET + LAYOUT + FLOW if name not in found]
    if missing:
        fail(f"{args.trace} lacks the readings {' '.join(missing)}")
    flow = found[FLOW[0]]
    cells = {cell: row for cell, row in flow.items()}
    names, origin, final = stage_check(args.trace, cells, args.names, out)

    # worst hold slack of each reading against sign-off's own
    figures = {}
    if args.signoff_report:
        try:
            figures = json.loads(Path(args.signoff_report).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.signoff_report}: {error}")
    out()
    out("Worst hold slack of each reading (ps), and sign-off's for the same mode and corner:")
    out(f"  {'reading':<22}{'trace':>8}{'sign-off':>10}  port delays at")
    for name in SIGNOFF + BUDGET + LAYOUT + FLOW:
        ours = report_line(args.trace, name, "worst hold slack ").split()[0]
        view, mode, corner = name.split("-")
        key = f"hold_slack_{mode}_{CORNERS[corner]}_ns"
        theirs = f"{1000 * figures[key]:.1f}" if view == "real" and key in figures else "-"
        references = "; ".join(report_line(args.trace, name, f"port delays of {clock} at the arrival of ")
                               for clock in ("clk", "ring_clk"))
        out(f"  {name:<22}{ours:>8}{theirs:>10}  {references}")

    classes = {}
    for cell, row in cells.items():
        classes[cell] = path_class(row) if row["launch"] != "-" else ("no hold path", "")
    needs = {cell: need_of(cell, found, SIGNOFF, BUDGET, LAYOUT, FLOW, args.margin) for cell in cells}
    area = {cell: final[cell][2] for cell in cells}
    order = CLASSES + ["no hold path"]

    out()
    out("Hold cells by class of the worst hold path through each (layout constraints, budget view, fast corner),")
    out("with the stage whose repair inserted them:")
    stages = [name for name in names if any(origin[cell] == name for cell in cells)]
    out(f"  {'class':<36}{'cells':>7}{'area um2':>10}" + "".join(f"{name[:13]:>14}" for name in stages))
    groups = defaultdict(list)
    for cell in cells:
        label, group = classes[cell]
        groups[(label, "")].append(cell)
        if group:
            groups[(label, group)].append(cell)
    for label in order:
        for (name, group), members in sorted(groups.items()):
            if name != label:
                continue
            title = f"{label}, {group}" if group else label
            count = Counter(origin[cell] for cell in members)
            out(f"  {title if not group else '  ' + group:<36}{len(members):>7}{sum(area[c] for c in members):>10.1f}"
                + "".join(f"{count[name]:>14}" for name in stages))
    out(f"  {'total':<36}{len(cells):>7}{sum(area.values()):>10.1f}"
        + "".join(f"{sum(origin[c] == name for c in cells):>14}" for name in stages))

    out()
    out(f"Hold cells by the readings whose paths go below zero without their hold cells (first that applies;")
    out(f"layout margin: below +{args.margin:g} ps in the layout's own reading only), count and area um2:")
    for index, need in enumerate(NEEDS, 1):
        out(f"  ({index}) {need}")
    out(f"  {'class':<26}" + "".join(f"{'(' + str(index) + ')':>19}" for index in range(1, len(NEEDS) + 1)))
    for (label, group), members in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        row = ""
        for need in NEEDS:
            chosen = [cell for cell in members if needs[cell] == need]
            row += f"{len(chosen):>8} {sum(area[c] for c in chosen):>9.1f} "
        out(f"  {'  ' + group if group else label:<26}{row}")
    row = ""
    for need in NEEDS:
        chosen = [cell for cell in cells if needs[cell] == need]
        row += f"{len(chosen):>8} {sum(area[c] for c in chosen):>9.1f} "
    out(f"  {'total':<26}{row}")

    out()
    out("The same by the stage whose repair inserted the cells, count and area um2:")
    out(f"  {'stage':<26}" + "".join(f"{'(' + str(index) + ')':>19}" for index in range(1, len(NEEDS) + 1)))
    for name in stages:
        row = ""
        for need in NEEDS:
            chosen = [cell for cell in cells if origin[cell] == name and needs[cell] == need]
            row += f"{len(chosen):>8} {sum(area[c] for c in chosen):>9.1f} "
        out(f"  {name:<26}{row}")

    out()
    out("Hold checks that each class's cells serve: cells whose path goes below zero without its hold cells,")
    out("and the worst slack with and without them (ps), by reading:")
    for label in order:
        members = groups.get((label, ""), [])
        if not members:
            continue
        out(f"  {label}")
        for name in SIGNOFF + BUDGET + LAYOUT + FLOW:
            rows = [found[name][cell] for cell in members]
            timed = [row for row in rows if row["slack_ps"] is not None]
            below = sum(row["slack_without_ps"] < 0 for row in timed)
            out(f"    {name:<22}{len(timed):>6} timed{below:>6} below zero   worst "
                f"{text(worst(row['slack_ps'] for row in timed)):>7} with, "
                f"{text(worst(row['slack_without_ps'] for row in timed)):>7} without")

    # links: each distinct path once, in the sign-off reading where it is
    # worst without its hold cells
    out()
    out("Links that sign-off needs hold cells on, from registers and ports, each path once in its worst")
    out("sign-off reading (ps):")
    out(f"  {'class':<26}{'cause':<20}{'links':>6}{'cells':>6}{'area':>7}{'same':>6}{'skew':>18}"
        f"{'nominal skew':>18}{'bare path':>18}{'check':>16}")
    links = {}
    for cell in cells:
        label = classes[cell][0]
        if label not in LINKS or needs[cell] != "sign-off":
            continue
        name = min((name for name in SIGNOFF if found[name][cell]["slack_without_ps"] is not None),
                   key=lambda name: found[name][cell]["slack_without_ps"])
        row = found[name][cell]
        key = (label, row["launch"], row["capture"])
        links.setdefault(key, [row, name, []])[2].append(cell)
    summary = defaultdict(list)
    for (label, _, _), (row, name, members) in links.items():
        parts = link_parts(row)
        if parts is None:
            fail(f"{row['capture']}: no clock arrivals in {name}")
        summary[(label, parts[0])].append((parts, members, row["launch_leaf"] == row["capture_leaf"]))
    for (label, kind), entries in sorted(summary.items()):
        members = [cell for _, cells_of, _ in entries for cell in cells_of]

        def spread(index):
            values = sorted(entry[0][index] for entry in entries)
            return f"{values[0]:.1f}/{median(values):.1f}/{values[-1]:.1f}"
        same = sum(entry[2] for entry in entries)
        out(f"  {label:<26}{kind:<20}{len(entries):>6}{len(members):>6}{sum(area[c] for c in members):>7.1f}"
            f"{same:>6}{spread(1):>18}{spread(2):>18}{spread(3):>18}{spread(4):>16}")
    out("  (min/median/max; skew is the capture clock less the launch clock as the check takes them, nominal skew")
    out("  the same midway between early and late, bare path the launch clock to the data pin without hold cells,")
    out("  check the required time less the capture clock; same leaf counts links whose two clock pins share a driver;")
    out("  a port launches at its input delay after the clock of the register that the port delays count from)")

    table = Path(args.trace, "cells.tsv")
    with table.open("w") as handle:
        handle.write("cell\tmaster\tarea_um2\tstage\tclass\tgroup\tneed\t"
                     + "\t".join(f"{name}_without_ps" for name in SIGNOFF + BUDGET + LAYOUT + FLOW) + "\n")
        for cell in sorted(cells):
            handle.write("\t".join([cell, cells[cell]["master"], f"{area[cell]:.5f}", origin[cell], *classes[cell],
                                    needs[cell]] + [text(found[name][cell]["slack_without_ps"], 2)
                                                    for name in SIGNOFF + BUDGET + LAYOUT + FLOW]) + "\n")
    if args.output:
        Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="the top's hold cells by path class and by the checks they serve")
    parser.add_argument("trace", help="folder of the readings and stage tables")
    parser.add_argument("--output", help="file for the tables")
    parser.add_argument("--signoff-report", help="sign-off's report.json, for its worst hold slacks")
    parser.add_argument("--margin", type=float, default=10.0, help="the layout's hold margin in ps")
    parser.add_argument("--names", default=r"hold\d+", help="the repair's names for hold cells")
    tables(parser.parse_args())


if __name__ == "__main__":
    main()
