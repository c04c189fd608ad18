#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

from port_budgets import fail, read_table

LEFT_OUT = ("WELLTAP", "SPACER", "ANTENNA", "ENDCAP", "BLOCK")
FLAVOURS = ("SL", "L", "R")


# standard cells of one stage, by instance
def stage_cells(path):
    cells = {}
    for row in read_table(path, ["instance", "master", "class", "area_um2"]):
        if any(word in row["class"] for word in LEFT_OUT) or "_ASAP7_75t_" not in row["master"]:
            continue
        flavour = row["master"].rsplit("_", 1)[1]
        if flavour not in FLAVOURS:
            fail(f"{path}: {row['master']} has no known threshold flavour")
        # the database escapes the brackets of a register's name, the netlist does not
        cells[row["instance"].replace("\\", "")] = (row["master"], flavour, float(row["area_um2"]))
    return cells


def stages_of(trace):
    paths = sorted(Path(trace, "stages").glob("*.tsv"))
    if not paths:
        fail(f"no stage tables in {trace}/stages")
    return [(re.sub(r"^\d+_", "", path.stem), stage_cells(path)) for path in paths]


def stages(args):
    for trace in args.traces:
        print(trace)
        print(f"  {'stage':<22}{'cells':>7}{'area um2':>10}{'SLVT':>7}{'share':>7}{'LVT':>7}{'RVT':>7}"
              f"{'to SLVT':>9}{'from SLVT':>10}{'new SLVT':>9}{'removed':>8}")
        before = None
        for name, cells in stages_of(trace):
            count = Counter(flavour for _, flavour, _ in cells.values())
            area = sum(size for _, _, size in cells.values())
            line = (f"  {name:<22}{len(cells):>7}{area:>10.1f}{count['SL']:>7}{100 * count['SL'] / len(cells):>6.1f}%"
                    f"{count['L']:>7}{count['R']:>7}")
            if before is not None:
                slvt = {cell for cell, (_, flavour, _) in cells.items() if flavour == "SL"}
                was = {cell for cell, (_, flavour, _) in before.items() if flavour == "SL"}
                line += (f"{len((slvt - was) & before.keys()):>9}{len((was - slvt) & cells.keys()):>10}"
                         f"{len(slvt - before.keys()):>9}{len(was - cells.keys()):>8}")
            print(line)
            before = cells


CELL_COLUMNS = ["cell", "master", "slack_ps", "start", "end", "startpoint", "endpoint"]


# A path is classed by the partition port it crosses, else by the level's
# port, else as a path between registers of the strip.
def path_class(start, end):
    if start.startswith("partition:"):
        return "from partition " + "_".join(start.split(":")[1].split("_")[:2])
    if end.startswith("partition:"):
        return "to partition " + "_".join(end.split(":")[1].split("_")[:2])
    if start.startswith("port:"):
        return "from port " + start.split(":")[1]
    if end.startswith("port:"):
        return "to port " + end.split(":")[1]
    return "strip registers"


def number(text):
    return None if text in ("none", "-") else float(text)


def slvt_cells(trace, view):
    cells = {}
    for row in read_table(Path(trace, f"final-{view}", "cells.tsv"), CELL_COLUMNS):
        if row["master"].endswith("_SL"):
            untimed = row["start"] == "-"
            cells[row["cell"]] = ("untimed" if untimed else path_class(row["start"], row["end"]),
                                  number(row["slack_ps"]))
    return cells


def median(values):
    return sorted(values)[len(values) // 2] if values else None


def text(value):
    return "none" if value is None else f"{value:.1f}"


# the stage after which an SLVT cell of the final layout stayed SLVT
def origins(trace):
    found = stages_of(trace)
    final = found[-1][1]
    origin = {}
    for cell, (_, flavour, _) in final.items():
        if flavour != "SL":
            continue
        for name, cells in reversed(found):
            if cell not in cells or cells[cell][1] != "SL":
                break
            origin[cell] = name
    return [name for name, _ in found], origin


def classes(args):
    groups = {}
    for label, trace in (("before", args.before), ("after", args.after)):
        budget = slvt_cells(trace, "budget")
        real = slvt_cells(trace, "real")
        if budget.keys() != real.keys():
            fail(f"{trace}: the two views list different SLVT cells")
        names, origin = origins(trace)
        if origin.keys() != budget.keys():
            fail(f"{trace}: the final stage and the timed netlist hold different SLVT cells")
        for cell, (group, slack) in budget.items():
            entry = groups.setdefault(group, {"before": [], "after": []})
            entry[label].append((slack, real[cell][1], origin[cell]))

    print(f"{'class':<26}{'before':>7}{'after':>7}  {'after, budget views, min and median':<36}"
          f"{'after, real views, min and median'}")
    for group, entry in sorted(groups.items(), key=lambda item: -len(item[1]["after"])):
        budget = [slack for slack, _, _ in entry["after"] if slack is not None]
        real = [slack for _, slack, _ in entry["after"] if slack is not None]
        print(f"{group:<26}{len(entry['before']):>7}{len(entry['after']):>7}  "
              f"{text(min(budget, default=None)) + ', ' + text(median(budget)):<36}"
              f"{text(min(real, default=None))}, {text(median(real))}")

    for label in ("before", "after"):
        print(f"\nstage after which the SLVT cells stayed SLVT, {label}")
        print(f"{'class':<26}" + "".join(f"{name[:12]:>13}" for name in names))
        for group, entry in sorted(groups.items(), key=lambda item: -len(item[1][label])):
            count = Counter(stage for _, _, stage in entry[label])
            if count:
                print(f"{group:<26}" + "".join(f"{count[name]:>13}" for name in names))


def lvt_list(args):
    cells = slvt_cells(args.trace, "budget")
    names = sorted(cell for cell, (group, _) in cells.items() if group in args.paths)
    if not names:
        fail(f"no SLVT cell on the paths {', '.join(args.paths)}")
    Path(args.output).write_text("\n".join(names) + "\n")
    print(f"{args.output}: {len(names)} SLVT cells on {', '.join(args.paths)}")


def endpoints(args):
    for path in args.tables:
        worst = {}
        below = Counter()
        for row in read_table(path, ["endpoint", "startpoint", "slack_ps", "end", "start"]):
            slack = number(row["slack_ps"])
            if slack is None:
                continue
            group = row["end"].replace(":", " ")
            if group not in worst or slack < worst[group][0]:
                worst[group] = (slack, row["endpoint"], row["startpoint"])
            below[group] += slack < args.below
        print(path)
        for group, (slack, endpoint, startpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
            if slack < args.show:
                print(f"  {group:<28}{slack:>8.1f}  {below[group]:>5} under {args.below:g} ps, "
                      f"worst {startpoint} to {endpoint}")


def main():
    parser = argparse.ArgumentParser(description="cells, flavours and paths of the top's repair, stage by stage")
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("stages", help="cells, area and threshold flavours at every stage")
    command.add_argument("traces", nargs="+")
    command.set_defaults(run=stages)
    command = commands.add_parser("classes", help="SLVT cells by the paths through them and by stage")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.set_defaults(run=classes)
    command = commands.add_parser("lvt-list", help="the SLVT cells of some path classes, to be timed as LVT")
    command.add_argument("trace")
    command.add_argument("--paths", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=lvt_list)
    command = commands.add_parser("endpoints", help="worst endpoint slack by where the endpoint lies")
    command.add_argument("tables", nargs="+")
    command.add_argument("--below", type=float, default=20)
    command.add_argument("--show", type=float, default=60)
    command.set_defaults(run=endpoints)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
