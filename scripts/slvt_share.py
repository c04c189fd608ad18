#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LEFT_OUT = {
    "WELLTAP": "taps",
    "SPACER": "fill and decap",
    "ANTENNACELL": "antenna cells",
    "ENDCAP": "end caps",
}


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master is not None and master not in classes:
                    classes[master] = [word for word in words[1:] if word != ";"]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return classes


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
    for words in entries:
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {' '.join(words)[:80]}")
    if len(entries) != int(section.group(1)):
        fail(f"COMPONENTS says {section.group(1)}, {len(entries)} read")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else None), [(words[2], words[1]) for words in entries]


# Escaped names may hold any character but white space, so they are replaced
# before the text is split into statements.
def verilog_instances(text, top, known):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "ESCAPED", text)
    modules = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S))
    if not modules:
        fail("no module in the netlist")
    statements = {name: [statement.split() for statement in body.split(";")[1:]] for name, body in modules.items()}
    if top is None:
        used = {words[0] for body in statements.values() for words in body if words and words[0] in modules}
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            fail(f"give the level's module with --top, the netlist defines {', '.join(sorted(modules))}")
        top = tops[0]
    if top not in modules:
        fail(f"no module {top} in the netlist")

    # modules defined in the netlist are expanded, unless a LEF makes them blocks
    def expand(module):
        masters = []
        for words in statements[module]:
            if not words or words[0] in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
                continue
            if words[0] in known:
                masters.append((words[0], words[1] if len(words) > 1 else ""))
            elif words[0] in modules:
                masters.extend(expand(words[0]))
            else:
                fail(f"unparsed statement or unknown cell: {' '.join(words)[:80]}")
        return masters

    masters = expand(top)
    return top, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF of one level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", help="the level's module, where the netlist holds several")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--max-slvt", type=int, help="most SLVT cells")
    parser.add_argument("--max-hold", type=int, help="most hold buffers, the cells that hold repair names hold*")
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if args.design.endswith(".def"):
        name, masters = def_instances(text)
    else:
        name, masters = verilog_instances(text, args.top, classes)
    if not masters:
        fail("no instances")

    counted = Counter()
    left_out = Counter()
    hold = 0
    for master, instance in masters:
        if master not in classes:
            fail(f"{master} is in no LEF given")
        kind = classes[master]
        if kind[0] == "CORE" and (len(kind) == 1 or kind[1] in ("TIEHIGH", "TIELOW")):
            counted[master.endswith("_SL")] += 1
            hold += instance.startswith("hold")
        elif kind[0] == "CORE" and kind[1] in LEFT_OUT:
            left_out[LEFT_OUT[kind[1]]] += 1
        elif kind[0] in ("BLOCK", "PAD", "RING", "COVER"):
            left_out["macros"] += 1
        else:
            left_out[f"class {' '.join(kind)}"] += 1

    total = counted[True] + counted[False]
    if total == 0:
        fail("no standard cells")
    share = 100.0 * counted[True] / total
    others = ", ".join(f"{count} {what}" for what, count in sorted(left_out.items())) or "nothing"
    print(f"counted: {total} standard cells of {name} (logic, registers, buffers, clock gates and tie cells); "
          f"left out: {others}")
    print(f"slvt_share_{name}  {share:.1f}% against {args.limit:g}% ({counted[True]} SLVT cells of {total})")
    failed = share > args.limit
    if args.max_slvt is not None:
        print(f"slvt_cells_{name}  {counted[True]} against at most {args.max_slvt}")
        failed |= counted[True] > args.max_slvt
    if args.max_hold is not None:
        print(f"hold_buffers_{name}  {hold} against at most {args.max_hold}")
        failed |= hold > args.max_hold
    print("FAIL" if failed else "PASS")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
