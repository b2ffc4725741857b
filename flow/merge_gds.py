# GDS merge

import os
import re

import pya

# Read the DEF with the platform's layer map
# The names def_file, gds_out, top, tech, lefs, cell_gds and allow_empty come
# from klayout's -rd options. The .lyt names its technology LEF relative to the
# DEF's folder, so the LEF files are given whole here, or the vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"merge_gds: {def_file} has no cell {top}")
print(f"merge_gds: read {def_file}, {layout.cells()} cells")

# Empty the cells that the LEF views drew
# Vias stay, since the DEF reader made them as cells of their own.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' own layouts
for gds in cell_gds.split():
    layout.read(gds)
    print(f"merge_gds: read {gds}")

# Copy the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Check for cells without a layout
faults = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            faults += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is placed nowhere")
        faults += 1

# Copy the pins onto the drawn metal
# The DEF reader puts the block's pin shapes on the pin layers of the map
# alone, so the wires would end short of them on the drawn layers.
with open(tech) as channel:
    layer_map = re.search(r"<lefdef>.*?layer_map\((.*?)\)</layer-map>", channel.read(), re.S)
if layer_map is None:
    raise RuntimeError(f"merge_gds: {tech} has no layer map for LEF and DEF")
drawn = {}
pins = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.group(1)):
    if name.endswith(".PIN"):
        pins[name[:-4]] = (int(layer), int(datatype))
    elif "." not in name:
        drawn[name] = (int(layer), int(datatype))
copied = 0
for name, (layer, datatype) in sorted(pins.items()):
    if name not in drawn:
        raise RuntimeError(f"merge_gds: the layer map has {name}.PIN but no {name}")
    source = merged.find_layer(layer, datatype)
    if source is None:
        continue
    region = pya.Region(merged_top.shapes(source))
    merged_top.shapes(merged.layer(*drawn[name])).insert(region)
    copied += region.count()
if copied == 0:
    print("merge_gds: ERROR the design has no pin shapes to copy")
    faults += 1
print(f"merge_gds: copied {copied} pin shapes onto the drawn layers")

# Write the merge
# KLayout drops the code of sys.exit, so a fault raises an error, which exits with 1.
if faults:
    raise RuntimeError(f"merge_gds: {faults} faults, no GDS written")
merged.write(gds_out)
print(f"merge_gds: wrote {gds_out}")
