# ---------------------------------------------------------------------------
# gds_pins.py : port shapes copied from pin to drawn metal
# ---------------------------------------------------------------------------

# klayout -zz -rd in_gds=IN -rd out_gds=OUT -rd top=NAME -r gds_pins.py
#
# The merge writes the block's port shapes on the pin datatype (251) only,
# while the layout rules read metal on datatype 0. A port's stub then has no
# metal and the wire that ends on it stops short. Each port shape of the top
# cell is copied to datatype 0 of its layer; cells are left as they are.

import sys

import klayout.db as db

PIN_DATATYPE   = 251
DRAWN_DATATYPE = 0
METALS         = (19, 20, 30, 40, 50, 60, 70, 80, 90)

layout = db.Layout()
layout.read(in_gds)
cell = layout.cell(top)
if cell is None:
    print(f"gds_pins: no cell {top} in {in_gds}")
    sys.exit(1)

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE or info.layer not in METALS:
        continue
    target = cell.shapes(layout.layer(info.layer, DRAWN_DATATYPE))
    for shape in cell.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            target.insert(shape)
            copied += 1

if copied == 0:
    print(f"gds_pins: no port shapes on datatype {PIN_DATATYPE} in {in_gds}")
    sys.exit(1)

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(out_gds, options)
print(f"gds_pins: {copied} port shapes copied to datatype {DRAWN_DATATYPE}, {out_gds}")
