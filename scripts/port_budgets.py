#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

# interface groups of the partition's ports, by prefix; other ports stand alone
PREFIXES = ("tx_in_", "tx_row_", "rx_out_", "rx_align_", "phy_tx_", "phy_rx_", "ring_in_", "ring_out_")
# order of the groups in the constraints, as Interface lists them; a group
# that is not named here follows them
ORDER = ("rst_n", "scan_en", "test_mode", "scan_in", "scan_out", "tx_in", "tx_row", "rx_out", "rx_align",
         "phy_tx", "phy_rx", "ring_rst_n", "ring_in", "ring_out")
# ports timed on ring_clk, chain 4 among them; the rest are on clk
RING_PORTS = ("ring_*", "scan_in[4]", "scan_out[4]")
MODES = ("func", "shift")
DIRECTIONS = ("input", "output")


def fail(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def matches(pattern, name):
    # brackets are literal, as in the constraints' port names
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    bus = bus_of(name)[0]
    for prefix in PREFIXES:
        if bus.startswith(prefix):
            return prefix[:-1]
    return bus


def group_rank(group):
    return (ORDER.index(group), "") if group in ORDER else (len(ORDER), group)


def clock_of(name):
    return "ring_clk" if any(matches(pattern, name) for pattern in RING_PORTS) else "clk"


def number(text, path, line):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed figure {text!r}")


def read_table(path, columns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{index}: unparsed line {line[:80]!r}")
        rows.append(dict(zip(columns, fields)) | {"line": index})
    if not rows:
        fail(f"{path}: no rows")
    return rows


# A run counts only if its report ends with a verdict and names no error, so
# that the tables of a run that stopped early are never read.
def finished(folder):
    report = Path(folder) / "report.txt"
    try:
        lines = report.read_text().splitlines()
    except OSError:
        fail(f"no report of the run in {folder}")
    if not lines or lines[-1] not in ("PASS", "FAIL") or any(line.startswith("error:") for line in lines):
        fail(f"the run in {folder} did not finish, see {report}")


# ports

def lef_ports(text, top):
    ports = []
    inside = top is None
    pin = direction = use = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = top is None or words[1] == top
        elif inside and words[0] == "PIN":
            pin, direction, use = words[1], None, "SIGNAL"
        elif inside and pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif inside and pin and words[0] == "USE":
            use = words[1]
        elif inside and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                if direction not in DIRECTIONS:
                    fail(f"pin {pin} has direction {direction}")
                ports.append((pin, direction))
            pin = None
    return ports


def verilog_ports(text, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S))
    if top not in modules:
        fail(f"no module {top}")
    ports = []
    tokens = re.findall(r"\[\s*\d+\s*:\s*\d+\s*\]|[A-Za-z_]\w*|\\\S+|\S", modules[top])
    index = 0
    while index < len(tokens):
        direction = tokens[index]
        index += 1
        if direction not in ("input", "output", "inout"):
            continue
        if direction == "inout":
            fail(f"{top} has an inout port, which the budgets do not cover")
        high = low = None
        while index < len(tokens) and tokens[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        if index < len(tokens) and tokens[index].startswith("["):
            high, low = (int(value) for value in re.findall(r"\d+", tokens[index]))
            index += 1
        while index < len(tokens) and re.fullmatch(r"[A-Za-z_]\w*", tokens[index]) \
                and tokens[index] not in ("input", "output", "inout"):
            name = tokens[index]
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if low <= high else -1
                ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + step, step))
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
    return ports


def read_ports(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    ports = lef_ports(text, top) if path.endswith(".lef") else verilog_ports(text, top)
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


# budgets

def read_budgets(path):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    if not entries:
        fail(f"{path} holds no [[timing.port]] entry")
    return entries


# The first entry that matches a port and mode and has the key binds, as in
# the sign-off configuration.
def budget(entries, name, direction, mode):
    key = f"{direction}_ns"
    for entry in entries:
        if key in entry and mode in entry.get("modes", MODES) \
                and any(matches(pattern, name) for pattern in entry["name"]):
            low, high = entry[key]
            return round(low * 1000, 1), round(high * 1000, 1)
    return None


def first_with(entries, key):
    for entry in entries:
        if key in entry and "*" in entry["name"]:
            return entry[key]
    fail(f"no '*' entry with {key}")


# measurements

PIN_COLUMNS = ["instance", "pin", "direction", "setup_ps", "hold_ps"]
PORT_COLUMNS = ["port", "direction", "clock", "delay_max_ps", "delay_min_ps", "setup_ps", "hold_ps"]


# The partition alone is timed with the delays that its constraints set, and
# the top with the partition's netlist in every instance. Both read the same
# partition netlist and parasitics and count from the partition's mean clock
# arrival, so the difference of their slack at a pin is the difference
# between the outside delay that flat timing shows and the one the partition
# was timed with. Setup is taken at the slow corner and hold at the fast one.
def outside_delays(runs, modes):
    measured = {}
    for mode in modes:
        tables = {}
        for level, columns, stem in (("flat", PIN_COLUMNS, "pins"), ("partition", PORT_COLUMNS, "ports")):
            for corner in ("slow", "fast"):
                folder = Path(runs) / level / mode / corner
                finished(folder)
                tables[level, corner] = read_table(folder / f"{stem}_{mode}_{corner}.tsv", columns)
        ports = {}
        for corner in ("slow", "fast"):
            for row in tables["partition", corner]:
                ports.setdefault(row["port"], {})[corner] = row
        flat = {}
        for corner in ("slow", "fast"):
            for row in tables["flat", corner]:
                flat.setdefault((row["instance"], row["pin"]), {})[corner] = row
        instances = sorted({instance for instance, _ in flat})
        result = {}
        for key, corners in flat.items():
            instance, pin = key
            if set(corners) != {"slow", "fast"}:
                fail(f"{instance}/{pin} is timed at one corner only in the {mode} mode")
            if pin not in ports or set(ports[pin]) != {"slow", "fast"}:
                fail(f"{instance}/{pin} is no port of the partition's own runs in the {mode} mode")
            slow, fast = ports[pin]["slow"], ports[pin]["fast"]
            direction = slow["direction"]
            if corners["slow"]["direction"] != direction:
                fail(f"{instance}/{pin} is an {corners['slow']['direction']} in flat timing and an {direction} alone")
            path = f"partition {mode} tables"
            values = {}
            for name, row in (("used_max", slow), ("used_min", slow), ("fast_max", fast), ("fast_min", fast)):
                values[name] = number(row["delay_max_ps" if name.endswith("max") else "delay_min_ps"], path, row["line"])
            if (values["used_max"], values["used_min"]) != (values["fast_max"], values["fast_min"]):
                fail(f"{pin} has other port delays at the two corners in the {mode} mode")
            alone_setup = number(slow["setup_ps"], path, slow["line"])
            alone_hold = number(fast["hold_ps"], path, fast["line"])
            flat_setup = number(corners["slow"]["setup_ps"], "flat slow table", corners["slow"]["line"])
            flat_hold = number(corners["fast"]["hold_ps"], "flat fast table", corners["fast"]["line"])
            late = None if alone_setup is None or flat_setup is None else values["used_max"] + alone_setup - flat_setup
            early = None if alone_hold is None or flat_hold is None else values["used_min"] + flat_hold - alone_hold
            result[key] = {"direction": direction, "max": late, "min": early}
        for pin in ports:
            for instance in instances:
                if (instance, pin) not in result:
                    fail(f"{instance} has no pin {pin} in flat timing of the {mode} mode")
        measured[mode] = result
    return measured


def compress(names, all_ports):
    # a whole bus is written as NAME[*]
    buses = {}
    for name in names:
        buses.setdefault(bus_of(name)[0], []).append(name)
    widths = {}
    for name in all_ports:
        bus, bit = bus_of(name)
        if bit is not None:
            widths[bus] = widths.get(bus, 0) + 1
    written = []
    for bus, members in buses.items():
        if bus in widths and len(members) == widths[bus]:
            written.append(f"{bus}[*]")
        else:
            written.extend(members)
    return written


def ps(value):
    return f"{value:g}"


def ns(value):
    return f"{value / 1000:.3f}"


# derive: the second budget set from flat timing

def derive(args):
    measured = outside_delays(args.runs, MODES)
    base = read_budgets(args.base)
    ports = {}
    for mode in MODES:
        for (instance, pin), value in measured[mode].items():
            ports.setdefault(pin, value["direction"])
    # a bus takes the worst of its bits on each clock
    buses = {}
    for name, direction in ports.items():
        buses.setdefault((bus_of(name)[0], direction, clock_of(name)), []).append(name)
    order = sorted(buses, key=lambda key: (group_rank(group_of(key[0])), key[0], key[2]))
    lines = [
        f"# generated by scripts/port_budgets.py from the flat and partition runs in {args.runs};",
        "# do not edit. Each port's outside delay is the worst that flat timing",
        "# measured over the partition's instances, at the slow corner for the upper",
        f"# bound, plus {ps(args.setup_margin)} ps, and at the fast corner for the lower bound, less "
        f"{ps(args.hold_margin)} ps,",
        f"# each rounded outwards to {ps(args.step)} ps. A port that flat timing does not time or has",
        f"# not seen keeps its budget in {args.base}. Each delay counts from",
        "# the mean clock arrival at the partition's registers.",
    ]
    summary = []
    for mode in MODES:
        entries = {}
        for bus, direction, clock in order:
            members = set(buses[bus, direction, clock])
            rows = [(instance, value) for (instance, pin), value in measured[mode].items() if pin in members]
            late = [(value["max"], instance) for instance, value in rows if value["max"] is not None]
            early = [(value["min"], instance) for instance, value in rows if value["min"] is not None]
            # a bound that flat timing does not give comes from the base set
            fallback = None
            if not (late and early):
                fallbacks = {budget(base, name, direction, mode) for name in members}
                if None in fallbacks:
                    fail(f"{bus} has no timed path in the {mode} mode and no budget in {args.base}")
                if len(fallbacks) > 1:
                    fail(f"{bus} has no timed path in the {mode} mode and its bits have other budgets in {args.base}")
                fallback = fallbacks.pop()
            if late:
                high = math.ceil((max(late)[0] + args.setup_margin) / args.step) * args.step
            else:
                high = fallback[1]
            if early:
                low = math.floor((min(early)[0] - args.hold_margin) / args.step) * args.step
            else:
                low = fallback[0]
            source = "flat" if late and early else "flat and base" if late or early else "base"
            key = (group_of(bus), direction, low, high, source)
            entry = entries.setdefault(key, {"names": [], "late": [], "early": []})
            entry["names"].extend(sorted(members, key=lambda name: bus_of(name)[1] or 0))
            entry["late"].extend(late)
            entry["early"].extend(early)
        for (group, direction, low, high, source), entry in entries.items():
            names = compress(entry["names"], ports)
            lines.append("")
            measured_ends = []
            if entry["late"]:
                measured_ends.append("latest {:.1f} ps ({})".format(*max(entry["late"])))
            if entry["early"]:
                measured_ends.append("earliest {:.1f} ps ({})".format(*min(entry["early"])))
            if source == "base":
                lines.append("# no timed path in flat timing, so the base set's budget")
            elif source == "flat":
                lines.append(f"# {', '.join(measured_ends)}")
            else:
                lines.append(f"# {', '.join(measured_ends)}, and the base set's other bound")
            lines.append("[[timing.port]]")
            lines.append("name = [" + ", ".join(f'"{name}"' for name in names) + "]")
            lines.append(f'modes = ["{mode}"]')
            lines.append(f"{direction}_ns = [{ns(low)}, {ns(high)}]")
            summary.append(f"{mode:5}  {group:12}  {direction:6}  {ps(low):>6} {ps(high):>6} ps  {source:4}  "
                           + " ".join(names))

    # A port that flat timing has not seen, such as one added since, takes its
    # group's budget in the base set, whose named entries follow the ports'
    # own and whose '*' budgets join the last entries.
    label = "# the base set's group budgets, for ports that flat timing has not seen"
    for entry in base:
        keys = [key for key in ("input_ns", "output_ns") if key in entry]
        if "*" in entry["name"] or not keys:
            continue
        lines.append("")
        if label:
            lines.append(label)
            label = None
        lines.append("[[timing.port]]")
        lines.append("name = [" + ", ".join(f'"{name}"' for name in entry["name"]) + "]")
        lines.append("modes = [" + ", ".join(f'"{mode}"' for mode in entry.get("modes", MODES)) + "]")
        for key in keys:
            lines.append(f"{key} = [{ns(entry[key][0] * 1000)}, {ns(entry[key][1] * 1000)}]")
    for mode in MODES:
        lines.append("")
        lines.append("[[timing.port]]")
        lines.append('name = ["*"]')
        lines.append(f'modes = ["{mode}"]')
        for key in ("input_ns", "output_ns"):
            bounds = [entry[key] for entry in base
                      if "*" in entry["name"] and key in entry and mode in entry.get("modes", MODES)]
            if bounds:
                lines.append(f"{key} = [{ns(bounds[0][0] * 1000)}, {ns(bounds[0][1] * 1000)}]")
        lines.append(f'driver = "{first_with(base, "driver")}"')
        lines.append(f"load_ff = {first_with(base, 'load_ff')}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"wrote {args.output}")


# sdc: the partition's constraints from its template and a budget set

def sdc(args):
    entries = read_budgets(args.budgets)
    try:
        template = Path(args.template).read_text()
    except OSError as error:
        fail(str(error))
    clocks = set(re.findall(r"^create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", template, re.M))
    if not clocks:
        fail(f"{args.template} creates no clock on a port")
    ports = [(name, direction) for name, direction in read_ports(args.ports, args.top) if name not in clocks]
    names = [name for name, _ in ports]

    sections = {}
    for name, direction in ports:
        bounds = budget(entries, name, direction, args.mode)
        if bounds is None:
            fail(f"{args.budgets} gives {name} no {direction} budget in the {args.mode} mode")
        for mode in args.hold_modes or []:
            other = budget(entries, name, direction, mode)
            if other is None:
                fail(f"{args.budgets} gives {name} no {direction} budget in the {mode} mode")
            bounds = (min(bounds[0], other[0]), bounds[1])
        key = (clock_of(name), group_of(name))
        sections.setdefault(key, {}).setdefault((direction, bounds), []).append(name)

    lines = [f"# generated by scripts/port_budgets.py from {args.template} and {args.budgets}; do not edit", ""]
    if args.hold_modes:
        lines[1:1] = [f"# the {args.mode} mode's delays, with the lowest early bound of the modes "
                      + ", ".join([args.mode] + args.hold_modes), ""]
    lines.append(template.rstrip("\n"))
    references = {"clk": "core", "ring_clk": "ring"}
    for clock in ("clk", "ring_clk"):
        keys = [key for key in sections if key[0] == clock]
        if not keys:
            continue
        lines.append("")
        lines.append(f"# {references[clock]} ports")
        lines.append(f"set {references[clock]} [at_mean_arrival {clock}]")
        for key in sorted(keys, key=lambda key: group_rank(key[1])):
            lines.append(f"# {key[1]}")
            for (direction, (low, high)), members in sections[key].items():
                command = "set_input_delay" if direction == "input" else "set_output_delay"
                selection = "[get_ports {" + " ".join(compress(members, names)) + "}]"
                lines.append(f"{command} {{*}}${references[clock]} -max {ps(high)} {selection}")
                lines.append(f"{command} {{*}}${references[clock]} -min {ps(low)} {selection}")
    text = "\n".join(lines) + "\n"

    if args.compare:
        try:
            committed = Path(args.output).read_text()
        except OSError as error:
            fail(str(error))
        if committed != text:
            print(f"{args.output}  differs from what {args.template} and {args.budgets} give  miss")
            print("FAIL")
            sys.exit(1)
        print(f"{args.output}  matches {args.template} and {args.budgets}  met")
        print("PASS")
        return
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"wrote {args.output}: {len(ports)} ports in {sum(len(rows) for rows in sections.values())} commands")


# slack: every pin of every instance against a budget set

def text_of(value):
    return "none" if value is None else f"{value:.1f}"


def worst(pairs):
    timed = [pair for pair in pairs if pair[0] is not None]
    return min(timed) if timed else (None, "")


# worst slack of each group in each instance, as tables for the run records
def group_tables(groups, modes, name):
    instances = sorted({instance for setups, _ in groups.values() for _, instance in setups})
    short = [re.sub(r"^\D*(\d+).*", r"m\1", instance) for instance in instances]
    text = []
    for mode in modes:
        for side, title in ((0, "setup at the slow corner"), (1, "hold at the fast corner")):
            rows = []
            for (group_mode, group), pairs in sorted(groups.items(), key=lambda item: group_rank(item[0][1])):
                if group_mode != mode:
                    continue
                cells = [text_of(worst([pair for pair in pairs[side] if pair[1] == instance])[0])
                         for instance in instances]
                if any(cell != "none" for cell in cells):
                    rows.append([group] + cells)
            widths = [max(len(row[column]) for row in rows + [["group"] + short]) for column in range(len(short) + 1)]
            rule = "  ".join("=" * width for width in widths)
            lines = [f"{name}, {mode}, {title}, ps", "", rule,
                     "  ".join(cell.ljust(width) for cell, width in zip(["group"] + short, widths)).rstrip(), rule]
            lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
            text.append("\n".join(lines + [rule]))
    return "\n\n".join(text) + "\n"


def slack(args):
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for stale in (output / "report.txt", output / f"pins_{args.name}.tsv", output / f"ports_{args.name}.tsv"):
        stale.unlink(missing_ok=True)
    entries = read_budgets(args.budgets)
    modes = args.modes or MODES
    measured = outside_delays(args.runs, modes)
    name = args.name
    report = []
    pins = ["mode\tinstance\tpin\tdirection\tbudget_max_ps\toutside_max_ps\tsetup_ps\tbudget_min_ps\toutside_min_ps\thold_ps"]
    buses = ["mode\tinstance\tport\tsetup_ps\thold_ps"]
    groups = {}
    untimed = {}
    misses = 0
    for mode in modes:
        joined = {}
        for (instance, pin), value in sorted(measured[mode].items()):
            bounds = budget(entries, pin, value["direction"], mode)
            if bounds is None:
                fail(f"{args.budgets} gives {pin} no {value['direction']} budget in the {mode} mode")
            low, high = bounds
            setup = None if value["max"] is None else high - value["max"]
            hold = None if value["min"] is None else value["min"] - low
            pins.append("\t".join([mode, instance, pin, value["direction"], ps(high), text_of(value["max"]),
                                   text_of(setup), ps(low), text_of(value["min"]), text_of(hold)]))
            if setup is None and hold is None:
                untimed.setdefault(mode, set()).add(bus_of(pin)[0])
            bus = (instance, bus_of(pin)[0])
            joined.setdefault(bus, ([], []))
            joined[bus][0].append((setup, instance))
            joined[bus][1].append((hold, instance))
            group = groups.setdefault((mode, group_of(pin)), ([], []))
            group[0].append((setup, instance))
            group[1].append((hold, instance))
        for (instance, bus), (setups, holds) in sorted(joined.items()):
            buses.append("\t".join([mode, instance, bus, text_of(worst(setups)[0]), text_of(worst(holds)[0])]))
    (output / f"pins_{name}.tsv").write_text("\n".join(pins) + "\n")
    (output / f"ports_{name}.tsv").write_text("\n".join(buses) + "\n")
    (output / f"groups_{name}.rst").write_text(group_tables(groups, modes, name))

    report.append(f"budgets: {args.budgets}, outside delays from the runs in {args.runs}")
    for mode in modes:
        if mode in untimed:
            report.append(f"{mode}: no timed path in flat timing at {', '.join(sorted(untimed[mode]))}")
    for (mode, group), (setups, holds) in sorted(groups.items()):
        setup, setup_at = worst(setups)
        hold, hold_at = worst(holds)
        if setup is None and hold is None:
            continue
        verdict = "met"
        if (setup is not None and setup < 0) or (hold is not None and hold < 0):
            verdict = "miss"
            misses += 1
        report.append(f"budget_{name}_{mode}_{group}  setup {text_of(setup)} ps ({setup_at}), "
                      f"hold {text_of(hold)} ps ({hold_at})  {verdict}")
    report.append("FAIL" if misses else "PASS")
    (output / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if misses:
        sys.exit(1)


# views: the partition's timing view with each pin held to its budget

# The top's layout flow times the partitions by their views, so it holds the
# strip's side of a port only to what the partition leaves of the period, and
# lets it grow into the partition's slack. Flat timing at a pin minus the
# partition's own slack there is the slack against the budget, so a view whose
# check at each input pin, or whose clock-to-output delay at each output pin,
# is moved by the partition's own slack at that pin gives the top the budget's
# slack. The setup side moves in the slow view and the hold side in the fast
# one, each by the function mode's slack alone at that corner, and never by
# less than zero, so that the real check stands where the budget is looser.
# Where an output bus of one partition drives the same bits of an input bus of
# the next (--joined OUTPUT=INPUT), moving both ends would hold the link to
# the sum of two slacks, while each pin's budget asks only for the larger. So
# the output pin there moves by the larger of the two ends' slack and the
# input pin stays. Ports on ring_clk move in the fast view alone. Their setup
# side would hold a ring link between neighbouring partitions to the sum of
# both ends' slack, past the ring's 5 ns, while their hold side only asks for
# padding, without which a top missed the ring's hold budgets by up to 23 ps.
VIEW_CORNERS = {"slow": ("setup_ps", "setup_rising", False), "fast": ("hold_ps", "hold_rising", True)}
VIEW_TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
               "hold_rising": ("rise_constraint", "fall_constraint"),
               "rising_edge": ("cell_rise", "cell_fall")}


def alone_slack(runs, corner):
    column = VIEW_CORNERS[corner][0]
    folder = Path(runs) / "partition" / "func" / corner
    finished(folder)
    ports = {}
    for row in read_table(folder / f"ports_func_{corner}.tsv", PORT_COLUMNS):
        ports[row["port"]] = (row["direction"], row["clock"], number(row[column], f"partition func {corner} table",
                                                                          row["line"]))
    return ports


def shifted_values(line, shift, path, index):
    def add(match):
        value = float(match.group(0)) + shift
        return f"{value:.2f}".rstrip("0").rstrip(".")
    head, separator, tail = line.partition("(") if "values(" in line else ("", "", line)
    if not re.fullmatch(r'\s*"[-0-9.,e]+"\s*(,\s*\\|\);)\s*', tail):
        fail(f"{path}:{index}: unparsed table line {line.strip()[:80]!r}")
    return head + separator + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", add, tail)


def views(args):
    ports = alone_slack(args.runs, args.corner)
    _, check_type, early = VIEW_CORNERS[args.corner]
    for pair in args.joined or []:
        driver, _, taker = pair.partition("=")
        pins = [(name, f"{taker}{name[len(driver):]}") for name in ports if bus_of(name)[0] == driver]
        if not pins:
            fail(f"no output bus {driver} in the partition's own run")
        for out_pin, in_pin in pins:
            if in_pin not in ports or ports[out_pin][0] != "output" or ports[in_pin][0] != "input":
                fail(f"{out_pin} and {in_pin} are no output and input of the partition's own run")
            if ports[out_pin][1] != ports[in_pin][1]:
                continue
            values = [ports[pin][2] for pin in (out_pin, in_pin) if ports[pin][2] is not None]
            ports[out_pin] = ports[out_pin][:2] + (max(values) if values else None,)
            ports[in_pin] = ports[in_pin][:2] + (None,)
    try:
        lines = Path(args.view).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    def kept(name, direction):
        return direction == "output" and early and group_of(name) in (args.keep_early or [])

    moved = {}
    lowered = {}
    pin = group_type = group_pin = table = None
    conditional = False
    shift = 0.0
    out = []
    for index, line in enumerate(lines, 1):
        words = line.strip()
        found = re.fullmatch(r'pin\("?([^")]+)"?\)\s*\{', words)
        if found:
            pin = found.group(1)
        elif words == "timing() {":
            group_type = group_pin = None
            conditional = False
        elif words.startswith("related_pin :"):
            group_pin = words.split('"')[1] if '"' in words else words.split()[-1].rstrip(";")
        elif words.startswith("timing_type :"):
            group_type = words.split()[-1].rstrip(";")
        elif words.startswith("sdf_cond :"):
            conditional = True
        elif table is None and group_type in VIEW_TABLES \
                and re.match(r"(\w+)\(", words) and words.split("(")[0] in VIEW_TABLES[group_type]:
            table = words.split("(")[0]
            shift = 0.0
            if pin not in ports:
                fail(f"{args.view}:{index}: pin {pin} is no port of the partition's own run")
            direction, clock, value = ports[pin]
            wanted = check_type if direction == "input" else "rising_edge"
            # a pin's checks against another clock, as the scan enable has, stay
            if (clock != "ring_clk" or early) and value is not None and value > 0 and group_type == wanted \
                    and group_pin == clock and not kept(pin, direction) \
                    and (direction == "input" or conditional == early):
                # an early output delay moves down by the hold slack, a late
                # one up by the setup slack, and an input check up by either
                shift = -value if direction == "output" and early else value
                moved.setdefault(pin, set()).add(table)
                if direction == "output" and early:
                    lowered[pin] = (clock, value)
            out.append(line)
            continue
        if table is not None and "values" in line or table is not None and line.lstrip().startswith('"'):
            if shift:
                line = shifted_values(line, shift, args.view, index)
                if table.startswith("cell_") and min(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                                          line.split("(")[-1])) < 0:
                    fail(f"{args.view}:{index}: the clock-to-output delay of {pin} falls below zero")
            if line.rstrip().endswith(");"):
                table = None
        elif table is not None and words == "}":
            table = None
        out.append(line)
    missing = sorted(pin for pin, (direction, clock, value) in ports.items()
                     if (clock != "ring_clk" or early) and value is not None and value > 0 and pin not in moved
                     and not kept(pin, direction))
    if missing:
        more = f" and {len(missing) - 1} more pins" if len(missing) > 1 else ""
        fail(f"{args.view}: {missing[0]}{more} has no {check_type} or clock edge table to move")
    short = sorted(pin for pin, tables in moved.items() if len(tables) != 2)
    if short:
        fail(f"{args.view}: {short[0]} has only {', '.join(sorted(moved[short[0]]))} moved")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(f"/* generated-by: scripts/port_budgets.py views from {args.view} */\n"
                                 + "\n".join(out) + "\n")
    if args.moves:
        # The layout gives an output port of the level that such a pin drives
        # the move back as outside delay for hold (flow/sru_top/layout_constraints.tcl).
        lines = [f"# generated-by: scripts/port_budgets.py views from {args.view}",
                 "# the outputs whose early clock-to-output this view lowers: clock and ps",
                 "set ::budget_view_moves [dict create]"]
        lines += [f"dict set ::budget_view_moves {{{pin}}} {{{clock} {value:g}}}"
                  for pin, (clock, value) in sorted(lowered.items())]
        Path(args.moves).write_text("\n".join(lines) + "\n")
    report = [f"{args.output}: {len(moved)} of {len(ports)} pins held to their budgets at the {args.corner} corner"]
    groups = {}
    for pin in moved:
        groups.setdefault(group_of(pin), []).append(ports[pin][2])
    for group, values in sorted(groups.items(), key=lambda item: group_rank(item[0])):
        report.append(f"  {group}: {len(values)} pins by {min(values):.1f} to {max(values):.1f} ps")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("derive", help="write the budget set that flat timing gives")
    command.add_argument("--runs", required=True, help="folder of the flat and partition runs")
    command.add_argument("--base", required=True, help="budget set for ports that flat timing does not time")
    command.add_argument("--setup-margin", type=float, required=True, help="ps added to the worst late delay")
    command.add_argument("--hold-margin", type=float, required=True, help="ps taken from the worst early delay")
    command.add_argument("--step", type=float, default=5.0, help="ps to which the bounds are rounded outwards")
    command.add_argument("--output", required=True)
    command.set_defaults(run=derive)

    command = commands.add_parser("sdc", help="write a mode's constraints from a template and a budget set")
    command.add_argument("--budgets", required=True)
    command.add_argument("--ports", required=True, help="LEF or Verilog that declares the ports")
    command.add_argument("--top", default="sru_module")
    command.add_argument("--template", required=True)
    command.add_argument("--mode", required=True, choices=MODES)
    command.add_argument("--output", required=True)
    command.add_argument("--compare", action="store_true", help="fail unless the output already holds this")
    command.add_argument("--hold-modes", nargs="*", choices=MODES, help="modes whose early bounds are taken where lower")
    command.set_defaults(run=sdc)

    command = commands.add_parser("slack", help="time every partition pin against a budget set")
    command.add_argument("--budgets", required=True)
    command.add_argument("--name", required=True, help="the set's name in reports, such as v1")
    command.add_argument("--runs", required=True)
    command.add_argument("--modes", nargs="*", choices=MODES)
    command.add_argument("--output", required=True)
    command.set_defaults(run=slack)

    command = commands.add_parser("views", help="write the partition's view of a corner with its pins held to the budgets")
    command.add_argument("--runs", required=True, help="folder of the partition's own runs")
    command.add_argument("--view", required=True, help="the partition's real view of the corner")
    command.add_argument("--corner", required=True, choices=tuple(VIEW_CORNERS))
    command.add_argument("--joined", nargs="*", metavar="OUTPUT=INPUT",
                         help="an output bus that drives the same bits of an input bus of the next partition")
    command.add_argument("--keep-early", nargs="*", metavar="GROUP",
                         help="output groups whose early clock-to-output stays real in the fast view")
    command.add_argument("--output", required=True)
    command.add_argument("--moves", help="Tcl file of the outputs whose early clock-to-output the view lowers")
    command.set_defaults(run=views)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
