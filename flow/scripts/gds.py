# Stream the final layout to GDS

import os
import re
import sys
import tkinter

import klayout.db as db

# Take the kit files and the build folder from the flow settings
settings = tkinter.Tcl()
settings.eval("source flow/settings.tcl")
build_dir = settings.getvar("build_dir")
top_module = settings.getvar("top_module")
lef_files = [settings.getvar("tech_lef"), settings.getvar("cell_lef")]
lef_files += settings.splitlist(settings.getvar("macro_lefs"))
cell_gds = settings.splitlist(settings.getvar("cell_gds"))
allow_empty = re.compile(settings.getvar("gds_allow_empty"))

# Draw the router's wire-end stubs as rectangles
# The router ends some wires with a path of its own, a few nanometres long with no
# extension. The DEF reader joins such a stub into the wire before it, and the GDS then
# lost the end of that wire or the stub (gds/wires in sign-off). A rectangle of the same
# extent, a half width behind the start and up to the end, is not joined.
half_widths = {}
with open(settings.getvar("tech_lef")) as lef:
    layer = None
    for line in lef:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in half_widths:
            half_widths[layer] = round(float(words[1]) * 1000 / 2)
with open(f"{build_dir}/final.def") as def_file:
    text = def_file.read()
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
stub = re.compile(r"(ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \)(\s+)\( (\S+) (\S+) 0 \)(?=\s*(NEW\b|;|\+))")
drawn = 0


def draw_stub(match):
    global drawn
    keyword, layer, x, y, space, end_x, end_y = match.group(1, 2, 3, 4, 5, 6, 7)
    half = half_widths.get(layer)
    if half is None:
        return match.group(0)
    if end_y == "*" and end_x != "*":
        length = int(end_x) - int(x)
        box = (-half, -half, length, half) if length >= 0 else (length, -half, half, half)
    elif end_x == "*" and end_y != "*":
        length = int(end_y) - int(y)
        box = (-half, -half, half, length) if length >= 0 else (-half, length, half, half)
    else:
        return match.group(0)
    if abs(length) > 9:
        return match.group(0)
    drawn += 1
    return f"{keyword} {layer} ( {x} {y} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


nets = stub.sub(draw_stub, text[nets_start:nets_end])
with open(f"{build_dir}/final_stream.def", "w") as def_file:
    def_file.write(text[:nets_start] + nets + text[nets_end:])
print(f"Drew {drawn} wire-end stubs of 9 nm or less as rectangles")

# Read the DEF with the kit's layer map. The LEF paths are given in full, because the
# technology file names them relative to the DEF and vias would be lost.
print(f"Reading {build_dir}/final_stream.def")
technology = db.Technology()
technology.load(settings.getvar("klayout_tech"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
layout = db.Layout()
layout.read(f"{build_dir}/final_stream.def", options)
top = layout.cell(top_module)

# Empty the cells that the LEF drew, and merge the kit's cell layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"Merging {path}")
    layout.read(path)

# Copy the design's own tree to a new layout, dropping the kit's unused cells
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_module)
streamed_top.copy_tree(top)

# Fail on a cell left empty, except the macros that have no layout
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"Black box {cell.name}")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1

# Count the vias that the DEF's signal wiring uses, and fail when the GDS has fewer of
# any of them, as happens when the technology LEF is not found
via_names = set()
with open(settings.getvar("tech_lef")) as lef:
    for line in lef:
        match = re.match(r"VIA (\S+)", line)
        if match:
            via_names.add(match.group(1))
def_vias = {}
section = None
with open(f"{build_dir}/final.def") as def_file:
    for line in def_file:
        words = line.split()
        if words and words[0] in ("VIAS", "NETS", "END"):
            section = None if words[0] == "END" else words[0]
        elif section == "VIAS" and words[:1] == ["-"]:
            via_names.add(words[1])
        elif section == "NETS":
            for name in re.findall(r"\)\s+(\S+)", line):
                if name in via_names:
                    def_vias[name] = def_vias.get(name, 0) + 1
gds_vias = {}
for instance in streamed_top.each_inst():
    name = instance.cell.name.removeprefix("VIA_")
    copies = instance.na * instance.nb if instance.is_regular_array() else 1
    gds_vias[name] = gds_vias.get(name, 0) + copies
for name, count in sorted(def_vias.items()):
    print(f"Via {name}: {count} in the signal wiring, {gds_vias.get(name, 0)} in the GDS")
    if gds_vias.get(name, 0) < count:
        print(f"Error: via {name} is missing from the GDS")
        errors += 1
if not def_vias:
    print("Error: the DEF has no signal vias")
    errors += 1

if errors:
    sys.exit(f"{errors} errors, no GDS written")
streamed.write(f"{build_dir}/final.gds")
print(f"Wrote {build_dir}/final.gds with {streamed.cells()} cells")
