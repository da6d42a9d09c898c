.. --------------------------------------------------------------------
.. memory_landings.rst
.. Memory supply landings and the top's DRC rule M4.W.3
.. --------------------------------------------------------------------

=====================================
Memory Supply Landings
=====================================

1. Finding
==========

The first whole sign-off run of the slice top left one rule of the DRC
deck open, M4.W.3, which bars an M4 shape whose vertical side is an even
multiple of the 24 nm minimum width. All 1,427 markers lay inside the
memories of the partitions, on the M4 landings of the V4 arrays that the
partitions' grid script drops from each M5 strap onto a memory's
0.096 um M4 supply pin. The generated via (``via4_5_216_96_2_1_250_58``:
two 0.216 x 0.024 um cuts, 34 nm apart) fills the pin's whole height, so
its M4 shape is 0.216 x 0.096 um, and 96 nm is four minimum widths. A
partition's own run treats its memories as black boxes and leaves out
markers inside their pins. At the top the memories are not drawn, the
landing stands alone in the merged stream, and the rule fires. The
record ``signoff_pass.rst`` kept the item as a fault of the sign-off
command.

2. Change
=========

The partitions' grid script (``flow/power.tcl``) now redraws every V4
landing that lies inside a memory's M4 supply pin. It queries each
memory instance's supply pins, finds the vias of the same net whose
centre lies inside a pin bar, and replaces each with a via whose M4
landing is the largest odd multiple of the minimum width that fits the
pin (0.072 um), centred on the pin, holding as many cuts as that height
allows with 11 nm of M4 enclosure on the two long sides (one cut, as the
deck's V4.M4.EN.1 asks). The M5 side stays the cut itself, inside the
0.216 um strap. The tile redraws 806 landings and the update partition
1,809 (``floorplan.log`` of each). No supply connection to a memory is
removed: every pin keeps a via at every strap that crosses it, with one
cut where it had two.

3. Results
==========

The following table compares the runs before and after the change.

===============================================  ================  ================
Figure                                           Before            After
===============================================  ================  ================
Top DRC, rule M4.W.3 (sampled windows)           1,427 markers     0
Top DRC, verdict of ``--only drc``               open (pending)    PASS
Tile static IR drop, VDD / VSS                   0.87% / 0.44%     0.76% / 0.41%
Update static IR drop, VDD / VSS                 0.47% / 0.20%     0.48% / 0.30%
Tile, whole sign-off run                         PASS              PASS
Update, whole sign-off run                       PASS              FAIL (hold)
===============================================  ================  ================

The top's figure comes from ``signoff run signoff/ids_slice.toml --only
drc --out build/try/drc_top`` (149 of 744 windows, 1,210 s), which notes
that nothing fails under the pending row any more; the row is removed
from ``signoff/pending``. The partitions' figures come from ``make
signoff-ids_tile`` and ``make signoff-ids_update`` on the rebuilt
layouts. The drop shifts by a few hundredths of a point either way,
since the memories' currents enter through one cut a crossing where
they entered through two, and the router's wiring around the landings
changed.

4. Update Hold
==============

The rebuilt update partition missed hold by 1.6 ps at FF on three
gather inputs:

::

    fail hold/func/FF: -0.001621 ns (at least 0), gather_field2[88] to
         u_mix.tile_field[2][88]$_DFF_P_/D; 3 of 7124 endpoints miss

The sign-off run refers the ports to the clock pin of
``u_mix.tile_field[0][71]`` (0.147 ns at FF), while the capturing
register's leaf arrives at 0.183 ns. The flow reads the same port
budgets from the constraints, but with both corners loaded its reference
pin is the one nearest the mean arrival at SS, so its repair on
extracted wires, which aimed hold 5 ps past zero, saw these paths about
13 ps better than sign-off does. The update partition's repair now aims
15 ps past zero (``eco_hold_margin`` in ``flow/ids_update.tcl``). The
next run passed with hold at +3.9 ps (``gather_field2[40]`` to
``u_mix.tile_field[2][40]``) and setup at +27.3 ps (``make
signoff-ids_update``). The hold margin at these ports stays thin, and
the metal-only revision does not touch these paths.
