# ============================================================================
# stream_gds.py
# Routed DEF merged with cell layouts into GDS
# ============================================================================

import os
import re
import sys

import pya


def fail(message):
    print(f"stream: error: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

lef_list = lefs.split(":")
layout_list = cell_layouts.split(":")
for path in [def_file, tech_file, layer_map] + lef_list + layout_list:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Every LEF is named by its absolute path. The .lyt would look for LEFs
# beside the DEF, and a via whose LEF is not found is written empty with only
# a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_list]
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

routed = pya.Layout()
routed.read(def_file, options)
if not routed.has_cell(top_cell):
    fail(f"{def_file} has no design {top_cell}")
top_index = routed.cell(top_cell).cell_index()

# Macro and cell bodies from LEF are dropped so that the cell layouts below
# fill them in. Via cells keep the geometry that the reader made for them.
for cell in routed.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in layout_list:
    routed.read(path)

# ----------------------------------------------------------------------------
# Block layout
# ----------------------------------------------------------------------------

block = pya.Layout()
block.dbu = routed.dbu
top = block.create_cell(top_cell)
top.copy_tree(routed.cell(top_index))

# Only the masters placed by the DEF are held to this. The kit's SRAM layouts
# carry a few empty cells of their own deeper down.
masters = set(instance.cell.name for instance in top.each_inst())
empty_masters = sorted(name for name in masters if block.cell(name).is_empty())
for name in empty_masters:
    print(f"stream: error: cell {name} has no layout")
if empty_masters:
    fail(f"{len(empty_masters)} cells have no layout")

orphans = [cell.name for cell in block.top_cells() if cell.name != top_cell]
if orphans:
    fail(f"cells outside {top_cell}: {' '.join(orphans)}")

# ----------------------------------------------------------------------------
# Via count against the DEF
# ----------------------------------------------------------------------------

# A routing point followed by a name places a via: ( x y ) NAME
via_pattern = re.compile(r"\)\s+([A-Za-z_][^\s()]*)")
wiring_pattern = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|SHIELD)|NEW)\b")
def_vias = 0
in_nets = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith(("NETS", "SPECIALNETS")):
            in_nets = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            in_nets = False
        elif in_nets and wiring_pattern.match(line):
            names = via_pattern.findall(line)
            def_vias += sum(1 for name in names if name not in ("RECT", "VIRTUAL", "MASK"))

layout_vias = 0
for instance in top.each_inst():
    if block.cell(instance.cell_index).name.startswith("VIA_"):
        layout_vias += instance.size() if instance.is_regular_array() else 1
print(f"stream: vias in DEF {def_vias}, in layout {layout_vias}")
if layout_vias != def_vias:
    fail("via count differs from the DEF")

# ----------------------------------------------------------------------------
# Pins against the DEF
# ----------------------------------------------------------------------------

# The kit's LVS reads pin shapes on datatype 2 and their labels on text
# datatype 25. Each label must sit on a pin shape of its own layer.
PIN_DATATYPE  = 2
TEXT_DATATYPE = 25

pin_pattern = re.compile(r"^\s*- (\S+) \+ NET ")
def_pins = set()
in_pins = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = pin_pattern.match(line)
            if match:
                def_pins.add(match.group(1).replace("\\", ""))

labelled_pins = set()
for layer_index in block.layer_indexes():
    info = block.get_info(layer_index)
    if info.datatype != TEXT_DATATYPE:
        continue
    pin_layer = block.find_layer(info.layer, PIN_DATATYPE)
    pin_shapes = pya.Region(top.shapes(pin_layer)) if pin_layer is not None else pya.Region()
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        position = shape.text.trans.disp
        probe = pya.Region(pya.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1))
        if pin_shapes.interacting(probe).is_empty():
            fail(f"label {shape.text.string} on {info.layer}/{info.datatype} has no pin shape")
        labelled_pins.add(shape.text.string)

missing_pins = sorted(def_pins - labelled_pins)
if missing_pins:
    fail(f"{len(missing_pins)} pins without label: {' '.join(missing_pins[:10])}")
print(f"stream: {len(def_pins)} pins labelled on datatype {TEXT_DATATYPE}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
block.write(output_file, save)

placed = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
print(f"stream: {placed} cell instances")
