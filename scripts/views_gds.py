# ------------------------------------------------------------------------------
# views_gds.py
# Hand-off GDS read back against the abstract
# ------------------------------------------------------------------------------
import os
import sys

import pya

results = []


def result(item, ok, detail):
    line = f"{'PASS' if ok else 'FAIL'}  {item:26} {detail}"
    results.append((ok, line))
    print(line)


def finish():
    passed = sum(1 for ok, _ in results if ok)
    failed = len(results) - passed
    with open(report, "w") as stream:
        for _, line in results:
            stream.write(line + "\n")
        stream.write(f"{passed} passed, {failed} failed\n")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


for path in (gds, pins, layer_map):
    if not os.path.isfile(path):
        result("inputs", False, f"cannot read {path}")
        finish()

# ==============================================================================
# Layers and abstract
# ==============================================================================
# Drawn and pin datatypes of each metal, and the cells' boundary layer, from
# the kit's map.
datatypes = {}
with open(layer_map) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            name, purposes, number, datatype = words
            if "NET" in purposes.split(",") or purposes == "PIN,LEFPIN" or name == "DIEAREA":
                datatypes.setdefault(name, []).append((int(number), int(datatype)))

pin_shapes = []
outline = keepout = rail_width = None
layers_below = []
with open(pins) as stream:
    for line in stream:
        name, use, layer, *box = line.rstrip("\n").split("\t")
        box = [float(value) for value in box]
        if name == "outline":
            outline = box
        elif name == "keepout":
            keepout = box
        elif name == "rail":
            rail_width = box[3]
        elif name == "below_top":
            layers_below.append(layer)
        else:
            pin_shapes.append((name, use, layer, box))
if outline is None or keepout is None or rail_width is None or not layers_below or not pin_shapes:
    result("abstract_table", False, f"{pins} lacks the outline, keep-out, layers or pins")
    finish()

missing = sorted({layer for _, _, layer, _ in pin_shapes} - set(datatypes)) \
    + sorted(set(layers_below) - set(datatypes))
if missing:
    result("layer_map", False, f"no GDS layer for {missing}")
    finish()

# ==============================================================================
# Top cell and outline
# ==============================================================================
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
result("gds_top", len(tops) == 1 and tops[0].name == design,
       f"top cells {[cell.name for cell in tops][:4]}")
if len(tops) != 1:
    finish()
top = tops[0]

bbox = top.dbbox()
exact = top.bbox() == pya.DBox(*outline).to_itype(layout.dbu)
expected = pya.DBox(*outline)
result("gds_outline", exact,
       f"{bbox.width():.3f} x {bbox.height():.3f} um from ({bbox.left:.3f}, {bbox.bottom:.3f}), "
       f"LEF {expected.width():.3f} x {expected.height():.3f} um")


def region_on(layer_name, box):
    region = pya.Region()
    for number, datatype in datatypes[layer_name]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec_touching(index, box))
    return region


# ==============================================================================
# Pins of the abstract in the layout
# ==============================================================================
for use in ("SIGNAL", "POWER", "GROUND"):
    shapes = [shape for shape in pin_shapes if shape[1] == use]
    bare = []
    for name, _, layer, box in shapes:
        pin_box = pya.DBox(*box).to_itype(layout.dbu)
        if not (pya.Region(pin_box) - region_on(layer, pin_box)).is_empty():
            bare.append(f"{name} on {layer}")
    result(f"pins_{use.lower()}", bool(shapes) and not bare,
           f"{len(shapes) - len(bare)} of {len(shapes)} LEF pin shapes drawn in the GDS"
           + (f"; not: {bare[:3]}" if bare else ""))

# ==============================================================================
# Keep-out
# ==============================================================================
# Nothing below TopMetal2 and no cell may lie inside the keep-out. The rails
# of the rows that abut it overhang its edge by half their width, and a cell
# counts by its placement boundary, not by its implants.
keepout_box = pya.DBox(*keepout).to_itype(layout.dbu)
inside = keepout_box.enlarged(-round(rail_width / 2 / layout.dbu), -round(rail_width / 2 / layout.dbu))
for layer in layers_below:
    found = region_on(layer, inside) & pya.Region(inside)
    result(f"gds_keepout_{layer}", found.is_empty(),
           f"{found.count()} shapes inside the keep-out" if not found.is_empty() else "no shape inside the keep-out")

boundary = layout.find_layer(*datatypes["DIEAREA"][0]) if "DIEAREA" in datatypes else None
interior = keepout_box.enlarged(-1, -1)
cells_inside = []
for instance in top.each_overlapping_inst(interior):
    cell = layout.cell(instance.cell_index)
    box = cell.bbox_per_layer(boundary) if boundary is not None else pya.Box()
    box = (cell.bbox() if box.empty() else box).transformed(instance.trans)
    if box.overlaps(interior):
        cells_inside.append(cell.name)
result("gds_keepout_cells", not cells_inside,
       f"{len(cells_inside)} cells inside, first {cells_inside[:3]}" if cells_inside else "no cell inside the keep-out")

finish()
