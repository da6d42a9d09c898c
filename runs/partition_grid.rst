.. --------------------------------------------------------------------
.. partition_grid.rst
.. Partition power grid on M3 and M5 straps
.. --------------------------------------------------------------------

=====================================
Partition Power Grid
=====================================

1. Run
======

The partition grid has M1 and M2 rails, M3 and M5 straps and its pins
on M5. M3 and M5 both run vertically, so they can join only where a
strap of one lies over a strap of the other. The first grid was built on
a stub netlist of the tile with the real ports and macros, with the
three field banks stacked in one column flush against the west, north
and south core edges, M3 straps every 5.4 um and M5 straps every 10.8 um
over every second M3 strap.

2. Failures and Fixes
=====================

The grid generator stopped with the following line, after reporting the
straps over the bank column as a separate piece of each supply net:

::

    [ERROR PDN-0179] Unable to repair all channels.

Two faults lay behind it. The bank column covered the full core height,
so no row ran under or over it, and its M5 straps met no M3 strap: no
strap layer crosses a macro sideways. After the tile was arranged with
two banks stacked and the third across the strip, the third bank (8.36
um wide) still fell between two M5 straps of one net, and the strap
added over it met no M3 strap.

The fixes were these:

* Every macro stack leaves rows above or below it, so the M5 straps over
  the macros reach M3 straps in those rows.
* M5 straps stand over every M3 strap, at 5.4 um, so that each macro
  has both nets over it.
* The stacked vias between M3 and M5 are split into single vias every
  2.16 um. A continuous via along the overlap put a vertical M4 bar
  under every strap, which would have closed M4 to horizontal routing.

The following table compares the grid before and after.

=============================  =================  =================
Figure                         First grid         Final grid
=============================  =================  =================
M3 strap pitch, width          5.4 um, 0.234 um   5.4 um, 0.234 um
M5 strap pitch, width          10.8 um, 0.216 um  5.4 um, 0.216 um
Pieces of each supply net      2                  1
M4 under the straps            full length        0.024 um pads
Grid generator                 stopped            built
=============================  =================  =================

Both partitions now pass the supply connectivity check at the stitched
stage, where the flow stops on an unconnected supply.

3. Not Checked
==============

The grid was not yet judged by the static drop analysis or by the
routing and grid checks of sign-off. The M5 tracks that the straps take,
about a tenth, have not yet been seen in routing.
