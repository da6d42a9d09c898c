.. --------------------------------------------------------------------
.. tile_floorplan.rst
.. Field banks and the j-accumulate strip
.. --------------------------------------------------------------------

=====================================
Tile Floorplan
=====================================

1. Design
=========

The j-accumulate reads a bank entry, adds the pair's field and writes the
entry back in one cycle, so the three field banks must face that logic
with their pin edges. The plan stacked them in one column on the tile's
outer (west) edge with the logic in a strip in front of it. Three banks
make 100.8 um, which fits only a core of 101 um or more and leaves no
row to join the grid over them (Partition Power Grid, section 2).

The floorplan now stacks two banks on the west edge, flush north, and
puts the third across a strip from them with its pins facing west, so
that all three pin edges face the same strip. The strip is sized from
the logic that the floorplan script finds by tracing the netlist from
the banks' read data forwards and from their write data backwards: 652
cells and 77 um2 at the first tile synthesis, which leaves the 14 um
floor (the narrowest row that still gets a tap) in force. The dipole copy
and the two tables stand in a column on the south edge under the third
bank, pins east towards the pair engine, and the inner half of the tile
is left to the engine and the port registers.

2. Guide Region
===============

The first placed tile kept the 652 traced cells in a region over the
strip. The placer and the legalizer treated the region as a fence:
nothing else entered it, and the spare groups that the grid put there
were pushed out, leaving the top of the strip out of their reach. The
following table compares placements of the same netlist with and
without the region.

===============================  ==============  ==============
Figure                           With region     Without
===============================  ==============  ==============
Setup WNS at SS, ideal clocks    +38.2 ps        +30.8 ps
Setup TNS                        0               0
Traced cells in the strip        all             467 of 656
Cells in the strip               607             3,457
Farthest site from a spare       25.0 um         10.6 um
Spare check                      FAIL            PASS
===============================  ==============  ==============

Without the region most of the traced cells still settle in the strip,
between the pins that they join, and the strip's rows serve other logic
too. The region was removed; the macro placement alone sets the strip.

3. Not Checked
==============

The j-accumulate path has not yet been timed with a clock tree or routed
wires, and the 7 ps that the region gained was not pursued further.
