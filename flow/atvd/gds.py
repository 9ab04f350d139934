# ------------------------------------------------------------------------------
# gds.py
# GDS of the final DEF with the kit's cells
# ------------------------------------------------------------------------------
import glob
import os
import sys

import pya


# KLayout exits with status 0 on sys.exit with a message, so a failure prints
# its reason and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
cell_layouts = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]

# The SRAMs' layouts are taken for exactly the masters that the LEFs name.
lef_list = lefs.split()
for lef in lef_list:
    name = os.path.splitext(os.path.basename(lef))[0]
    if name.startswith("RM_IHPSG13_"):
        cell_layouts.append(os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))
for path in cell_layouts:
    if not os.path.isfile(path):
        fail(f"missing layout {path}")

# ==============================================================================
# Read
# ==============================================================================
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
config.produce_blockages = False
config.produce_obstructions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ==============================================================================
# Checks
# ==============================================================================
# Every placed master must come from a kit layout, not from its LEF outline,
# and the signal vias must have been read.
known = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    known.update(cell.name for cell in library.each_cell())

missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).name.startswith(("sg13g2_", "RM_IHPSG13_"))
                  and layout.cell(index).name not in known})
if missing:
    fail(f"masters without a kit layout: {missing[:10]}")

for name, number in (("Via1", 19), ("Via2", 29), ("Via3", 49)):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        fail(f"no {name} shapes; the DEF's vias were not read")

# ==============================================================================
# Write
# ==============================================================================
layout.write(gds_file)
print(f"gds: {gds_file}, {sum(1 for _ in top.each_child_cell())} masters, top {top.name}")
