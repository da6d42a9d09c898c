# ----------------------------------------------------------------------
# gds_plant.py
# Copy of a stream with one wire added, for the mask demonstration
# ----------------------------------------------------------------------
#
# klayout -b -r scripts/gds_plant.py -rd gds_in=A.gds -rd gds_out=B.gds -rd top=CELL \
#         -rd layer=40 [-rd x=10 -rd y=10]
#
# A wire of 0.024 by 0.5 um on the given layer (40 is M4 in the kit's
# layer map), at a point in um, the top cell's lower left by default.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds_in)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_plant: no cell {top} in {gds_in}")
    sys.exit(2)

number = int(layer)
box = top_cell.bbox()
left = float(globals().get("x", box.left * layout.dbu + 1.0))
bottom = float(globals().get("y", box.bottom * layout.dbu + 1.0))
index = layout.layer(number, 0)
wire = db.DBox(left, bottom, left + 0.024, bottom + 0.5)
top_cell.shapes(index).insert(wire)
layout.write(gds_out)
print(f"gds_plant: a wire on layer {number} at {wire}")
