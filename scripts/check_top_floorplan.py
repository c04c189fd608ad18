import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
SOUTH_LIMIT_UM = 10.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PARTITION = "sru_module"


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in pins:
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[pin] = (layer, (x1 + x2) / 2)
    if size is None:
        sys.exit("error: no SIZE in %s" % path)
    return size, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": {}, "wire_layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                statement = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    for key in ("units", "die"):
        if key not in design:
            sys.exit("error: no %s in %s" % (key.upper(), path))
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        placement = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = (words[2], placement)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(2)), int(place.group(3))) if place else None,
                                use.group(1) if use else "SIGNAL")
    elif section == "NETS":
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["wire_layers"].add((name, layer))
    elif section == "SPECIALNETS":
        use = re.search(r"\+ USE (\w+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", statement))
        design["special_layers"][name] = (use.group(1) if use else None, layers)


def check(arguments):
    faults = []
    (width, height), lef_pins = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    die_x1, die_y1, die_x2, die_y2 = [value / units for value in design["die"]]

    # partitions in one row on the south edge
    partitions = []
    for name, (master, placement) in design["components"].items():
        if master != PARTITION:
            continue
        if placement is None or placement[0] != "FIXED":
            faults.append(("partitions", "partition %s is not fixed" % name))
            continue
        status, x, y, orientation = placement
        if orientation != "N":
            faults.append(("orientation", "partition %s is %s, not unmirrored (N)" % (name, orientation)))
        partitions.append((x / units, y / units, name))
    if not partitions:
        faults.append(("partitions", "no %s in the layout" % PARTITION))
        return faults, {"partitions": ""}
    partitions.sort()
    row_y = {round(y, 3) for x, y, name in partitions}
    if len(row_y) != 1:
        faults.append(("row", "partitions stand at %d heights, not in one row" % len(row_y)))
    south = min(y for x, y, name in partitions) - die_y1
    if south > SOUTH_LIMIT_UM:
        faults.append(("row", "the partition row is %.3f um above the south edge, over %.1f" % (south, SOUTH_LIMIT_UM)))
    row_top = max(y for x, y, name in partitions) + height

    # channels
    channels = []
    for (x1, y1, name1), (x2, y2, name2) in zip(partitions, partitions[1:]):
        gap = x2 - (x1 + width)
        channels.append((x1 + width, x2))
        if gap < 0:
            faults.append(("channels", "partitions %s and %s overlap" % (name1, name2)))
        elif gap > CHANNEL_LIMIT_UM:
            faults.append(("channels", "channel between %s and %s is %.3f um, over %.1f" % (name1, name2, gap, CHANNEL_LIMIT_UM)))
    # the band below the row holds the PHY ports' buffers
    row_south = min(y for x, y, name in partitions)
    cells_beside = [name for name, (master, placement) in design["components"].items()
                    if master != PARTITION and placement and row_south <= placement[2] / units < row_top]
    if cells_beside:
        faults.append(("channel_cells", "%d cells lie in the partition row or its channels, first %s" % (len(cells_beside), cells_beside[0])))

    # pin sides
    partition_pins = {}
    for net, ends in design["nets"].items():
        ports = [pin for instance, pin in ends if instance == "PIN"]
        inner = [(instance, pin) for instance, pin in ends if instance != "PIN" and design["components"].get(instance, ("",))[0] == PARTITION]
        for port in ports:
            partition_pins[port] = inner
    origin = {name: (x, y) for x, y, name in partitions}
    middle = (die_x1 + die_x2) / 2
    for name, (layer, place, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if layer not in SIGNAL_LAYERS:
            faults.append(("pin_layers", "port %s is on %s, outside %s to %s" % (name, layer, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])))
        if place is None:
            faults.append(("pin_sides", "port %s is not placed" % name))
            continue
        x, y = place[0] / units, place[1] / units
        side = ("north" if abs(y - die_y2) < 0.5 else "south" if abs(y - die_y1) < 0.5 else
                "west" if abs(x - die_x1) < 0.5 else "east" if abs(x - die_x2) < 0.5 else "inside")
        base = name.split("[")[0]
        if base.startswith("fab_"):
            wanted = "north"
            if abs(x - middle) > (die_x2 - die_x1) / 4:
                faults.append(("pin_sides", "port %s is %.1f um from the middle of the north edge" % (name, x - middle)))
        elif base == "clk":
            wanted = "north"
            if abs(x - middle) > 1.0:
                faults.append(("pin_sides", "port clk is %.3f um from the middle of the north edge" % (x - middle)))
        elif base in ("rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            wanted = "north"
        elif base.startswith("phy_"):
            wanted = "south"
            inner = partition_pins.get(name, [])
            if len(inner) != 1:
                faults.append(("pin_sides", "port %s joins %d partition pins" % (name, len(inner))))
            else:
                instance, pin = inner[0]
                pin_layer, pin_x = lef_pins.get(pin, (None, None))
                if pin_layer is None:
                    faults.append(("pin_sides", "partition pin %s is not in %s" % (pin, arguments.lef)))
                elif abs(origin[instance][0] + pin_x - x) > 0.05 or pin_layer != layer:
                    faults.append(("pin_sides", "port %s is not straight below %s/%s" % (name, instance, pin)))
        elif base in ("ring_clk", "ring_rst_n") or base.startswith("ring_in_"):
            wanted = "west"
        elif base.startswith("ring_out_"):
            wanted = "east"
        else:
            faults.append(("pin_sides", "port %s has no side in the plan" % name))
            continue
        if side != wanted:
            faults.append(("pin_sides", "port %s is on the %s edge, not the %s" % (name, side, wanted)))
        elif wanted in ("west", "east") and y < row_top:
            faults.append(("pin_sides", "port %s is beside the partition row, not the strip" % name))

    # routing layers
    for net, layer in sorted(design["wire_layers"]):
        if layer not in SIGNAL_LAYERS:
            faults.append(("routing_layers", "signal net %s is routed on %s" % (net, layer)))
    for net, (use, layers) in sorted(design["special_layers"].items()):
        if use not in ("POWER", "GROUND") and layers & set(SUPPLY_LAYERS):
            faults.append(("routing_layers", "net %s uses %s, which carry supply only" % (net, "/".join(sorted(layers & set(SUPPLY_LAYERS))))))
    with open(arguments.config) as config:
        settings = dict(re.findall(r"^export (\w+) *= *(.*?)\s*$", config.read(), re.M))
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        faults.append(("routing_layers", "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), SIGNAL_LAYERS[-1])))

    summary = {
        "partitions": "%d placed and fixed" % len(partitions),
        "orientation": "all unmirrored (N)",
        "row": "one row, %.3f um above the south edge" % south,
        "channels": "%s um" % " ".join("%.3f" % (b - a) for a, b in channels),
        "channel_cells": "no cell in the partition row or its channels",
        "pin_layers": "every port on %s to %s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
        "pin_sides": "%d ports on their edges" % len(design["pins"]),
        "routing_layers": "signals on %s to %s, %s supply only" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1], " and ".join(SUPPLY_LAYERS)),
    }
    return faults, summary


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True)
parser.add_argument("--config", required=True)
faults, summary = check(parser.parse_args())
for item, text in summary.items():
    found = [fault for fault_item, fault in faults if fault_item == item]
    if not found:
        print("PASS %s: %s" % (item, text))
    for fault in found:
        print("FAIL %s: %s" % (item, fault))
sys.exit(1 if faults else 0)
