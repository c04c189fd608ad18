import os
import re
import shlex
import subprocess

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


# The kit models its regular threshold flavour only, and repeats its
# primitives in every file. One run-time file holds each primitive once and
# every module in all three flavours, which behave alike.
def write_cell_models(path):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = {}
    for name in KIT_MODELS:
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for kind, body_name, body in re.findall(r"^(primitive|module)\s+(\w+)(.*?)^end\1", text, re.S | re.M):
            table = primitives if kind == "primitive" else modules
            table.setdefault(body_name, f"{kind} {body_name}{body}end{kind}\n")
    if not modules:
        raise RuntimeError(f"no cell models in {folder}")
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.writelines(primitives.values())
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                output.write(body)
                continue
            for flavour in ("R", "L", "SL"):
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
    return path


def module_ports(netlist_paths, top):
    for path in netlist_paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not found:
            continue
        ports = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                                  found.group(1)):
            size = 1
            if width:
                high, low = (int(number) for number in re.findall(r"\d+", width))
                size = abs(high - low) + 1
            for name in names.split(","):
                ports[name.strip()] = (direction, size)
        if not ports:
            raise RuntimeError(f"module {top} declares no ports")
        return ports
    raise RuntimeError(f"no module {top} in {', '.join(netlist_paths)}")


def simulate(command, files, top, log, timeout):
    arguments = shlex.split(command.format(files=files, top=top))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the simulation ran past {timeout} s, see {log}")
    except OSError as error:
        raise RuntimeError(str(error))
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "bench done" not in text:
        raise RuntimeError(f"the simulation ended with status {status} before the bench was done, see {log}")
    return text
