import argparse
import fnmatch
import re
import sys

BUFFER_CELLS = ("BUF", "HB")
INPUT_PIN = "A"
OUTPUT_PIN = "Y"


def statements(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        return [bit for part in parts for bit in bits(part, widths)]
    match = re.fullmatch(r"(\\\S+ |[\w$.]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (match.group(1).strip(), index) for index in range(high, low + step, step)]
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
        return ["constant"]
    name = expression.strip()
    if name in widths:
        high, low = widths[name]
        return ["%s[%d]" % (name, index) for index in range(high, low - 1, -1)]
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        words = statement.split()
        if words[0] == "module":
            module = {"ports": {}, "widths": {}, "pins": [], "assigns": []}
            modules[words[1].split("(")[0]] = module
            continue
        if module is None:
            continue
        if words[0] == "endmodule":
            module = None
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement)
            for name in (name.strip() for name in match.group(4).split(",")):
                if match.group(2) is not None:
                    module["widths"][name] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) != "wire":
                    module["ports"][name] = match.group(1)
            continue
        if words[0] == "assign":
            module["assigns"].append(statement)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            sys.exit("error: unparsed statement in %s: %s" % (path, statement[:80]))
        cell, instance, body = match.groups()
        for connection in split_top(body):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection)
            if not pin:
                sys.exit("error: unparsed connection of %s in %s: %s" % (instance, path, connection[:80]))
            module["pins"].append((cell, instance, pin.group(1), bits(pin.group(2), module["widths"])))
    return modules


def port_bits(module, name):
    if name in module["widths"]:
        high, low = module["widths"][name]
        return ["%s[%d]" % (name, index) for index in range(high, low - 1, -1)]
    return [name]


def loads(module):
    found = {}
    for cell, instance, pin, nets in module["pins"]:
        for index, net in enumerate(nets):
            found.setdefault(net, []).append((cell, instance, pin, index, len(nets)))
    return found


def main():
    parser = argparse.ArgumentParser(description="ports that reach a partition pin straight, and the buffer behind it")
    parser.add_argument("top_netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="patterns of the top's ports")
    arguments = parser.parse_args()

    top_modules = read_netlist(arguments.top_netlist)
    partition_modules = read_netlist(arguments.partition_netlist)
    if arguments.top not in top_modules:
        sys.exit("error: no module %s in %s" % (arguments.top, arguments.top_netlist))
    if arguments.partition not in partition_modules:
        sys.exit("error: no module %s in %s" % (arguments.partition, arguments.partition_netlist))
    top = top_modules[arguments.top]
    partition = partition_modules[arguments.partition]
    top_loads = loads(top)
    partition_loads = loads(partition)
    partition_pins = {}
    for name in partition["ports"]:
        for index, bit in enumerate(port_bits(partition, name)):
            partition_pins[(name, index)] = bit

    ports = [name for name in top["ports"] if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.ports)]
    if not ports:
        sys.exit("error: no port of %s matches %s" % (arguments.top, " ".join(arguments.ports)))
    faults = []
    checked = 0
    for name in sorted(ports):
        direction = top["ports"][name]
        for bit in port_bits(top, name):
            checked += 1
            if any(re.search(r"\b%s\b" % re.escape(bit), assign) for assign in top["assigns"]):
                faults.append("%s: an assign of %s reads or drives it" % (bit, arguments.top))
                continue
            joined = top_loads.get(bit, [])
            if len(joined) != 1 or joined[0][0] != arguments.partition:
                where = ", ".join("%s/%s" % (instance, pin) for cell, instance, pin, index, width in joined) or "nothing"
                faults.append("%s: joins %s, not one pin of a partition" % (bit, where))
                continue
            cell, instance, pin, index, width = joined[0]
            inner = partition_pins.get((pin, index))
            if inner is None:
                faults.append("%s: %s/%s is no port of %s" % (bit, instance, pin, arguments.partition))
                continue
            behind = partition_loads.get(inner, [])
            wanted = INPUT_PIN if direction == "input" else OUTPUT_PIN
            if (len(behind) != 1 or not behind[0][0].startswith(BUFFER_CELLS) or behind[0][2] != wanted
                    or any(re.search(r"\b%s\b" % re.escape(inner), assign) for assign in partition["assigns"])):
                where = ", ".join("%s %s/%s" % (cell, inner_instance, inner_pin)
                                  for cell, inner_instance, inner_pin, inner_index, inner_width in behind) or "nothing"
                faults.append("%s: %s/%s meets %s inside the partition, not one buffer" % (bit, instance, pin, where))

    for fault in faults:
        print("%s  miss" % fault)
    verdict = "FAIL" if faults else "PASS"
    print("port_buffers_%s  %d of %d port bits reach one partition pin and one buffer behind it" % (
        arguments.top, checked - len(faults), checked))
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
