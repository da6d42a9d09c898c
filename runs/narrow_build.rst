.. --------------------------------------------------------------------
.. narrow_build.rst
.. Floorplan and closure of the narrow derivative
.. --------------------------------------------------------------------

=====================================
Narrow Derivative Build
=====================================

1. Runs
=======

The derivative's levels (``ids_tile_narrow``, ``ids_update_narrow`` and
``ids_slice_narrow``) are made by ``make`` from the low-power build's
patched RTL and settings, with the outlines and the update partition's
arrangement of ``flow/ids_tile_narrow.tcl``,
``flow/ids_update_narrow.tcl`` and ``flow/slice/ids_slice_narrow.tcl``,
four threads a tool run. The tile and update floorplans come from the
same scripts as A0's, with the outline and pin scale as settings; A0's,
the grade's and the low-power build's floorplan DEFs made by the
changed scripts are byte for byte those of release 1.4. Each floorplan
was judged at placement and global routing before detailed routing.
The layouts of a partition take under ten minutes here, so every trial
was carried to global routing and the messages and congestion reports
of the router were read.

2. Tile
=======

The tile kept the low-power build's arrangement at 80.568 x 137.16 um
(specification, section 12.3). Its first layout placed and routed
without a change. Global routing left 26 gcell edges over the adjusted
capacity by 32 tracks, every one with free tracks, against 71 edges by
74 tracks in the low-power tile, so the inner-edge pin field, which now
spreads over 124 um instead of 95 um, is less crowded. The placed
picture (``ids_tile_narrow_placed.png``) shows the logic filling the
36 um east of the memories and the rows under the western banks.

The tile repairs setup to 60 ps on extracted wires (NR-4). Its
sign-off reads +64.1 ps of setup and +13.6 ps of hold, and flat timing
of the first routed levels reads the slice's worst setup path inside
the update partition, not on the tile's carry chains.

3. Update Partition
===================

3.1 Trials
----------

The plan's arrangement stacks the four memories (252 um) in one column
down the middle of a 52 um partition, with a strip of about 15.5 um on
each side. The column closes M2 and M4 over its length, so every wire
between the strips crosses it in the rows left between the memories,
24.5 to 28.3 um in all. The following table gives each trial in order,
as judged at global routing.

=====  ================================================  ==========================================
Trial  Arrangement                                       Global routing
=====  ================================================  ==========================================
1      Plan: 276.48 um core, both field memories facing  Overflow. 962 nets must cross x = 32.5 um
       west, dipole memory flush north                   against 895 tracks; up to 174% near
                                                         (31.9, 232.6) um, the 0.54 um gap between
                                                         the polarizability and dipole memories;
                                                         the atom pins over the dipole memory had
                                                         no rows to leave by
2      280.8 um core (the slice's area bound allows      Overflow 2,563 tracks, in the two middle
       no more), 8.1 um of rows above the dipole         channels (2,076) and in the western strip
       memory                                            above the summed memory (242); 1,128 nets
                                                         must leave the lower western strip
                                                         against 1,086 tracks
3      2, placement density 0.6                          Overflow 4,272 tracks: worse
4      2, summed memory facing east                      Overflow 2,115 tracks, the western strip
                                                         clear; 489 nets cross the column against
                                                         615 in trial 1
5      4, rows moved into the middle channels (foot      Closes: no gcell edge short of tracks;
       3.24, 8.64, 10.98, top 5.4 um) and kept free      setup -239.6 ps before repair, +0.4 ps
       of logic where they cross the column              after it
6      5 without the foot, 3.78 um between the           Overflow 538 tracks, now at the foot too;
       polarizability and dipole memories                setup -347 ps, -243 ps after repair
7      5 with 3.24 um between the polarizability and     Closes; setup -47.9 ps before repair,
       dipole memories and 2.7 um at the top             +1.1 ps after it
=====  ================================================  ==========================================

Trial 1 placed 615 nets with pins on both sides of the column, against
307 in the low-power build's partition, which has 19 um strips and
15 um channels. Most of them (501) join logic cells that the placer
spread over both strips, which no placer setting changed (trial 3). The
fixes that worked reduce the demand and raise the capacity where it is
needed. With the summed memory facing east, each strip serves one
field memory's 270 pins, and the middle channels carry the traffic
between the strips without cells of their own.

Trial 5 routed without a marker and read +31.1 ps of setup on extracted
wires, but the repair after routing left -44.1 ps at SS. The net from
``_20034_/SN`` to ``u_mix.g_component[2].u_mult.p[39]`` had crossed the
column through the 0.54 um gap under the dipole memory in 17.0 um of
wire; when the repair resized its driver and the router took the net
again, the gap was full and the net came back 101.5 um long. Trial 7
opens that gap to a channel of its own. Its first detailed route left
one M2 short among the output multiplexers' eight-input gates east of
the column, under an M3 strap at (43.1, 224.5) um, through three calls
of the router. Moving those gates from under the straps, as the tile
does, routed clean in one call.

3.2 Result
----------

The partition's core is 49.842 x 280.8 um and its utilization 51.3%
(``make check-final-ids_update_narrow``), within the 51% to 53% that
its target allows. Global routing leaves 103 gcell edges over the
adjusted capacity, every one with free tracks, and detailed routing
ends with no marker in its first call. Every macro stack has rows above
or below it: the permanent memory at the foot (3.24 um), the field
channel (8.64 um), the channel under the polarizability memory
(10.98 um), the gap between it and the dipole memory (3.24 um) and the
rows above the dipole memory (2.7 um). The straps run every 5.4 um of
each net: on M3 over the strips (6 of each net over the whole height),
and on M5 across the whole width, over the column too (9 for VDD and 8
for VSS). The M5 VSS strap at x = 34.84 um, just east of the column,
where the summed and polarizability memories have their pins, is not
drawn by the grid generator, so two VSS straps stand 10.8 um apart
there. The grid generator reports every M3-to-M5 stack of that strap
as obstructed (``failed_vias.rpt`` of the floorplan stage), and the
strap lies inside the keep-out east of the column (34.38 to 35.46 um),
outside the memories, so it joins nothing and is left out. The
partition's sign-off drop is given in section 5.

4. Slice
========

The slice's floorplan script takes the partitions' abstracts and needs
no change. The die is 239.328 x 300.24 um (aspect 1.255), with channels
of 11.976 and 11.982 um and the band of 15.096 um above the update
partition. The north pins keep A0's positions, so the dipole group
stands over ``u_tile1`` and the band carries both record groups east
to the update partition's north pins. Global routing of the top found
no overflow, with the tightest gcell at 104% near (142.5, 137.9) um,
over the update partition where the broadcast crosses to the eastern
tiles, and 176.6 mm of wire against 171.8 mm in the low-power build's
top. The pair crossing over ``u_tile0`` and ``u_tile1`` uses 5.5% of M6
and 2.6% of M7 over the die. The band holds 1,295 um2 of cells in
2,880 um2 of rows (44.9%, against 41.5% in the low-power build), and
the west channel 25.2% (25.8%).

The routed picture is ``ids_slice_narrow_routed.png`` and the placed one
``ids_slice_narrow_placed.png``.

5. Sign-off
===========

The three levels were signed off in the working tree on the layouts
above (``make signoff-ids_tile_narrow``, ``-ids_update_narrow``,
``-ids_slice_narrow``), each a SIGNOFF PASS: 28, 28 and 29 checks
passed, with ``bench_cycles`` at exactly 13,370 and a pair interval of
4 at every level. The following table compares each level with the
low-power build's sign-off runs of release 1.4. Cells and buffers come
from the routed layouts' reports, the clock tree from the power
breakdown (``make breakdown-LEVEL``), spares and SLVT from ``make
check-final-LEVEL`` and ``make check-slice-narrow``.

===========================  ===================  ===================  ===================
Figure, low-power / narrow   Tile                 Update partition     Top
===========================  ===================  ===================  ===================
Die (um)                     104.76 x 104.76 /    66.42 x 216.54 /     302.076 x 233.82 /
                             80.568 x 137.16      52.002 x 282.96      239.328 x 300.24
Die area (um2)               10,975 / 11,051      14,383 / 14,714      70,631 / 71,856
Cell area (um2)              3,940 / 3,938        3,345 / 3,321        2,089 / 2,213
Utilization                  53.8% / 53.5%        52.3% / 51.3%
Cells                        25,706 / 25,911      24,516 / 24,369      13,673 / 15,184
Buffers                      2,601 / 2,556        6,504 / 6,145        5,473 / 6,974
Clock-tree cells             100 / 101            194 / 210            143 / 176
SLVT share                   6.8% / 8.0%          9.1% / 10.8%         3.3% / 5.6%
Spares                       2.64% / 2.82%        2.17% / 2.19%        2.08% / 2.02%
Farthest point to a spare    (narrow) 9.6 um      (narrow) 9.2 um      (narrow) 13.2 um
Static drop, VDD / VSS       0.41/0.42% /         0.37/0.19% /         0.73/0.71% /
                             0.30/0.21%           0.19/0.38%           0.95/0.80%
Setup / hold (ps)            +45.9/+12.6 /        +26.6/+17.2 /        +43.5/+8.0 /
                             +64.1/+13.6          +28.8/+17.7          +84.1/+10.4
Power (mW)                   18.755 / 18.770      12.659 / 12.786      93.017 / 93.273
===========================  ===================  ===================  ===================

The top's buffers rise by 1,501, repeaters on the longer crossings and
hold buffers, and its cell area by 124 um2. The update partition's
clock tree grows by 16 cells along its two 280 um strips.

The release runs of the three levels, each with its own output folder
(``signoff run -j 4 signoff/LEVEL.toml --release --out
build/release/LEVEL``), passed on the same layouts: the tile with 29
checks in 1,550 s, the update partition with 29 in 1,204 s and the
slice with 30 in 2,548 s, on a machine shared with other runs. Their
reports are excerpted in ``signoff_ids_tile_narrow.txt``,
``signoff_ids_update_narrow.txt`` and ``signoff_ids_slice_narrow.txt``.

The CI rehearsal of ``.ci/run`` in a clean clone of commit ``114f678``,
with an empty ``HOME``, passed in 1,743 s, the slice's release run
sharing the machine for its first half. ``ci-bench`` took 932 s,
``ci-early`` 302 s and the derivative's ``ci-narrow`` 115 s.

6. Power by Group
=================

The following table gives each level's power by group from the
breakdown of its sign-off power run, in mW, the low-power build's
first.

===================  ===================  ===================  ===================
Group                Tile                 Update partition     Top's own cells
===================  ===================  ===================  ===================
Memories' views      11.859 / 11.862      9.169 / 9.169
Clock tree           1.129 / 1.137        1.158 / 1.282        1.480 / 1.530
Registers and logic  rest of 18.755 /     rest of 12.659 /     3.858 / 3.876
                     rest of 18.770       rest of 12.786
Whole level          18.755 / 18.770      12.659 / 12.786      5.338 / 5.406
===================  ===================  ===================  ===================

The slice's 93.273 mW is 0.256 mW over the build's: four tiles at
+0.015 mW, the update partition at +0.127 mW and the top's own cells
at +0.068 mW, with its clock tree taking 0.050 mW of that. The goal's
2 mW allowance for the wiring and the reshaped partitions is thus used
to an eighth.

7. Flat Timing
==============

Flat timing ran on the first routed levels (``make flat-timing-narrow
FLAT_SOURCE=flow``) and again on the sign-off output (``make
flat-timing-narrow``), both passing at SS and FF in both modes. On the
sign-off output the worst setup path is inside the update partition,
+28.3 ps at ``u_mix.g_component[0].sum_high[31]``, and the tile's
carry chain into ``u_tile0``'s ``g_unit[2].u_mult.p[40]`` reads
+33.3 ps, 30.8 ps under the tile's own sign-off. Hold is +10.4 ps at
FF, at the top's own paths.

8. Open Items
=============

The figures of sections 5 to 7 come from runs in the working tree; the
clean-checkout run of ``make signoff`` of release 1.5 gave the same
layouts and figures (run record Release 1.5 Closing Run). The update partition's missing M5 VSS strap was found by
reading its abstract and left as it is, since its VSS drop is 0.38%
against 1.5%. The north pins
keep A0's places, so the dipole group stands over ``u_tile1`` and the
band carries it east; moving the groups over the update partition was
not tried. The register bus to ``u_tile3`` leaves a 15.2 ps budget
margin (Lacerta-IDS Partition Port Budgets, section 6).
