#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copy a netlist with some ports of its top module made internal wires.")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True, help="a port to take off, by its base name")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

module = re.search(rf"^\s*module\s+\\?{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S | re.M)
if not module:
    fail(f"no module {arguments.top} in {arguments.netlist}")
end = text.find("endmodule", module.end())
if end < 0:
    fail(f"module {arguments.top} has no end")

header = [name.strip() for name in module.group(1).split(",")]
body = text[module.end():end]
for port in arguments.port:
    if port not in header:
        fail(f"{port} is no port of {arguments.top}")
    header.remove(port)

    # the declaration becomes a wire, or goes where the netlist declares the wire as well
    declaration = re.compile(rf"^(\s*)output(\s+wire)?(\s*\[\s*\d+\s*:\s*\d+\s*\])?\s*{re.escape(port)}\s*;[ \t]*\n", re.M)
    found = declaration.findall(body)
    if len(found) != 1:
        fail(f"{port} is declared {len(found)} times as an output of {arguments.top}, not once")
    wire = re.search(rf"^\s*wire(\s*\[\s*\d+\s*:\s*\d+\s*\])?\s*{re.escape(port)}\s*;", body, re.M)
    body = declaration.sub("" if wire else lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};\n", body)

start = text[:module.start(1)]
ports = ",\n    ".join(header)
with open(arguments.output, "w") as handle:
    handle.write(f"{start}{ports});{body}{text[end:]}")
print(f"{arguments.output}: {arguments.top} without {', '.join(arguments.port)}")
