.. --------------------------------------------------------------------
.. grade_1100.rst
.. Closure of the 1.1 GHz grade
.. --------------------------------------------------------------------

=====================================
1.1 GHz Grade Closure
=====================================

1. Runs
=======

The grade's levels (``ids_tile_1100``, ``ids_update_1100`` and
``ids_slice_1100``) are built by ``make`` from A0's RTL with the grade's
constraints and settings, four threads a tool run. The first build
used A0's settings unchanged at 909 ps. The tile then met timing but
missed its utilization check, and the update partition stopped at
global routing. Each cause was read from the reports, and the fixes of
sections 2 and 3 are the grade's settings (``flow/ids_tile_1100.tcl``,
``flow/ids_update_1100.tcl`` and ``flow/slice/ids_slice_1100.tcl``). The
experiments of section 3 ran the flow's own scripts on scratch copies
of the update partition's databases, from the stage that each setting
changes, and are not reproduced by make.

2. Tile
=======

Synthesized for 909 ps and laid out in A0's core, the tile met setup
in the flow (+34.0 ps at SS on extracted wires) with 11.3% SLVT, but its
cells grew from A0's 3,961 um2 to 4,052 um2, and the routed tile read
54.8% against the 54% that the floorplan check allows. The core is
2.592 um wider on its east edge, which faces the update partition, so
the memories and the north pins keep their places. The routed tile
then reads 53.5% (4,049.7 um2 of cells), +44.9 ps in the flow, and its
die of 11,246 um2 lies within the outline goal. The slice takes the
width from its side channels, which narrow from 11.976 um and
11.964 um to 9.384 um and 9.372 um.

::

    ok    utilization 53.5 % against 53 % (52 to 54)
    ok    spares 101.5 um2 in 80 groups, 2.57 % of 3948.2 um2 of cells
    ok    farthest site (1.1, 35.5) is 9.2 um from a group, against 15 um

The tile's spares keep A0's share of the cells at placement (2.5%),
since the grown core needs no area from them.

3. Update Partition
===================

3.1 Cause
---------

With A0's settings, global routing of the grade overflowed in the
14 um channel between the two field memories, which carries every
wire between the strips on both sides of the field column above its
south band:

::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to
    145% near (22.8, 115.1) um. With 3009 tracks over 115% and 141 gcell edges short of
    free tracks

A0's own routes reach 135% there, with every edge inside its tracks.
At 909 ps the timing-driven placer pulled 78 of the 96 registers of
``gather_field0`` from the west strip, where their pins are, to the
east strip, and left 693 cells in the channel. On global routes that
had room, the worst paths were long wires at the strips' edges, an
input buffer driving 45 fF at a slew of 377 ps among them.

3.2 Attempts
------------

The following table lists each setting tried, from the stage that it
changes, with the figures at global routing after repair (SS).

==========================================  ===========================  ==============  ============
Setting                                     Overflow at global routing   Setup (ps)      Result
==========================================  ===========================  ==============  ============
A0's settings                               141 edges short              not reached     stopped
Field registers held by their pins          none                         -246.0          stopped
  (inclusive regions), density 0.45
The same at density 0.35                    none                         -462.7          stopped
Placement density 0.35                      none, 41 short after repair  -87.1           stopped
Density 0.35, critical cones to SLVT        none                         -104.2          stopped
  before each repair
Routing-driven global placement             as A0's settings             not reached     no change
Global routing adjustment 0 (0.35, 0.40,    28 to 84 edges short         not reached     stopped
  0.45)
Partial blockage over the channel (25%)     not reached                  not reached     taps under
                                                                                         it fail
                                                                                         placement
Soft blockage over the channel              none, 283 edges over their   +4.1            one M2 short
                                            adjusted capacity                            after four
                                                                                         router calls
Soft blockage, every eight-input gate off   none                         -103.9          stopped
  the M3 straps
Soft blockage, only stacked eight-input     none                         -9.5            routed clean,
  gates off the straps                                                                   kept
==========================================  ===========================  ==============  ============

Holding the field registers by their pins moved the crossing onto the
adders that join fields 0 and 1, and the walk stage's enable tree
(270 loads across both strips) then ran through the crowded channel.
The SLVT swap shortened cells that were not the problem: the paths on
global routes were long detoured wires. The soft blockage keeps the
global placer's logic out of the channel while legalization and repair
may still put a buffer there, which removed the cause. The one M2 short
that it left lay between six OA332 gates stacked in adjacent rows under
one M3 strap west of the column (``_06185_`` and ``_06222_`` on their
B2 and A2 pins). Moving every such gate from under the straps, as the
tile does, cost 108 ps on global routes, while moving only a gate that
sits on another one under the same strap moved 25 gates in the first
round and routed clean in one router call.

The routed partition reads +22.5 ps in the flow (SS, extracted), 52.5%
utilization and 16.2% SLVT.

4. Path Classes
===============

The following table gives the worst setup slack of each path class at
909 ps, with A0's databases timed by the grade's constraints beside the
grade's. Figures are the flow's own (placement estimates, global routes
and the flow's extraction, SS), from ``runs/grade_classes.txt``, which
``scripts/class_table.sh`` writes. Sign-off figures are in section 5.

========  ==========================  ================  ================  ================
Level     Class                       Placement         Global route      Routed
                                      A0 / grade        A0 / grade        A0 / grade
========  ==========================  ================  ================  ================
Tile      Dot-product multipliers     -40.1 / +47.0     -71.0 / +20.3     -43.1 / +45.8
Tile      Memory read-modify-write    +35.1 / +63.1     -70.6 / +12.0     -44.2 / +45.0
Tile      Worst path                  -40.1 / +42.2     -71.0 / +12.0     -44.2 / +44.9
Update    Mix multiplier              -66.4 / +39.4     -72.9 / +13.5     -63.7 / +22.5
Update    Broadcast outputs           +82.1 / +104.7    +8.0 / +61.0      -33.9 / +90.2
Update    Worst path                  -66.4 / +39.4     -74.8 / +13.5     -67.2 / +22.5
Top       Top's own worst path        -8.9 / +51.9      -7.1 / +30.0      +5.1 / +35.3
========  ==========================  ================  ================  ================

The tile's multiplier into ``u_dot.g_unit[2].u_mult.p[40]`` and its
memory read-modify-write paths close without an RTL change, since
synthesis and repair now aim at 909 ps: A0's layout timed at 909 ps
misses them by 43 to 44 ps, and the grade's layout meets them with
45 ps to spare. The same holds for the update partition's mix
multiplier (-63.7 ps in A0's layout, +22.5 ps in the grade's) and its
broadcast outputs. The top's own worst path, timed on the partitions'
views, reads +5.1 ps in A0's layout and +35.3 ps in the grade's. No class
needed useful skew or an RTL change, so the RTL change that the plan
allows after three attempts was not made.

5. Sign-off
===========

5.1 Runs
--------

Each level of the grade was signed off in the working tree on the
layout that commit ``58302b3`` builds, four threads a run: the
partitions by ``make signoff-LEVEL`` and the top by the sign-off command
without ``--record``. Every run gave SIGNOFF PASS but for the top's
``record`` check, which fails while the grade's rows are missing from
``signoff.csv``. The closing run of release 1.3 (``release_1_3.rst``)
repeated the runs from a clean checkout on the same layouts, gave the
same verdicts and figures, and recorded them in ``signoff.csv``. The
following table gives each level's figures beside A0's of release 1.2.
Setup is at SS and hold at
FF, both modes, on the command's own extraction.

=============  ===================  ===================  =====================  ====================
Level          Setup (ps)           Hold (ps)            IR drop, VDD / VSS     Power (mW, TT)
               A0 / grade           A0 / grade           A0 / grade             A0 / grade
=============  ===================  ===================  =====================  ====================
Tile           +46.9 / +49.7        +13.7 / +13.9        0.76 / 0.41%,          38.5 / 42.0
                                                         0.88 / 0.49%
Update         +27.3 / +30.9        +3.9 / +17.5         0.48 / 0.30%,          23.3 / 25.7
                                                         0.48 / 0.30%
Top            +88.9 / +40.2        +10.3 / +10.8        1.39 / 1.46%,          182.8 / 199.7
                                                         1.52 / 1.52%
=============  ===================  ===================  =====================  ====================

The top's power is the whole slice's: four tiles and the update
partition, each from its own run, and the top's own cells (5.4 mW in
A0, 5.9 mW in the grade). The grade's slice draws 9.2% more than A0's,
close to the 10% by which the clock and the memories' figures rise.

5.2 Static Drop
---------------

Each drop is against the grade's share of the 3% (1.2% in each
partition, 1.8% at the top) and is measured from the level's own supply
pins. The following table gives the worst place of each.

=============  =====  =====================================  =====================================
Level          Rail   A0 (release 1.2)                       Grade
=============  =====  =====================================  =====================================
Tile           VDD    0.755% at (10.83, 68.31) um            0.876% at (10.83, 68.31) um
Tile           VSS    0.409% at (10.83, 102.06) um           0.487% at (10.83, 68.04) um
Update         VDD    0.475% at (43.07, 156.87) um           0.480% at (43.36, 130.41) um
Update         VSS    0.298% at (43.12, 157.14) um           0.304% at (43.36, 130.14) um
Top            VDD    1.390% at ``u_tile1`` (247.2, 170.2)   1.517% at ``u_tile1`` (247.2, 170.2)
Top            VSS    1.461% at ``u_tile3`` (249.9, 53.5)    1.515% at ``u_tile3`` (247.2, 53.5)
=============  =====  =====================================  =====================================

The tile's worst place is the memory clock buffer beside the field
banks, as in A0. The top's drop stays under the 1.8% share with 0.28
points to spare, and every partition is under 1.2% with 0.32 points or
more, so the shares of the review hold at the grade's power.

5.3 Area, Thresholds and Buffers
--------------------------------

The following table compares each routed level with A0's, from the
flow's final reports (``build/LEVEL/final_summary.txt``).

=============  ====================  =====================  ==================  =====================
Level          Cells                 Cell area (um2)        SLVT share          Buffers
               A0 / grade            A0 / grade             A0 / grade          A0 / grade
=============  ====================  =====================  ==================  =====================
Tile           25,973 / 27,472       3,961.0 / 4,049.7      6.4% / 7.9%         3,016 / 3,048
Update         23,751 / 24,338       3,283.5 / 3,366.7      9.4% / 16.2%        6,190 / 5,725
Top            14,202 / 13,892       2,144.7 / 2,112.1      3.3% / 3.9%         6,002 / 5,668
=============  ====================  =====================  ==================  =====================

Synthesis for 909 ps chose faster cells (22,825 tile cells against
21,513, 17,020 update cells against 15,955), and every level stays far
under the 35% SLVT ceiling, so threshold swap was not the lever that
the period needed.

5.4 Own Checks
--------------

The grade's floorplan and spare checks pass at both partitions
(``make check-final-ids_tile_1100`` and ``-ids_update_1100``), and the
slice check passes with the channels at 9.372 to 11.976 um, its die and
all 446 top pins in A0's places (``make check-slice-1100``). Flat timing
of the grade's slice on the sign-off parasitics (``make
flat-timing-1100``) passes in both modes at SS and FF: +8.3 ps setup at
SS, on a carry chain of ``u_tile2``'s scale multiplier
(``high_product[1]`` to ``p[46]``), and +11.2 ps hold at FF. The
four-state simulation and the scan shift simulation through every
chain of the three grade levels pass. The DRC windows drawn with seeds
2 and 3 are in ``drc_draws.rst``.

6. Open
=======

- The flat setup margin of +8.3 ps lies inside a tile, on a multiplier
  carry chain that reads about 40 ps slower flat than in the tile alone
  (A0's tile settings keep a 45 ps repair margin for it). The cause is
  the one that A0's closure found (run record First Sign-off Pass, section
  6): the flat session counts inputs of one gate that carry one signal,
  here the carry chain's majority gates, as switching together, and the
  partition's sign-off does not.
- The top's drop rose from 1.46% to 1.52% on VSS, within its 1.8%
  share; the chip's grid must stay within its own share.
- The experiments of section 3 ran on scratch copies and are not
  rebuilt by make.
