# Layout views read back in KLayout

import os
import re
import sys
import tkinter

import klayout.db as db

views_dir = os.environ.get("VIEWS_DIR", "build/views")
settings = tkinter.Tcl()
settings.eval("source flow/settings.tcl")
top_module = settings.getvar("top_module")
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


# List the port bits and cell types of the netlist
print(f"Reading {views_dir}/lphy.v")
with open(f"{views_dir}/lphy.v") as netlist:
    text = netlist.read()
header = re.search(rf"\bmodule {top_module}\b(.*?)\n\s*[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\(\.", text, re.S)
if not header:
    sys.exit(f"FAIL no module {top_module} with instances in {views_dir}/lphy.v")
ports = set()
for width, name in re.findall(r"^\s*(?:input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([^\s;]+)\s*;", header.group(1), re.M):
    if width:
        high, low = (int(bit) for bit in width[1:-1].split(":"))
        ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    else:
        ports.add(name)
cell_types = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(\.", text, re.M))
print(f"  {len(ports)} port bits, {len(cell_types)} cell types")
if not ports or not cell_types:
    fail("the netlist has no ports or no instances")

# Read the abstract over the kit's technology
print(f"Reading {views_dir}/lphy.lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [settings.getvar("tech_lef")]
abstract = db.Layout()
abstract.read(f"{views_dir}/lphy.lef", options)
macro = abstract.cell(top_module)
if macro is None:
    sys.exit(f"FAIL the abstract has no macro {top_module}")
outline = macro.dbbox()
pins = set()
for layer in abstract.layer_indexes():
    if abstract.get_info(layer).name.endswith(".LABEL"):
        pins.update(shape.text.string for shape in macro.shapes(layer).each(db.Shapes.STexts))
print(f"  outline {outline}, {len(pins)} pins")
if outline.area() == 0:
    fail("the abstract has no outline")
for name in sorted(ports - pins)[:5]:
    fail(f"port {name} has no pin in the abstract")
for name in sorted(pins - ports - {"VDD", "VSS"})[:5]:
    fail(f"pin {name} of the abstract is no port of the netlist")
for name in ("VDD", "VSS"):
    if name not in pins:
        fail(f"the abstract has no {name} pin")

# Read the layout and hold it against the abstract and the netlist
print(f"Reading {views_dir}/lphy.gds")
layout = db.Layout()
layout.read(f"{views_dir}/lphy.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_module]:
    sys.exit(f"FAIL the GDS has the top cells {tops}, not {top_module} alone")
top = layout.cell(top_module)
labels = set()
for layer in layout.layer_indexes():
    labels.update(shape.text.string for shape in top.shapes(layer).each(db.Shapes.STexts))
names = {cell.name for cell in layout.each_cell()}
print(f"  outline {top.dbbox()}, {top.child_instances()} instances, {len(labels)} labels, {len(names)} cells")
if top.dbbox() != outline:
    fail(f"the GDS outline {top.dbbox()} differs from the abstract's {outline}")
for name in sorted(ports - labels)[:5]:
    fail(f"port {name} has no label in the GDS")
for name in sorted(cell_types - names)[:5]:
    fail(f"cell {name} of the netlist is not in the GDS")

if failures:
    sys.exit(f"{failures} failures in the layout views")
print("Layout views read back")
