# Derated delays and cell tables for one corner's timing model

import fnmatch
import gzip
import os
import re
import sys
import tkinter

corner = sys.argv[1]
settings = tkinter.Tcl()
settings.eval("source flow/settings.tcl")
build_dir = settings.getvar("build_dir")
model_dir = f"{build_dir}/model_{corner}"
libraries = settings.splitlist(settings.getvar("slow_libs")) + settings.splitlist(settings.getvar("macro_libs"))
if corner == "fast":
    libraries = [path.replace("_SS_", "_FF_") for path in libraries]

# Take the derates from the func constraints, for all cells and for the macros by name
derates = {}
with open("flow/sdc/lphy_func.sdc") as sdc:
    for line in sdc:
        if not line.startswith("set_timing_derate"):
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) -(cell_delay|net_delay) ([0-9.]+)(?: \[get_lib_cells \*/(\S+)\])?\s*", line)
        if not match:
            sys.exit(f"Error: cannot apply {line.strip()}")
        side, kind, value, cells = match.groups()
        derates[(kind, cells or "*", side)] = float(value)
for key in [("cell_delay", "*", "early"), ("cell_delay", "*", "late"), ("net_delay", "*", "early"), ("net_delay", "*", "late")]:
    if key not in derates:
        sys.exit(f"Error: no {key[2]} {key[0]} derate in flow/sdc/lphy_func.sdc")
macro_patterns = sorted({cells for kind, cells, side in derates if cells != "*"})


def cell_derates(cell_type):
    for pattern in macro_patterns:
        if fnmatch.fnmatchcase(cell_type, pattern):
            return derates[("cell_delay", pattern, "early")], derates[("cell_delay", pattern, "late")]
    return derates[("cell_delay", "*", "early")], derates[("cell_delay", "*", "late")]


def scale_values(line, early, late):
    def scale(match):
        parts = match.group(1).split(":")
        if len(parts) == 1:
            parts = [parts[0], "", parts[0]]
        low, typical, high = parts
        low = f"{float(low) * early:.4f}" if low else ""
        high = f"{float(high) * late:.4f}" if high else ""
        return f"({low}:{typical}:{high})"
    return re.sub(r"\(([-0-9.:]+)\)", scale, line)


# Find the cells that drive output ports
with open(f"{model_dir}/lphy.sdf") as sdf:
    text = sdf.read()
port_net = re.compile(r"\(INTERCONNECT (\S+) ([^\s/()]+) \(")
drivers = {re.split(r"(?<!\\)/", match.group(1))[0] for match in port_net.finditer(text)}
if not drivers:
    sys.exit("Error: no output port drivers in the delays")

# Derate every delay, and leave the output drivers and their port nets to the timer.
# The model takes an output's table from its driver's Liberty, and an annotated driver
# delay would be counted on top of it.
lines = []
cell_type = instance = None
counts = {"cell": 0, "net": 0, "left": 0}
for line in text.split("\n"):
    words = line.split()
    if words[:1] == ["(CELLTYPE"]:
        cell_type = line.split('"')[1]
    elif words[:1] == ["(INSTANCE"]:
        instance = line.strip()[len("(INSTANCE"):-1].strip()
    elif "(IOPATH" in line:
        if instance in drivers:
            counts["left"] += 1
            continue
        line = scale_values(line, *cell_derates(cell_type))
        counts["cell"] += 1
    elif words[:1] == ["(INTERCONNECT"]:
        if port_net.match(line.strip()):
            counts["left"] += 1
            continue
        line = scale_values(line, derates[("net_delay", "*", "early")], derates[("net_delay", "*", "late")])
        counts["net"] += 1
    lines.append(line)
with open(f"{model_dir}/lphy_derated.sdf", "w") as sdf:
    sdf.write("\n".join(lines))
print(f"Derated {counts['cell']} cell and {counts['net']} net delays, left {counts['left']} "
      f"at the {len(drivers)} output drivers to their tables")

# Copy the cell libraries with their delay tables derated late, for the output drivers
os.makedirs(f"{model_dir}/lib", exist_ok=True)
delay_table = re.compile(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)\)")
number = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")
for path in libraries:
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as library:
        text = library.read()
    late = {cell_derates(name)[1] for name in re.findall(r"\bcell\s*\(\s*\"?(\w+)", text)}
    if len(late) != 1:
        sys.exit(f"Error: {path} holds cells with different derates")
    late = late.pop()
    tables = [0]

    def derate_table(match):
        tables[0] += 1
        return match.group(1) + number.sub(lambda value: f"{float(value.group(0)) * late:.6g}", match.group(2)) + ")"

    text = delay_table.sub(derate_table, text)
    name = os.path.basename(path).removesuffix(".gz")
    with open(f"{model_dir}/lib/{name}", "w") as library:
        library.write(text)
    print(f"Derated {tables[0]} delay tables of {name} by {late}")
