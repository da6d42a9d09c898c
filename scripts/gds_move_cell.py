# ----------------------------------------------------------------------
# gds_move_cell.py
# Copy of a stream with one cell moved, for the XOR demonstration
# ----------------------------------------------------------------------
#
# klayout -b -r scripts/gds_move_cell.py -rd gds_in=A.gds -rd gds_out=B.gds -rd top=CELL
#
# The first standard cell instance under the top cell moves one site
# (0.054 um) to the east.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds_in)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_move_cell: no cell {top} in {gds_in}")
    sys.exit(2)

site = int(round(0.054 / layout.dbu))
for instance in top_cell.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.endswith("_ASAP7_75t_R") and not name.startswith("TAPCELL"):
        instance.transform(db.Trans(site, 0))
        print(f"gds_move_cell: {name} at {instance.trans} moved by {site * layout.dbu:.3f} um")
        break
else:
    print("gds_move_cell: no standard cell found")
    sys.exit(2)

layout.write(gds_out)
