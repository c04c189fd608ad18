#!/usr/bin/env python3
# Synthesis restructures logic that the change does not touch, so a register
# counts as changed only when its inputs see other registers, ports or macro
# pins than in the start netlist and also differ from the start over random
# patterns of those points. Sign-off's equivalence check then proves the
# patched layout against the changed netlist.

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.parse(tokens(open(path).read()))

    def fail(self, message):
        sys.exit(f"{self.path}: {message}")

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expect(value):
            token = take()
            if token != value:
                self.fail(f"expected '{value}', read '{token}' at token {position}")

        def bus():
            if stream[position] != "[":
                return None
            take()
            high = int(take())
            expect(":")
            low = int(take())
            expect("]")
            return high, low

        def net_bits():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_bits())
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        self.fail(f"unexpected '{token}' in a concatenation")
            if re.fullmatch(r"\d+'[bB][01]+", token):
                return [f"1'b{digit}" for digit in token.split("'")[1][1:]]
            name = identifier(token)
            if stream[position] == "[":
                take()
                index = take()
                expect("]")
                return [f"{name}[{index}]"]
            if name in self.ports and self.ports[name][1] is not None:
                high, low = self.ports[name][1]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while stream[position] != "module":
            take()
        take()
        self.name = take()
        while take() != ";":
            pass
        while position < len(stream):
            token = take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = bus()
                while True:
                    name = identifier(take())
                    if token != "wire":
                        self.ports[name] = (token, width)
                    separator = take()
                    if separator == ";":
                        break
                continue
            master = token
            name = identifier(take())
            expect("(")
            pins = {}
            while stream[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                bits = [] if stream[position] == ")" else net_bits()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if stream[position] == ",":
                    take()
            expect(")")
            expect(";")
            self.instances[name] = (master, pins)
        self.fail("no endmodule")

    def port_bits(self, direction):
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            if width is None:
                yield name
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{bit}]"


class Library:
    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.blocks = set()
        for path in paths:
            macro = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    self.directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    self.clock_pins[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def direction(self, master, pin):
        directions = self.directions[master]
        for name in (pin, pin.split("[")[0]):
            if name in directions:
                return directions[name]
        sys.exit(f"no direction for {master}/{pin} in the LEF files")

    def sequential(self, master):
        if master not in self.directions:
            sys.exit(f"no LEF macro {master}")
        return master in self.blocks or bool(self.clock_pins[master])


def liberty_functions(paths):
    """Output functions of the library's cells, as Python expressions of their pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda name: f"value['{name.group(0)}']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Graph:
    """Drivers and cones of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for bit in netlist.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if library.direction(master, pin) == "OUTPUT":
                    self.driver[net] = ("pin", name, pin)
        self.support_cache = {}
        self.value_cache = {}

    def value(self, net, functions, patterns, width):
        """The net's value over random patterns of the boundary points."""
        if net in self.value_cache:
            return self.value_cache[net]
        mask = (1 << width) - 1
        driver = self.driver.get(net)
        if driver is None:
            sys.exit(f"{self.netlist.path}: net {net} has no driver")
        if driver[0] == "port" or self.boundary(driver[1]):
            if driver not in patterns:
                patterns[driver] = random.getrandbits(width)
            result = patterns[driver]
        else:
            master, pins = self.netlist.instances[driver[1]]
            if driver[2] not in functions.get(master, {}):
                sys.exit(f"no function for {master}/{driver[2]} in the Liberty files")
            value = {pin: self.value(input_net, functions, patterns, width)
                     for pin, input_net in self.data_pins(driver[1]).items()}
            # a tie cell's function is the constant 0 or 1
            result = eval(functions[master][driver[2]], {}, {"value": value})
            result = mask if result == 1 and not value else result & mask
        self.value_cache[net] = result
        return result

    def boundary(self, name):
        return self.library.sequential(self.netlist.instances[name][0])

    def data_pins(self, name):
        master, pins = self.netlist.instances[name]
        return {pin: net for pin, net in pins.items()
                if self.library.direction(master, pin) == "INPUT" and pin not in self.library.clock_pins[master]}

    def support(self, net):
        """Boundary points that a net sees through logic, and the cells on the way."""
        if net in self.support_cache:
            return self.support_cache[net]
        self.support_cache[net] = (frozenset(), frozenset())
        driver = self.driver.get(net)
        if driver is None:
            result = (frozenset([("constant", net)]), frozenset())
        elif driver[0] == "port" or self.boundary(driver[1]):
            result = (frozenset([driver]), frozenset())
        else:
            points, cells = set(), {driver[1]}
            for input_net in self.data_pins(driver[1]).values():
                more_points, more_cells = self.support(input_net)
                points |= more_points
                cells |= more_cells
            result = (frozenset(points), frozenset(cells))
        self.support_cache[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.lef)
    functions = liberty_functions(arguments.liberty)
    random.seed(1)
    patterns = {}

    def differs(start_net, changed_net):
        """Whether two nets with different support differ over random patterns."""
        if changed.support(changed_net)[0] == start.support(start_net)[0]:
            return False
        return (start.value(start_net, functions, patterns, arguments.patterns)
                != changed.value(changed_net, functions, patterns, arguments.patterns))

    start = Graph(Netlist(arguments.start), library)
    changed = Graph(Netlist(arguments.changed), library)

    # what the method can't change
    for name, (master, _) in start.netlist.instances.items():
        if start.boundary(name) and name not in changed.netlist.instances:
            sys.exit(f"register or macro {name} is gone from the changed netlist")
    for bit in changed.netlist.port_bits("output"):
        if differs(bit, bit):
            sys.exit(f"output {bit} sees other registers or ports in the changed netlist")

    # changed registers and the pins to connect
    targets = {}
    for name, (master, pins) in changed.netlist.instances.items():
        if not changed.boundary(name):
            continue
        if master in library.blocks and name not in start.netlist.instances:
            sys.exit(f"macro {name} is new")
        new = name not in start.netlist.instances
        rewired = []
        for pin, net in changed.data_pins(name).items():
            if new or differs(start.netlist.instances[name][1][pin], net):
                rewired.append(pin)
        if master in library.blocks and rewired:
            sys.exit(f"macro {name} pins {rewired} would change")
        if new or rewired:
            targets[name] = (new, rewired)
    if not targets:
        sys.exit("no register changed")

    # cells of the cones, and the nets inside them
    cells = set()
    for name, (new, rewired) in targets.items():
        pins = changed.netlist.instances[name][1]
        for pin in rewired:
            cells |= changed.support(pins[pin])[1]
    inside = {}
    for cell in sorted(cells):
        master, pins = changed.netlist.instances[cell]
        for pin, net in pins.items():
            if library.direction(master, pin) == "OUTPUT":
                inside[net] = f"eco_net_{len(inside)}"

    def reference(net):
        if net in inside:
            return f"{{net {inside[net]}}}"
        driver = changed.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} has no driver")
        if driver[0] == "port":
            return f"{{port {{{driver[1]}}}}}"
        return f"{{pin {{{driver[1]}}} {driver[2]}}}"

    lines = [f"# written by scripts/eco_cones.py from {arguments.changed}", ""]
    lines.append("set eco_cells {")
    for cell in sorted(cells):
        master, pins = changed.netlist.instances[cell]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{cell}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_registers {")
    for name, (new, rewired) in sorted(targets.items()):
        master, pins = changed.netlist.instances[name]
        connections = " ".join(f"{{{pin} {reference(pins[pin])}}}" for pin in sorted(rewired))
        clock = ""
        if new:
            clock_pin = sorted(library.clock_pins[master])[0]
            clock_net = pins[clock_pin]
            peers = [other for other, (other_master, other_pins) in changed.netlist.instances.items()
                     if other != name and other in start.netlist.instances and not other_master in library.blocks
                     and other_pins.get(sorted(library.clock_pins[other_master] or {""})[0]) == clock_net]
            supports = {point[1] for pin in rewired for point in changed.support(pins[pin])[0] if point[0] == "pin"}
            peers = sorted(peers, key=lambda other: (other not in supports, other))[:16]
            if not peers:
                sys.exit(f"no existing register shares the clock of {name}")
            clock = f"{clock_pin} {{{' '.join('{' + peer + '}' for peer in peers)}}}"
        kind = "new" if new else "changed"
        lines.append(f"  {{{{{name}}} {master} {kind} {{{connections}}} {{{clock}}}}}")
    lines.append("}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    print(f"{len(targets)} registers ({sum(1 for new, _ in targets.values() if new)} new), "
          f"{len(cells)} cells in their cones, {len(inside)} new nets")
    for name, (new, rewired) in sorted(targets.items()):
        print(f"  {'new' if new else 'changed'} {name}: {' '.join(rewired)}")


if __name__ == "__main__":
    main()
