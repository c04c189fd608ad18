import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DIE_BOUNDARY_LAYER = 235
SMALL_SHAPE_UM = 1.0
MIN_SHARE = 0.5


def read_def(path):
    units = None
    die = None
    places = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = (float(words[6]), float(words[7]))
                if words[2:4] != ["0", "0"]:
                    sys.exit("error: the die of %s does not start at the origin" % path)
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"]:
                match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    sys.exit("error: cannot read the place of %s in %s" % (words[1], path))
                places.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or die is None or not places:
        sys.exit("error: no UNITS, DIEAREA or placed COMPONENTS in %s" % path)
    places = [(name, cell, x / units, y / units, orientation) for name, cell, x, y, orientation in places]
    return (die[0] / units, die[1] / units), places


def via_places(path, via):
    units = None
    places = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) %s\b" % re.escape(via), line):
                places.append((int(x) / units, int(y) / units))
    if not places:
        sys.exit("error: no via %s in %s" % (via, path))
    return places


def tile_of(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == DIE_BOUNDARY_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > SMALL_SHAPE_UM or box.height() > SMALL_SHAPE_UM:
                continue
            centre = box.center()
            column = min(max(int(centre.x / pitch_x), 0), columns - 1)
            row = min(max(int(centre.y / pitch_y), 0), rows - 1)
            votes[(column, row)] += 1
    total = sum(votes.values())
    if not total:
        sys.exit("error: %s holds no shape to place it by" % path)
    tile, count = votes.most_common(1)[0]
    if count / total < MIN_SHARE:
        sys.exit("error: %s has only %.0f%% of its shapes in one window" % (path, 100 * count / total))
    return tile, count / total


def drawn_windows(folder, columns, rows, pitch_x, pitch_y):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not paths:
        sys.exit("error: no window GDS in %s/drc" % folder)
    tiles = {}
    for path in paths:
        tile, share = tile_of(path, columns, rows, pitch_x, pitch_y)
        if tile in tiles:
            sys.exit("error: %s and %s fall on the same window" % (tiles[tile][0], path))
        tiles[tile] = (path, share)
    return tiles


# rows from the top edge down, each as runs of columns, e.g. "r10: 1-5"
def compact(tiles):
    by_row = collections.defaultdict(list)
    for column, row in tiles:
        by_row[row].append(column)
    parts = []
    for row in sorted(by_row, reverse=True):
        columns = sorted(by_row[row])
        spans = []
        start = previous = columns[0]
        for column in columns[1:] + [None]:
            if column is not None and column == previous + 1:
                previous = column
                continue
            spans.append(str(start) if start == previous else "%d-%d" % (start, previous))
            if column is not None:
                start = previous = column
        parts.append("r%d: %s" % (row, ",".join(spans)))
    return "; ".join(parts)


# share of each window of a placed block (orientation N) that the drawn windows reach in any instance
def block_coverage(covered, pitch_x, pitch_y, block, origins):
    width, height = block
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    inner_x, inner_y = width / columns, height / rows
    drawn = db.Region()
    for column, row in covered:
        drawn.insert(db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y).to_itype(0.001))
    reached = db.Region()
    for x, y in origins:
        reached += drawn.moved(-round(x * 1000), -round(y * 1000))
    reached.merge()
    shares = {}
    for column in range(columns):
        for row in range(rows):
            window = db.Region(db.DBox(column * inner_x, row * inner_y, (column + 1) * inner_x, (row + 1) * inner_y).to_itype(0.001))
            shares[(column, row)] = (window & reached).area() / window.area()
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that was checked")
    parser.add_argument("--macro", action="append", default=[], help="a macro cell, left out when windows are judged by their cells")
    parser.add_argument("--via", action="append", default=[], help="a via whose places in windows not drawn are counted")
    parser.add_argument("--block", nargs=2, metavar=("CELL", "DEF"), help="a block placed in the die, and its own DEF")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, in the order they count")
    args = parser.parse_args()

    (width, height), places = read_def(args.layout)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    macros = set(args.macro) | ({args.block[0]} if args.block else set())
    with_cells = {(min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1))
                  for _, cell, x, y, _ in places if cell not in macros}
    print("# written by scripts/drc_windows.py; windows are column c, row r of a %d by %d split of the %.3f by %.3f um die"
          % (columns, rows, width, height))

    covered = set()
    lowest_share = 1.0
    for folder in args.runs:
        tiles = drawn_windows(folder, columns, rows, pitch_x, pitch_y)
        new = set(tiles) - covered
        covered |= new
        lowest_share = min([lowest_share] + [share for _, share in tiles.values()])
        print("run %s: %d drawn, %d new, %d of %d covered; %d drawn where a cell has its origin"
              % (folder.rstrip("/"), len(tiles), len(new), len(covered), columns * rows, len(set(tiles) & with_cells)))
        print("  drawn: %s" % compact(tiles))
        print("  new: %s" % (compact(new) if new else "none"))

    missing = {(c, r) for c in range(columns) for r in range(rows)} - covered
    print("not drawn: %s" % (compact(missing) if missing else "none"))
    empty = {(c, r) for c in range(columns) for r in range(rows)} - with_cells
    print("windows where no cell has its origin: %d, %d of them drawn: %s"
          % (len(empty), len(empty & covered), compact(empty) if empty else "none"))
    print("windows where a cell has its origin: %d, %d of them drawn" % (len(with_cells), len(with_cells & covered)))
    for via in args.via:
        places = via_places(args.layout, via)
        outside = sum(1 for x, y in places if (min(int(x / pitch_x), columns - 1), min(int(y / pitch_y), rows - 1)) in missing)
        print("via %s: %d of %d in windows not drawn" % (via, outside, len(places)))
    if args.block:
        block, _ = read_def(args.block[1])
        origins = []
        for name, cell, x, y, orientation in places:
            if cell != args.block[0]:
                continue
            if orientation != "N":
                sys.exit("error: %s stands in orientation %s, and only N is mapped" % (name, orientation))
            origins.append((x, y))
        if not origins:
            sys.exit("error: no instance of %s in %s" % (args.block[0], args.layout))
        shares = block_coverage(covered, pitch_x, pitch_y, block, origins)
        whole = sum(1 for share in shares.values() if share > 0.999)
        print("windows of %s reached whole over its %d instances: %d of %d; percent of each reached, top row first:"
              % (args.block[0], len(origins), whole, len(shares)))
        columns = max(column for column, _ in shares) + 1
        for row in sorted({row for _, row in shares}, reverse=True):
            print("  r%-3d %s" % (row, " ".join("%3.0f" % (100 * shares[(column, row)]) for column in range(columns))))
    print("lowest share of a window's shapes in its own window: %.2f" % lowest_share)


if __name__ == "__main__":
    main()
