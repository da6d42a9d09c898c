.. --------------------------------------------------------------------
.. compact_build.rst
.. Floorplan and closure of the compact build
.. --------------------------------------------------------------------

=====================================
Compact Build
=====================================

1. Runs
=======

The compact build's levels (``ids_tile_compact``, ``ids_update_compact``
and ``ids_slice_compact``) are made by ``make`` from the low-power
build's patched RTL and settings, with the outlines, hold cells and
memory gate levels of ``flow/ids_tile_compact.tcl`` and
``flow/ids_update_compact.tcl`` and the channels, keep-out, band units
and spare settings of ``flow/slice/ids_slice_compact.tcl``, four threads
a tool run. The floorplan, tree, repair and spare scripts are A0's with
the new items as settings that the other builds do not set. Run again
from the changed scripts on the low-power build's databases, the
tile's clock tree and global routing stages and the top's floorplan,
first placement, spares and clock tree stages wrote DEFs byte for byte
those of the working tree's low-power layouts, which equal release
1.5's. A partition takes about three minutes to route here and the top
about two, so every trial below was carried to global routing at
least, and the router's messages and congestion reports were read.

2. Hold Buffers by Cause
========================

Before any change, ``make hold-causes-LEVEL`` read the low-power
build's routed levels. A chain is every hold buffer behind one driver,
and it counts under the cause of its load with the least hold slack.
The following table gives the buffers of each cause.

==========================  ===================  ===================  ===================
Cause (buffers, um2)        ``ids_tile_lp``      ``ids_update_lp``    ``ids_slice_lp``
==========================  ===================  ===================  ===================
Memory inputs               634, 53.8            1,410, 117.1
Partition input ports       371, 32.8            2,116, 186.1
Top port registers                                                    975, 91.2
Scan inputs (``SI``)        663                  1,049
Other ends                  26                   69                   103, 8.4
All                         1,694, 140.9         4,644, 393.4         1,078, 99.6
==========================  ===================  ===================  ===================

Scan inputs and other ends together take 54.3 and 90.2 um2 in the
partitions. The memories were read with ``make memory-slacks-LEVEL``.
Every memory is clocked 30 to 80 ps at SS (5 to 38 ps at FF) later than
the mean of the flops that feed it, since its gate and buffer stand one
level below the net that feeds the leaves, and every memory view asks
a flat 50 ps of hold on every input. The worst paths into the tile's
banks are write addresses and data from ``u_jacc``. The update
partition's input ports take the most, 1,389 buffers on the four
``gather_field`` buses and 646 on ``atom_data``, because A0's budgets
give them a minimum input delay of zero. At the top all but 103
buffers are on the port registers of ``atom_data`` and ``pair_data``,
for the same reason. Every buffer is ``BUFx2`` or ``BUFx4`` (RVT), the
kit's delay cells being barred.

3. Tile
=======

The following table gives the tile's trials, each taken to the routed
database with ``make route-ids_tile_compact``. Setup is at SS and hold
at FF on extracted wires.

=====  ==========  =============================  ===============  =========  =====  ===========
Trial  Core width  Hold repair and memory gates   Hold cells,      Cell area  Use    Setup /
       (um)                                       um2              (um2)             hold (ps)
=====  ==========  =============================  ===============  =========  =====  ===========
LP     102.600     buffers, gates 1 level up      1,694, 140.9     3,940.3    53.8%  +45.2/+12.8
1      101.736     delay cells, 1 level           1,230 (routes)   3,888.7    53.7%  +44.7/+11.6
2      101.304     delay cells, 1 level           not counted      3,879.4    53.9%  +45.2/+12.6
3      101.304     delay cells, 2 levels          1,061, 65.4      3,868.7    53.8%  +29.6/+12.9
4      101.304     delay cells, 3 levels, 60 ps   1,080, 74.4      3,876.8    53.9%  +58.9/+13.0
5      101.736     as trial 4                     832, 55.9        3,860.2    53.5%  +60.0/+14.3
=====  ==========  =============================  ===============  =========  =====  ===========

Trial 1 counts the hold cells on global routes, where delay cells
alone took 52 um2 from the tile's hold buffers. With the gates two
levels up (trial 3) the banks still lagged their flops by 43 to 52 ps
at SS and 281 buffers stayed on the memory inputs, so trial 4 took them
three levels up, where the banks lag by 5 to 9 ps and the dipole copy
and tables lead by 34 to 44 ps, all under the 50 ps hold check. Trial 3
also showed the carry chain into ``u_mult.p[40]`` at +39.2 ps, under
the 40 ps that flat timing takes from it, so trials 4 and 5 repair
setup to 60 ps as the narrow derivative's tile does. Memory inputs
then take 19 buffers of 832.

Trial 4 was signed off and failed the sampled DRC: 36 markers of
``V2.M2.EN.1`` at x = 102.33 um, where the last M3 strap of the
partition's grid (offset 1.35 um, every 2.7 um) stood 0.05 um inside the
core's east edge and the rails' M2 ended under its V2 cuts. Trial 5
widens the core one step to 101.736 um, which leaves that strap 0.49 um
inside the edge, as the low-power tile leaves its last one 1.35 um. Its
sign-off is in section 6.

4. Update Partition
===================

The following table gives the update partition's trials. The memory
column and its keep-out between the field memories move west with
half the narrowing.

=====  ==========  ==============================  =====================  ================  =========
Trial  Core width  Hold repair and memory gates    Global routes          Setup at SS on    Use
       (um)                                        (edges over capacity)  global routes
=====  ==========  ==============================  =====================  ================  =========
LP     64.260      buffers, gates 1 level up       10                     +16.3 ps          52.3%
1      62.856      delay cells                     439                    -207.4 ps, stop
1b     62.856      buffers (trial 1's database)    439                    -348.3 ps, stop
2      64.260      delay cells                     few                    +24.5 ps routed   51.1%
3      62.856      delay cells, gates 2 or 3 up    530                    -152.8 ps, stop
4      63.396      delay cells, gates 2 or 3 up    4                      +30.6 ps routed   51.6%
=====  ==========  ==============================  =====================  ================  =========

Trial 1 stopped at global routing. Its worst path ran from an inverter
east of the permanent field memory to a gate west of it, 20 um away, on
a wire of 40 fF that the global router had led around the crowded
crossing between the field memories, where the congestion report put
every overflowing edge (y = 100 to 103 um). Trial 1b repaired the same
placed database with the low-power build's buffers and missed by more,
so the delay cells were not the cause. Trial 2 at the low-power width
routed, but at 51.1% it sits one tenth of a point over the lower end of
its target, and trial 3 with the memories clocked earlier overflowed as
trial 1 did. Trial 4 narrows by 0.864 um and routes with 4 edges over
capacity before repair. The memory gates join two levels up for the
polarizability and permanent field memories, which lagged least, and
three for the others. The nu and summed memories now lead their flops
by 5 and 15 ps, the permanent memory lags by 7 ps, and the
polarizability memory lags by 55 ps, 21 ps more than before, since the
net two levels up lies farther from it. Its 120 hold buffers are the
most of any memory. Trial 4 holds 2,926 hold cells (192.6 um2), 1,254
of them on input ports, and 3,149.6 um2 of cells.

5. Slice
========

5.1 Channels at Placement and Global Routing
--------------------------------------------

The following table gives the top's trials with the partitions of
trial 4 (tile trial 4 until its DRC failure, then trial 5).

=====  ========================================  ========================================================
Trial  Floorplan                                 Result
=====  ========================================  ========================================================
1      channels 6.0 and 4.8 um, 1.08 um           spares stopped: groups moved to other corridors, a site
       keep-outs                                  81 um from any group
2      groups split over neighbouring rows        legalization found no place for two spare flops in the
                                                  east channel's 2.5 um rows, which an M3 strap crosses
3      spares fixed before legalization           44 spare cells under M3 straps against the placement
                                                  check
4      0.54 um keep-out beside the partitions     placed and routed, spares 1.99% of cells
5      spares sized at 2.5%                       routed, spares 2.21%, ring node in the west channel
6      ring node held in the band, channels       routed, channels 38.0 / 28.0%, a peak of about 90% where
       capped at 50% in the first placement       the west channel meets the cross channel
7      ring node held in the band                 routed, channels 43.3 / 20.7%
8      trial 7 with the tile of trial 5           routed, channels 48.3 / 22.2%; sign-off DRC failed
9      M3 straps a quarter pitch east             routed, channels 48.0 / 24.2%
=====  ========================================  ========================================================

Trial 8's sign-off run passed every check but DRC, which found 384
markers of ``V2.M2.EN.1`` in its sampled windows, along x = 110.43 um
and x = 180.63 um. With the 0.54 um keep-out the rows of the channels
end at x = 110.43 and 180.738 um, and the top's M3 straps, at A0's
offset of 1.35 um and every 2.7 um, stood at 110.43 and 180.63 um, so
their V2 cuts onto the rails' M2 had no enclosure beyond the rails'
ends. Trial 9 moves the top's straps a quarter pitch (offset 2.7 um),
to 109.08 and 179.28 um, and no strap of the compact top now lies
within 0.2 um of a row's end, as no strap of A0's or the low-power
top does (read from the floorplan DEFs). The partitions' grids were
not changed.

The channel cap of trial 6 pushed cells into the cross channel and
crowded its junction with the west channel, so trial 7 keeps the ring
node's region alone. The region holds the ring node in the band during
the first placement and is then removed, since the legalizer keeps
every other cell out of a region, the band's spare groups too. The
ring node keeps 144 of its 160 cells in the band to the end.

5.2 Result
----------

The following table gives what sits in each upright channel of the
routed low-power top and of the routed compact top (``make
channel-contents-ids_slice_lp``, ``make channel-contents-ids_slice_compact``),
in um2. The compact rows are those inside 0.54 um keep-outs.

===========================  =====================  =====================  =====================  =====================
Contents                     West, low-power        West, compact          East, low-power        East, compact
===========================  =====================  =====================  =====================  =====================
Channel, rows                11.976 um, 2,128 um2   5.976 um, 1,059 um2    11.964 um, 2,117 um2   4.764 um, 789 um2
Taps                         46.2                   45.6                   46.2                   45.6
Spare groups                 8.7                    9.3                    8.7                    9.6
Cells tied to a partition    79.8                   81.9                   30.8                   10.6
Ring node, west-pin logic    86.5                   4.1                    0.8                    18.3
Clock tree                   7.0                    4.8                    3.4                    2.8
Hold buffers                 4.1                    6.6                    2.5                    0.5
Other logic                  287.4                  328.6                  202.2                  92.8
Cells in all, fill           519.7, 24.4%           480.9, 45.4%           294.6, 13.9%           180.1, 22.8%
Along-wires, M3/M5/M7        19 / 45 / 40           8 / 25 / 20            12 / 16 / 13           2 / 15 / 12
M3/M5/M7 tracks, free        332 / 249 / 187        166 / 124 / 93         332 / 249 / 186        132 / 99 / 74
===========================  =====================  =====================  =====================  =====================

The along-wires are counted at the busiest 2 um cut, and the tracks
are the layer's pitch across the channel with the straps' tracks left
in. The west channel holds 39 um2 less than the low-power build's, the
ring node having gone to the band, and its rows are 45.4% full against
the plan's 55%, with 20 of 73 free M7 tracks taken at its busiest cut.
Its fill is not even along it: the 20 um stretches beside the upper
half of ``u_update`` hold 55 to 75% of their rows, and the lower half
under 20%, since the broadcast and register-bus repeaters and the
logic of the crossings gather where the update partition's pins are.
The global routes' tightest gcell is there, at (108.3, 172.1) um,
111% of what detailed routing can fill, and detailed routing left no
marker. The cross channel west of the update partition takes 39% of
its rows, against 2% in the low-power build, and the band 34.1%. The
routed picture is ``ids_slice_compact_routed.png`` and the placed one
``ids_slice_compact_placed.png``; ``ids_tile_compact_placed.png`` and
``ids_update_compact_placed.png`` show the partitions.

The following table gives the top's figures at each stage (``make
route-ids_slice_compact``).

=================  ============  =============  ============
Figure             Placed        Global routes  Routed
=================  ============  =============  ============
Setup at SS        +78.3 ps      +93.5 ps       +100.5 ps
Hold at FF                       +11.0 ps       +11.9 ps
Overflow                         0 edges        0 markers
=================  ============  =============  ============

The figures are those of trial 9. Its hold buffers number 749
(51.8 um2), 672 of them on port registers, against 1,078 (99.6 um2);
trial 8 had 494.

6. Sign-off
===========

The three levels were signed off in the working tree on the layouts of
tile trial 5, update trial 4 and top trial 9 (``make
signoff-ids_tile_compact``, ``-ids_update_compact``,
``-ids_slice_compact``), each a SIGNOFF PASS with 28, 28 and 29 checks
passed, ``bench_cycles`` at exactly 13,370 and a pair interval of 4.
The following table compares each level with the low-power build's
sign-off runs. Cells and buffers come from the routed layouts' reports
(``buffers`` counts the kit's BUF cells, not the delay cells), hold
cells from ``make hold-causes-LEVEL``, the clock tree from ``make
breakdown-LEVEL``, and spares and SLVT from ``make check-final-LEVEL``
and ``make check-slice-compact``.

===========================  ===================  ===================  ===================
Figure, low-power / compact  Tile                 Update partition     Top
===========================  ===================  ===================  ===================
Die (um)                     104.76 x 104.76 /    66.42 x 216.54 /     302.076 x 233.82 /
                             103.896 x 104.76     65.556 x 216.54      286.308 x 233.82
Die area (um2)               10,975 / 10,884      14,383 / 14,196      70,631 / 66,944
Cell area (um2)              3,940 / 3,860        3,345 / 3,150        2,089 / 2,086
Utilization                  53.8% / 53.5%        52.3% / 51.6%
Cells                        25,706 / 24,969      24,516 / 22,930      13,673 / 13,540
Buffers                      2,601 / 852          6,504 / 1,589        5,473 / 5,320
Hold cells                   1,694 / 832          4,644 / 2,926        1,078 / 749
Clock-tree cells             100 / 102            194 / 243            143 / 150
SLVT share                   6.8% / 7.9%          9.1% / 10.7%         3.3% / 4.9%
Spares                       2.64% / 2.73%        2.17% / 2.31%        2.08% / 2.21%
Farthest point to a spare    (compact) 9.2 um     (compact) 10.1 um    (compact) 12.4 um
Static drop, VDD / VSS       0.41/0.42% /         0.37/0.19% /         0.73/0.71% /
                             0.50/0.23%           0.33/0.35%           0.78/0.71%
Setup / hold (ps)            +45.9/+12.6 /        +26.6/+17.2 /        +43.5/+8.0 /
                             +58.2/+14.1          +28.8/+17.6          +104.7/+11.3
Power (mW)                   18.755 / 18.712      12.659 / 12.708      93.017 / 93.038
===========================  ===================  ===================  ===================

The slice's die is 66,944.5 um2 against the goal of 67,100 um2 and
5.2% under the low-power build's, with an aspect of 1.224. The update
partition's clock tree has 49 cells more than the low-power build's,
since its memory gates now hang from higher nets, which the tree
builder balances with more buffers.

The release runs of the three levels, each with its own output folder
(``signoff run -j 4 signoff/LEVEL.toml --release --out
build/release/LEVEL``), passed on the same layouts: the tile with 29
checks, the update partition with 29 and the slice with 30, on a
machine shared with other runs. Their reports are
``signoff_ids_tile_compact.txt``, ``signoff_ids_update_compact.txt`` and
``signoff_ids_slice_compact.txt``. The first sign-off runs of tile
trial 4 and top trial 8 failed DRC (sections 3 and 5.1) and are not
kept.

6.1 Power by Group
------------------

The following table gives each level's power by group from the
breakdown of its sign-off power run, in mW, the low-power build's
first.

===================  ===================  ===================  ===================
Group                Tile                 Update partition     Top's own cells
===================  ===================  ===================  ===================
Memories' views      11.859 / 11.860      9.169 / 9.169
Clock tree           1.129 / 1.119        1.158 / 1.220        1.480 / 1.515
Hold cells           0.066 / 0.017        0.018 / 0.007        0.040 / 0.008
Whole level          18.755 / 18.712      12.659 / 12.708      5.338 / 5.481
===================  ===================  ===================  ===================

The slice draws 93.038 mW against the goal of 94.0 mW, 0.021 mW over the
low-power build: four tiles at -0.043 mW each, the update partition at
+0.049 mW, mostly in its larger clock tree, and the top's own cells at
+0.143 mW, in its clock tree and in repair buffers on the crossings.
The hold cells draw little in any case, so their fewer number saves
area, not power.

7. Flat Timing
==============

Flat timing ran on the routed levels of trial 9 and tile trial 5
(``make flat-timing-compact FLAT_SOURCE=flow``) and passed at SS and
FF in both modes: setup +31.3 ps and hold +26.2 ps at SS, hold
+11.9 ps at FF. The worst setup path is the carry chain into
``u_tile3``'s ``u_engine.u_dot.g_unit[0].u_mult.p[40]``, which the
tile's own repair left at about +60 ps. ``make crossing-times-compact``
gives each crossing's outside time, from which the Lacerta-IDS
Partition Port Budgets, section 7, holds A0's budgets.

8. Open Items
=============

The figures of this record come from runs in the working tree at the
commits that added them. The clean-checkout run of ``make signoff`` for
release 1.6, with all eighteen runs, has not been made.

* The register bus to ``u_tile3`` leaves 1.9 ps of its port budget
  (Lacerta-IDS Partition Port Budgets, section 7), the thinnest margin
  of the build, and flat hold at FF is +11.9 ps.
* The polarizability memory's gate joins two levels up and came out
  21 ps later than in the low-power build; a third level was not
  tried, and its 120 hold buffers stay.
* The update partition is 0.864 um narrower, not the plan's 1.5 um.
  Narrower by 1.404 um it overflowed its global routes twice (section 4),
  and the arrangement of its field memories' crossing was not changed to
  allow more.
* The west channel's rows are 45.4% full overall but 55 to 75% beside
  the upper half of the update partition.
* The channel contents and hold causes come from scripts of the
  project, which classify cells by their connections; the kinds
  overlap at their edges (a repair buffer on a partition's net counts
  as tied to that partition).
* Power rests on the memories' views, as the low-power build's does, so
  93.04 mW is an estimate.
