#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def transform(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    if orientation.startswith("F"):
        corners = [(-x, y) for x, y in corners]
        orientation = orientation[1:]
    turns = {"N": 0, "W": 1, "S": 2, "E": 3}[orientation]
    for _ in range(turns):
        corners = [(-y, x) for x, y in corners]
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_lef_vias(path, units):
    vias = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                vias[name].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif name and words[0] == "POLYGON":
                vias[name].append((layer, None))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    entries = [entry.split() for entry in re.split(r"\s;\s", match.group(2) + " ") if entry.strip()]
    if len(entries) != int(match.group(1)):
        fail(f"{name} says {match.group(1)}, {len(entries)} read")
    return entries


# A generated via is a centred array of cuts, each metal enclosing the array
# by its ENCLOSURE and moved by its OFFSET; ORIGIN moves the whole via.
def generated_via(name, options):
    try:
        cut_x, cut_y = (int(word) for word in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(word) for word in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(word) for word in options["ENCLOSURE"])
        rows, columns = (int(word) for word in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(word) for word in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(word) for word in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        fail(f"unparsed via {name}")
    if "PATTERN" in options:
        fail(f"via {name} has a cut pattern, which this check does not read")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
        shapes.append((layer, (left - enclosure_x + offset_x, low - enclosure_y + offset_y,
                               left + width + enclosure_x + offset_x, low + height + enclosure_y + offset_y)))
    return shapes


def read_def_vias(entries):
    vias = {}
    for words in entries:
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed via: {' '.join(words)[:80]}")
        name = words[1]
        if "VIARULE" in words or "CUTSIZE" in words:
            options = {}
            key = None
            for word in words[2:]:
                if word == "+":
                    key = None
                elif key is None:
                    key = word
                    options[key] = []
                else:
                    options[key].append(word)
            vias[name] = generated_via(name, options)
            continue
        shapes = []
        position = 2
        while position < len(words):
            if words[position:position + 2] == ["+", "RECT"]:
                layer = words[position + 2]
                numbers = [int(word) for word in words[position + 3:position + 11] if word not in "()"]
                if len(numbers) != 4:
                    fail(f"unparsed rectangle in via {name}")
                x1, y1, x2, y2 = numbers
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                position += 11
            elif words[position:position + 2] == ["+", "POLYGON"]:
                shapes.append((words[position + 2], None))
                position += 3
                while position < len(words) and words[position] != "+":
                    position += 1
            elif words[position] == "+" and position + 1 < len(words) and words[position + 1] == "MASK":
                position += 3
            else:
                fail(f"unparsed via {name} at {words[position]}")
        vias[name] = shapes
    return vias


# the values of '( x y [ext] )' at a position, and the position after it
def points(words, position):
    if words[position] != "(":
        return None, position
    end = words.index(")", position)
    return words[position + 1:end], end + 1


# Routed wiring of a net, as paths of points and vias on one layer each. A
# regular wire ends half its width past its end points, a special wire at
# them, unless a point gives its own extension.
def read_wiring(words, special, widths, vias, metal, placements):
    position = 0
    keywords = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
    while position < len(words):
        word = words[position]
        following = words[position + 1] if position + 1 < len(words) else ""
        if word == "+" and following in keywords:
            position += 2
        elif word == "NEW":
            position += 1
        elif word == "+" and following == "RECT":
            layer = words[position + 2]
            _, after = points(words, position + 3)
            corner, after = points(words, after)
            if layer == metal:
                x1, y1 = (int(value) for value in words[position + 4:position + 6])
                x2, y2 = (int(value) for value in corner[:2])
                placements.append((metal, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            position = after
            continue
        elif word == "+" and following in ("POLYGON", "VIA"):
            fail(f"special wiring by {following}, which this check does not read")
        else:
            position += 1
            continue
        if words[position - 1] == "SHIELD":
            position += 1
        layer = words[position]
        position += 1
        if special:
            width = int(words[position])
            position += 1
        else:
            width = widths.get(layer, 0)
        while position + 1 < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
            position += 3
        previous = None
        while position < len(words) and words[position] not in ("NEW", "+", ";"):
            word = words[position]
            if word == "(":
                values, position = points(words, position)
                if previous is None:
                    if "*" in values[:2]:
                        fail("a wire starts with '*'")
                    x, y = int(values[0]), int(values[1])
                else:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if previous is not None and layer == metal:
                    (px, py, pext) = previous
                    half = width // 2
                    if px == x:
                        low, high = sorted((py, y))
                        low -= pext if py < y else extension
                        high += extension if py < y else pext
                        placements.append((metal, (x - half, low, x + half, high)))
                    elif py == y:
                        low, high = sorted((px, x))
                        low -= pext if px < x else extension
                        high += extension if px < x else pext
                        placements.append((metal, (low, y - half, high, y + half)))
                    else:
                        fail(f"a diagonal wire on {layer}")
                previous = (x, y, extension)
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                position += 2
            elif word == "TAPER":
                position += 1
            elif word == "VIRTUAL":
                _, position = points(words, position + 1)
                previous = None
            elif word == "RECT" and not special:
                _, after = points(words, position + 1)
                numbers = words[position + 2:after - 1]
                if previous is None or len(numbers) != 4:
                    fail("unparsed RECT in a wire")
                if layer == metal:
                    x1, y1, x2, y2 = (int(number) for number in numbers)
                    placements.append((metal, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
                position = after
            elif word in vias:
                if previous is None:
                    fail(f"via {word} without a point")
                orientation = "N"
                step = 1
                if position + 1 < len(words) and words[position + 1] in ORIENTATIONS:
                    orientation = words[position + 1]
                    step = 2
                repeat = [1, 1, 0, 0]
                if position + step < len(words) and words[position + step] == "DO":
                    do = words[position + step:position + step + 7]
                    if len(do) != 7 or do[2] != "BY" or do[4] != "STEP":
                        fail(f"unparsed via array of {word}")
                    repeat = [int(do[1]), int(do[3]), int(do[5]), int(do[6])]
                    step += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        origin = (previous[0] + column * repeat[2], previous[1] + row * repeat[3])
                        placements.append(("via", (word, orientation, origin)))
                position += step
            else:
                fail(f"unparsed wiring at {word}")


def read_nets(entries, special, widths, vias, metal):
    placements = []
    for words in entries:
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net: {' '.join(words)[:80]}")
        before = len(placements)
        read_wiring(words, special, widths, vias, metal, placements)
        for index in range(before, len(placements)):
            placements[index] = (words[1],) + placements[index]
    return placements


# whether the union of the rectangles covers the box
def covered(box, rects):
    x1, y1, x2, y2 = box
    inside = [rect for rect in rects if rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1]
    xs = sorted({x1, x2} | {min(max(value, x1), x2) for rect in inside for value in (rect[0], rect[2])})
    ys = sorted({y1, y2} | {min(max(value, y1), y2) for rect in inside for value in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (low + high) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in inside):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("--lef", required=True, help="technology LEF, for the fixed vias and the wire widths")
    parser.add_argument("--cut", default="V7")
    parser.add_argument("--metal", default="M7")
    parser.add_argument("--enclosure", type=float, default=0.011,
                        help="metal beyond the cut on two opposite sides, in um (V7.M7.EN.1)")
    parser.add_argument("--name", default=None, help="name of the result line")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        fail("no DESIGN or UNITS line in the DEF")
    units = int(units.group(1))
    try:
        vias = read_lef_vias(args.lef, units)
        widths = {}
        with open(args.lef) as lef:
            layer = None
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) > 1:
                    layer = words[1]
                elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                    widths[layer] = round(float(words[1]) * units)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {args.lef}: {error}")
    if args.metal not in widths:
        fail(f"no width of {args.metal} in {args.lef}")
    vias.update(read_def_vias(section(text, "VIAS")) if re.search(r"^VIAS\s", text, re.M) else {})

    placements = read_nets(section(text, "SPECIALNETS"), True, widths, vias, args.metal)
    placements += read_nets(section(text, "NETS"), False, widths, vias, args.metal)

    # metal of wires and vias, and the cuts of each via
    metal = []
    cut_vias = []
    for net, kind, shape in placements:
        if kind != "via":
            metal.append(shape)
            continue
        name, orientation, (x, y) = shape
        cuts = []
        for layer, rect in vias[name]:
            if layer not in (args.metal, args.cut):
                continue
            if rect is None:
                fail(f"via {name} has a polygon on {layer}, which this check does not read")
            x1, y1, x2, y2 = transform(rect, orientation)
            placed = (x + x1, y + y1, x + x2, y + y2)
            if layer == args.metal:
                metal.append(placed)
            else:
                cuts.append(placed)
        if cuts:
            cut_vias.append((net, name, x, y, cuts))
    if not cut_vias:
        fail(f"no {args.cut} via in {args.def_file}")

    # metal by squares of 2 um, to find what lies near a cut
    bucket = 2 * units
    buckets = defaultdict(list)
    for rect in metal:
        for column in range(rect[0] // bucket, rect[2] // bucket + 1):
            for row in range(rect[1] // bucket, rect[3] // bucket + 1):
                buckets[column, row].append(rect)

    # A cut passes where the metal reaches the enclosure beyond it on both
    # sides in x or on both sides in y.
    enclosure = round(args.enclosure * units)
    misses = []
    cut_count = 0
    for net, name, x, y, cuts in cut_vias:
        failing = 0
        for x1, y1, x2, y2 in cuts:
            cut_count += 1
            near = {rect for column in range((x1 - enclosure) // bucket, (x2 + enclosure) // bucket + 1)
                    for row in range((y1 - enclosure) // bucket, (y2 + enclosure) // bucket + 1)
                    for rect in buckets.get((column, row), ())}
            if not (covered((x1 - enclosure, y1, x2 + enclosure, y2), near)
                    or covered((x1, y1 - enclosure, x2, y2 + enclosure), near)):
                failing += 1
        if failing:
            misses.append((net, name, x, y, failing, len(cuts)))

    print(f"design: {design.group(1)}, {len(cut_vias)} vias with {cut_count} {args.cut} cuts, "
          f"enclosure by {args.metal} of {args.enclosure * 1000:g} nm on two opposite sides")
    for net, name, x, y, failing, total in misses:
        print(f"{net} {name} at ({x / units:.3f}, {y / units:.3f}): {failing} of {total} cuts not enclosed  miss")
    result = args.name or f"via_enclosure_{design.group(1)}"
    if misses:
        print(f"{result}  {len(misses)} of {len(cut_vias)} {args.cut} vias with cuts not enclosed by {args.metal}")
        print("FAIL")
        sys.exit(1)
    print(f"{result}  every cut of {len(cut_vias)} {args.cut} vias enclosed by {args.metal}")
    print("PASS")


if __name__ == "__main__":
    main()
