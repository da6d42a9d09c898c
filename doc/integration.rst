.. --------------------------------------------------------------------
.. integration.rst
.. Notes for placing the slice in the chip
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Integration Notes
=====================================

1. Placement in the Chip
========================

The slice is a hard block, placed 64 times in the chip. The
neighbor-list and electrostatics block abuts its north edge, and all
wide interfaces sit on that edge in the order of section 2. The slices
of one ring are chained through their west-edge ring pins. A ring frame
addresses a slice by its hop count from the host, so no strap pins are
needed. The pin order of sections 2 and 3 holds for the slice placed
unmirrored (R0).

The following table gives the outline as built, from the routed layout
of ``make route-ids_slice`` (its DEF and floorplan record). The sign-off
run ``make signoff-ids_slice`` reports the same die area.

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Die                          302.076 x 233.820 um (70,631 um2), aspect 1.29
Core                         299.916 x 231.660 um, 1.08 um inside the die
Signal pins                  383 on the north edge (M5), 63 on the west edge (M4)
Supply pins                  M7 straps, 0.544 um wide, one every 5.4 um for
                             each net, 55 for VDD and 56 for VSS, from
                             y = 1.07 to 232.75 um
Layers used                  M1 to M7, all closed in the abstract over the
                             whole die
Chip routing over the slice  above M7 only
===========================  ==================================================

The derivation of the outline from the partitions, the channels and the
band is in the Lacerta-IDS Slice Specification, section 8.

2. North Pin Order
==================

The north edge carries the pair, atom and dipole interfaces, west to east,
each bus with ascending bit numbers from west to east. The neighbor-list
block places its pins in the same order. The following table gives the
groups, the span that the floorplan and the slice check
(``make check-slice``) hold each to, and the pins as placed in the routed
layout of ``make route-ids_slice``. Positions are pin centres from the
die's west edge.

=====  ==================================================  ==========  ===================  ==============
Order  Pins                                                Span (um)   As built (um)        Pitch (um)
=====  ==================================================  ==========  ===================  ==============
1      ``pair_phase``, ``pair_valid``, ``pair_ready``      8 to 10     8.028 to 9.468       0.720
2      ``pair_data[0]`` to ``pair_data[151]``              10 to 110   10.044 to 109.980    0.624 to 0.672
3      ``atom_valid``, ``atom_ready``                      116 to 118  116.028 to 117.468   1.440
4      ``atom_data[0]`` to ``atom_data[151]``              118 to 172  118.044 to 171.996   0.336 to 0.384
5      ``dipole_valid``, ``dipole_ready``                  178 to 180  178.044 to 179.484   1.440
6      ``dipole_data[0]`` to ``dipole_data[71]``           180 to 230  180.012 to 229.980   0.672 to 0.720
=====  ==================================================  ==========  ===================  ==============

Every north pin is an M5 shape 0.024 um wide and 0.084 um deep on the
M5 track grid (48 nm pitch from 12 nm). The pair group stands over
the distributor in the west part of the band, the atom
group over the update partition, and the dipole group over the east
part of the update partition, the east channel and the inner part of
``u_tile1``. The 72 um of the edge east of
the dipole group carry no pins. Directions are given in the Lacerta-IDS
Slice Interface, section 1.1.

3. West Pins
============

The west edge carries the clock, reset, ring and scan pins, north to
south, in the strip of the band above ``u_tile0``. Each bus runs with
its highest bit northmost. The following table gives the order and the
pins' heights above the die's south edge in the routed layout of
``make route-ids_slice``.

=====  ==============================================  =====  ===================
Order  Pins                                            Dir    As built, y (um)
=====  ==============================================  =====  ===================
1      ``clk``                                         in     232.236
2      ``rst_n``                                       in     232.092
3      ``ring_clk``                                    in     231.996
4      ``ring_rst_n``                                  in     231.852
5      ``ring_in_valid``                               in     231.708
6      ``ring_in_data[15]`` to ``ring_in_data[0]``     in     231.564 to 229.644
7      ``ring_out_valid``                              out    229.500
8      ``ring_out_data[15]`` to ``ring_out_data[0]``   out    229.356 to 227.388
9      ``scan_en``                                     in     227.292
10     ``scan_in[11]`` to ``scan_in[0]``               in     227.148 to 225.708
11     ``scan_out[11]`` to ``scan_out[0]``             out    225.564 to 224.172
=====  ==============================================  =====  ===================

Every west pin is an M4 shape 0.084 um deep and 0.024 um wide on the M4
track grid, 0.096 to 0.144 um apart. Scan chains 0 and 1 run through
``u_tile0``, 2 and 3 through ``u_tile1``, 4 and 5 through ``u_tile2``,
6 and 7 through ``u_tile3``, and 8 and 9 through ``u_update``. Chain 10
holds the top's own flops on ``clk`` and chain 11 those on ``ring_clk``.

4. Neighbor-List Block
======================

The neighbor-list block must follow the pair list protocol of the
Lacerta-IDS Slice Interface, section 1.3. It sends exactly one pair list
for each rising edge of ``pair_phase``, offers no beat while
``pair_phase`` is low, and drops the rest of a list if ``pair_phase``
falls before the list's end mark. A list must end with an end-of-list
slot, and the host must program the pair count before each solve.

5. Clocks, Modes and Resets
===========================

``clk`` and ``ring_clk`` are independent and asynchronous to each other.
In the functional mode (``func``) ``scan_en`` is low and ``clk`` runs at
1.0 GHz. In the scan shift mode (``shift``) ``scan_en`` is high and both
clocks run at 100 MHz. The following table gives the clocks as the
slice's constraints define them, and the mean clock arrival at the top's
port registers and its skew from ``make signoff-ids_slice``.

============  ===========  ===========  ==================  =======================  ===========
Clock         ``func``     ``shift``    Uncertainty,        Port registers,          Skew, SS
                                        setup / hold        SS / TT / FF
============  ===========  ===========  ==================  =======================  ===========
``clk``       1.0 ns       10 ns        30 ps (300 ps in    447 / 333 / 269 ps       5.3 ps
                                        shift) / 10 ps
``ring_clk``  10 ns        10 ns        300 ps / 10 ps      154 / 113 / 90 ps        6.9 ps
============  ===========  ===========  ==================  =======================  ===========

The slice's timing views carry the insertion delay as clock tree arcs.
The port budgets of section 6 count from the mean arrival at the port
registers, so the chip's registers that face the slice must be clocked
at that arrival, or the difference must come out of the budget. Port
register skew is held to 50 ps on ``clk`` in ``func``.

``rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at any
time, asynchronously, and must be held for at least two cycles of its
own clock. Each is released through a two-flop synchronizer and two
further flops inside the top, and its pin is timed by a maximum delay of
500 ps to that synchronizer, without a hold check. A core reset
abandons the current solve, and the host reloads the working set
afterwards. A ring reset leaves the solve running. The Lacerta-IDS
Slice Interface, section 1.5, states what each reset alone does.

6. Port Budgets
===============

All ports except the clocks, resets, ring and scan ports are registered
at the boundary. A port's budget is the time spent outside the slice,
written as its input or output delay and counted from the mean clock
arrival at the port registers. The minimum delay is zero on every port.
Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs with
a 4 fF load. The following table gives the budgets of
``constraints/ids_slice_func.sdc`` and ``constraints/ids_slice_shift.sdc``,
which the port limits of the sign-off configuration repeat, and the time
left inside the slice after the setup uncertainty.

=====================  ============  ===============  =================  ================================================
Interface              Clock         Budget (ps)      Inside, ``func``   Ports
                                                      (ps)
=====================  ============  ===============  =================  ================================================
Pairs                  ``clk``       400              570                ``pair_valid``, ``pair_data``, ``pair_ready``,
                                                                         ``pair_phase``
Atom load              ``clk``       450              520                ``atom_valid``, ``atom_data``, ``atom_ready``
Dipoles                ``clk``       500              470                ``dipole_valid``, ``dipole_data``,
                                                                         ``dipole_ready``
Ring                   ``ring_clk``  4,000            5,700              ``ring_in_valid``, ``ring_in_data``,
                                                                         ``ring_out_valid``, ``ring_out_data``
Scan chains 0 to 10    ``clk``       400 (``func``),  570                ``scan_in[10:0]``, ``scan_out[10:0]``
                                     4,000 (shift)
Scan chain 11          ``ring_clk``  4,000            5,700              ``scan_in[11]``, ``scan_out[11]``
=====================  ============  ===============  =================  ================================================

In the shift mode the functional ports keep these budgets in
picoseconds, so every endpoint stays timed while the chains shift.
``make signoff-ids_slice`` meets every budget in both modes at SS, TT
and FF. Its worst setup slack is +65.4 ps at SS (``dipole_ready``) and
its worst hold slack +11.8 ps at FF, on a scan path in the pair
distributor.

7. Power and Static IR Drop
===========================

The slice is fed from the chip's grid through its M7 straps. The
requirement's 3% of static drop on each rail is shared out between the
levels, since their drops add. The top takes 1.5% from its M7 pins to
its own cells and to the partitions' M5 supply pins, and each partition
takes 1.5% below its M5 pins. The following table gives the drops from
each level's sign-off run.

==================================  ========  ========  ========  ===========================
Level                               Budget    VDD       VSS       Run
==================================  ========  ========  ========  ===========================
Top                                 1.5%      1.39%     1.46%     ``make signoff-ids_slice``
Tile                                1.5%      0.76%     0.41%     ``make signoff-ids_tile``
Update partition                    1.5%      0.48%     0.30%     ``make signoff-ids_update``
Top and tile added                  3%        2.15%     1.87%
==================================  ========  ========  ========  ===========================

The last row adds the two levels' worst figures, whose points need not
lie one above the other. The top's run holds each M7 strap at the
supply over its whole length, and each partition's run its M5 pins. The
drop in the chip's grid, and along the M7 straps between the chip's
feed points, is therefore not counted in these figures and must be held
within the chip's own share.

The slice draws 182.7 mW at TT on the throughput workload
(``make signoff-ids_slice``), each tile counted at the 38.5 mW of its
own run and the update partition at 23.3 mW. This figure and the drops
are estimates, because memory power comes from the memories' typical
views and the figure for each macro in the Lacerta-IDS Slice
Specification, section 6.3, and because the activity comes from a
simulation without cell delays, which leaves glitch power out.

8. Timing Views
===============

Each level's timing views are Liberty models written from its routed
database with extracted wires, one for each corner: slow (SS, 0.63 V,
100 C), typical and fast (FF). They leave out the following:

* Memory timing. The kit's memories have a typical view only, which is
  used at every corner with a 10% early and late derate, so every figure
  of a path through a memory is an estimate. The memories' simulation
  models are functional and carry no timing.
* The shift mode. The views are written with the functional
  constraints, and shift-mode timing stands only in the sign-off runs.
* Input drivers. The views' constraints leave out the driving cell, so
  that it is not counted into every arc, and the chip times the inputs
  with its own drivers.
* The partitions' insides. The slice's views, like its own sign-off
  run, see each partition through that partition's views. Flat timing
  of the whole slice across the hierarchy (``make flat-timing``) meets
  setup with +24.6 ps at SS and hold with +11.8 ps at FF. A flat session
  reads the tiles' multiplier carry chains 22 to 40 ps slower than the
  tile's own sign-off, because the flat session counts inputs of one
  gate that carry one signal (the majority gates of the chains) as
  switching together, and the partition's sign-off does not. The tile's
  repair keeps 45 ps of setup margin on these chains for that reason,
  and chip-level flat timing will show the same difference.
* Extraction by corner. One set of extraction rules serves the slow and
  the fast corner.

9. Hand-off Views
=================

``make handoff`` copies the views of each level into
``build/handoff/LEVEL`` (``ids_tile``, ``ids_update`` and ``ids_slice``)
once the level's timing views, GDS and final report are built.
``make signoff`` runs it after the three sign-off runs. The following
table lists the files of the slice, and each partition's folder holds
the same set under its own name.

===========================================================================  ===============================================
File                                                                         Contents
===========================================================================  ===============================================
``final.gds``                                                                layout, with the partitions' own streams merged
                                                                             in and the memories as empty cells, since the
                                                                             kit draws none
``final.v``                                                                  netlist of the top, with the partitions as
                                                                             instances of ``ids_tile`` and ``ids_update``
``final.def``                                                                routed top, with the partitions as blocks
``final.spef``                                                               extracted wires of the top
``ids_slice.lef``                                                            abstract, with pins as in sections 2 and 3
``ids_slice_slow.lib``, ``ids_slice_typical.lib``, ``ids_slice_fast.lib``    timing views of section 8
``ids_slice_func.sdc``, ``ids_slice_shift.sdc``                              constraints of each mode
===========================================================================  ===============================================

The netlists and parasitics inside the partitions come from the
partitions' own folders. The DRC deck runs on a sample of windows (149
of 744 at the top, and two further draws recorded in
``runs/drc_draws.rst``).

10. Metal-Only Revision B1
==========================

B1 is the metal-only respin of A0, which the Lacerta-IDS Slice
Specification describes in section 9. It is held for the force-field
team's numerical approval, and A0 stays the revision to build. B1
changes no port, pin, outline, clock, reset or timing budget of the
slice, and no cell of the top. The following table lists what it
changes at the slice's registers and dipole records.

=====================================  ==============================================================
Item                                   Change in B1
=====================================  ==============================================================
Dipole records                         new dipole components round ties to even (specification,
                                       section 9.1); an exact half with an even kept part rounds
                                       down in magnitude where A0 rounds it away from zero
TILE_STAT0 to TILE_STAT3, bit 15       each tile's sticky overflow flag, 0 in A0 (Lacerta-IDS
                                       Slice Interface, section 3)
Tile output ``seq_overflow``           driven by the flag, tied low in A0
=====================================  ==============================================================

The chip uses the flag by reading TILE_STATn after a solve and clearing
it with a core reset. A ring write does not clear it, and a ring reset
alone leaves it set. A set flag means that at least one j-side field sum
of that tile was clamped since the last core reset, so the solve's
fields and dipoles are those of the clamped sums. The flag reaches the
register three core cycles after the clamp.

The following table lists the spare cells that each change takes, from
the change's record (``build/LEVEL_b1/b1_change.txt``) and
``make b1-spares``. Every spare sits in one of the groups that the A0
flow placed at a 2% share of cell area, within 15 um of every placeable
point, and every spare flop was already on an ungated leaf of the clock
tree and in a scan chain.

==============  ==========================================================  ================
Level           Cells                                                       Count (limit 30)
==============  ==========================================================  ================
``ids_tile``    5 SDFHx1 (``jside_write``, ``jside_saturated[2:0]`` and     18
                ``seq_overflow``), 3 AO22, 1 AOI22, 2 NOR2, 1 NAND2, 6 INV
``ids_update``  none: each component's freed sign register takes the        0
                kept part's LSB by rewiring alone
``ids_slice``   none                                                        0
==============  ==========================================================  ================

B1 keeps every A0 wire of the nets that it touches, 36 in each tile and
12 in the update partition. A pin that leaves a net is cut at its V1
via, the piece of wire that then serves no pin is trimmed, and a pin
that joins a net is reached by a new branch on M2 and M3 from the
nearest A0 wire of that net. Every other net keeps its A0 wires, so
B1's parasitics differ from A0's on the touched nets alone. The
following table lists the masks that B1 changes (``make b1-xor``, which
compares every mask above M1 and fails on any difference through M1 or
on a mask outside the level's list in ``flow/b1_masks.mk``), from the
closing runs of release 1.1 and release 1.2.

==================  ================================  ================================  ====================================
Level               Masks changed, release 1.1        Masks changed, release 1.2        Masks as in A0, release 1.2
==================  ================================  ================================  ====================================
``ids_tile``        V1, M2, V2, M3, V3, M4, V4, M5    V1, M2, V2, M3                    the base layers through M1, V3 to V9
``ids_update``      V1, M2, V2, M3, V3, M4, V4, M5    V1, M2, V2, M3                    the base layers through M1, V3 to V9
``ids_slice`` own   none                              none                              all
Chip (the slice)    V1, M2, V2, M3, V3, M4, V4, M5    V1, M2, V2, M3                    the base layers through M1, V3 to V9
==================  ================================  ================================  ====================================

A metal-only stepping of the chip from A0 to B1 therefore needs four
new masks, V1, M2, V2 and M3, and keeps the base layers, M1 and every
mask from V3 up.

``make handoff-b1`` writes the B1 views to ``build/handoff/b1/LEVEL``,
the same files as section 9 lists for A0, with each partition's change
record, and the patches and change scripts to ``build/handoff/b1/eco``.
The B1 top's database, DEF, netlist and SPEF are those of A0; its stream
and timing views take the B1 partitions. The A0 and B1 streams are equal
through M1 at every level (``make b1-xor``), and ``runs/b1_change.rst``
records the change's timing, drop and sign-off figures.

11. The 1.1 GHz Grade
=====================

The 1.1 GHz grade, which the Lacerta-IDS Slice Specification describes
in section 10, is a drop-in for A0 in the same place in the chip. It
has A0's outline, pins and pin order (sections 1 to 3), A0's function,
registers and resets, and A0's ring and scan chains. At its boundary
only the core clock and the budgets that follow from it change. Inside,
the tiles are 2.592 um wider and the side channels narrower
(specification, section 10.6). A0 and B1 stay as
released, and the chip takes the views of one of them or of the grade.

11.1 Views
----------

``make handoff-1100`` copies the grade's views into
``build/handoff/1100/LEVEL`` (``ids_tile_1100``, ``ids_update_1100``
and ``ids_slice_1100``) once each level's timing views, GDS and final
report are built, as ``make handoff`` does for A0. The following table
lists what each folder holds.

=====================  ====================================================================
Item                   Contents
=====================  ====================================================================
GDS                    layout, at the top with the grade's partitions merged in
Netlist                routed netlist of the level
DEF                    routed level, with the partitions as blocks at the top
SPEF                   extracted wires of the level
Abstract LEF           abstract of the level, with the slice's pins as in sections 1 to 3
Liberty                timing views of the slow, typical and fast corners
SDC                    ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``
=====================  ====================================================================

The cells in these views keep A0's names (``ids_slice``, ``ids_tile``
and ``ids_update``), so the chip's netlist needs no change. The timing
views are written as section 8 describes for A0, one corner a session,
from the grade's functional constraints without their
``set_driving_cell``, and they leave out the same items.

11.2 Clock and Port Budgets
---------------------------

In ``func``, ``clk`` runs at 909 ps (1.1 GHz) with a setup uncertainty
of 27.3 ps and a hold uncertainty of 10 ps. ``ring_clk`` stays at
10 ns and asynchronous to ``clk``, and in ``shift`` both clocks run at
10 ns, as in A0. The crossings between the two clocks are bounded by
909 ps. The budgets count from the mean clock arrival at the port
registers, which the timing views carry as clock tree arcs, as
section 5 describes.

The top's budgets stay A0's in picoseconds, because the neighbor-list
block's launch and capture delays do not scale with this slice's
clock. Only the scan ports on ``clk`` take 40% of the period. The
following table gives the budgets of
``constraints/ids_slice_1100_func.sdc`` and
``constraints/ids_slice_1100_shift.sdc``, and the time left inside the
slice in ``func`` after the setup uncertainty. The ports of each
interface are those of section 6.

=====================  ============  ===============  =================
Interface              Clock         Budget (ps)      Inside, ``func``
                                                      (ps)
=====================  ============  ===============  =================
Pairs                  ``clk``       400              481.7
Atom load              ``clk``       450              431.7
Dipoles                ``clk``       500              381.7
Ring                   ``ring_clk``  4,000            5,700
Scan chains 0 to 10    ``clk``       364 (``func``),  517.7
                                     4,000 (shift)
Scan chain 11          ``ring_clk``  4,000            5,700
=====================  ============  ===============  =================

In the shift mode the functional ports keep these budgets in
picoseconds.

11.3 Power and Static IR Drop
-----------------------------

The grade shares the 3% of static drop on each rail as 1.8% at the top
and 1.2% in each partition, in place of the 1.5% at each level of
section 7, because the top alone would pass 1.5% at the grade's power.
Each level's drop is measured as section 7 describes, so the drop in
the chip's grid is not counted and must be held within the chip's own
share. The following table gives the drops from the grade's sign-off
runs.

==================  ========  ========================  ========================  ================================
Level               Budget    VDD                       VSS                       Run
==================  ========  ========================  ========================  ================================
Top                 1.8%      1.52%                     1.52%                     ``make signoff-ids_slice_1100``
Tile                1.2%      0.88%                     0.49%                     ``make signoff-ids_tile_1100``
Update partition    1.2%      0.48%                     0.30%                     ``make signoff-ids_update_1100``
==================  ========  ========================  ========================  ================================

The slice draws 199.8 mW at TT (A0: 182.7 mW) on the throughput
workload (``make signoff-ids_slice_1100``), with the clock at 909 ps
and memory power at 1.1 times A0's figures (specification,
section 10.5). This figure and the drops are estimates, for the
reasons that section 7 gives.

12. The Low-Power Build
=======================

The low-power build, which the Lacerta-IDS Slice Specification
describes in section 11, is a drop-in for A0 in the same place in the
chip. It has A0's outline, pins and pin order (sections 1 to 3), A0's
function at every port in every cycle, A0's clocks, constraints and
port budgets (sections 5 and 6), and A0's ring and scan chains. Inside,
every memory is clocked only in cycles with an access, through a clock
gate in its wrapper. A0 and B1 stay as released, and the chip takes the
views of one of A0, B1, the grade or the build.

12.1 Views
----------

``make handoff-lp`` copies the build's views into
``build/handoff/lp/LEVEL`` (``ids_tile_lp``, ``ids_update_lp`` and
``ids_slice_lp``), with the same items as section 9 and the grade's
section 11.1. The SDC files are A0's, which the build reads unchanged,
and the cells keep A0's names. The timing views are written as
section 8 describes, one corner a session, from the functional
constraints without their ``set_driving_cell``.

12.2 Outline
------------

No outline changes. The build's cells did not fall, so both partitions
keep A0's cores and dies, the tiles and the update partition stand at
A0's places, and the channels stay 11.964 to 11.976 um.

12.3 Power and Static IR Drop
-----------------------------

The build keeps A0's shares of static drop, 1.5% at the top and in
each partition. The following table gives each level's power on the
throughput workload at TT and its drops, from the build's sign-off
runs, against A0's.

==================  ========  ============  ============  =============  ================================
Level               Budget    VDD           VSS           Power (A0)     Run
==================  ========  ============  ============  =============  ================================
Top                 1.5%      0.73%         0.71%         93.1 mW        ``make signoff-ids_slice_lp``
                                                          (182.7 mW)
Tile                1.5%      0.41%         0.42%         18.8 mW        ``make signoff-ids_tile_lp``
                                                          (38.5 mW)
Update partition    1.5%      0.37%         0.19%         12.7 mW        ``make signoff-ids_update_lp``
                                                          (23.3 mW)
==================  ========  ============  ============  =============  ================================

The top's power is that of the whole slice. The figures rest on the
memories' abstract views, whose clock energy ignores the chip enable,
and are estimates for the reasons that section 7 gives. A memory of
the build draws clock power only in the cycles in which it is
accessed, so the slice's current follows the workload more closely than
A0's, which clocks every memory in every cycle.

13. The Narrow Derivative
=========================

The narrow derivative, which the Lacerta-IDS Slice Specification
describes in section 12, is the low-power build in a slice whose north
edge is at most 240 um, for a chip that places its slices at a 240 um
pitch under a neighbor-list block drawn to that pitch. It has the
low-power build's function at every port in every cycle, A0's clocks,
constraints and port budgets (sections 5 and 6), A0's ring and scan
chains, and A0's 446 pins in A0's order. It is not a drop-in for A0.
The die is narrower and taller, so the west pins move, while the north
pins keep A0's positions from the west edge (section 13.2). A0, B1, the
grade and the low-power build stay as released.

13.1 Outline
------------

Both partitions are reshaped tall at about the low-power build's
utilization and keep A0's topology. The update partition stands in the
centre column, two tiles are stacked on each side across channels, the
east tiles are mirrored so that one abstract serves all four, and the
band above the update partition holds the port registers, the
distributor and the sequencer. The following table gives the outline
as built, from the floorplan record (``floorplan.rpt``) and the routed
DEF of ``make route-ids_slice_narrow``.

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Die                          239.328 x 300.240 um (71,856 um2), aspect 1.25,
                             height over width
Core                         237.168 x 298.080 um, 1.08 um inside the die
West channel                 11.976 um, from ``u_tile0`` and ``u_tile2`` to
                             ``u_update``
East channel                 11.982 um, from ``u_update`` to ``u_tile1`` and
                             ``u_tile3``
Channel between tiles        11.976 um on each side, from y = 138.264 to
                             150.240 um
Band                         15.096 um, from the top edge of ``u_update``
                             (y = 284.064 um) to that of the core
                             (299.160 um), and 11.760 um over the tile
                             columns, which end at y = 287.400 um
Signal pins                  383 on the north edge (M5), 63 on the west edge (M4)
Supply pins                  M7 straps, 0.544 um wide, one every 5.4 um for
                             each net, 43 for VDD (x = 6.48 to 233.28 um) and
                             44 for VSS (x = 3.78 to 235.98 um), from
                             y = 1.071 to 299.169 um
Layers used                  M1 to M7 at the top, M1 to M5 in the partitions
===========================  ==================================================

The following table gives the partitions' places in the slice, as the
lower-left and upper-right corners of each partition's outline. The DEF
writes the mirrored orientation MY as FN.

============  ==============  ===================  ===================  ===========
Instance      Cell            Lower left (um)      Upper right (um)     Orientation
============  ==============  ===================  ===================  ===========
``u_tile0``   ``ids_tile``    (1.104, 150.240)     (81.672, 287.400)    R0
``u_tile1``   ``ids_tile``    (157.632, 150.240)   (238.200, 287.400)   MY
``u_tile2``   ``ids_tile``    (1.104, 1.104)       (81.672, 138.264)    R0
``u_tile3``   ``ids_tile``    (157.632, 1.104)     (238.200, 138.264)   MY
``u_update``  ``ids_update``  (93.648, 1.104)      (145.650, 284.064)   R0
============  ==============  ===================  ===================  ===========

The margins are 1.104 um on the west and south, 1.128 um on the east
and 1.08 um on the north. The Lacerta-IDS Slice Specification,
section 12.2, derives this outline from the partitions, the channels
and the band. ``make check-slice-narrow`` holds the north edge to
240 um, the aspect to 1.0 to 1.4 and every channel to 12 um.

13.2 North Pins
---------------

The north edge carries the pair, atom and dipole interfaces in the
neighbor-list block's order of section 2, west to east, each bus with
ascending bit numbers from west to east. The following table gives the
groups as placed in the routed DEF of ``make route-ids_slice_narrow``.
Positions are pin centres from the die's west edge.

=====  ==============================================  ===================  ===========  =====  =====  ==========
Order  Pins                                            As built (um)        Pitch (um)   Layer  Count  A0
=====  ==============================================  ===================  ===========  =====  =====  ==========
1      ``pair_phase``, ``pair_valid``, ``pair_ready``  8.028 to 9.468       0.720        M5     3      equal
2      ``pair_data[0]`` to ``pair_data[151]``          10.044 to 109.980    0.624 to     M5     152    equal
                                                                            0.672
3      ``atom_valid``, ``atom_ready``                  116.028 to 117.468   1.440        M5     2      equal
4      ``atom_data[0]`` to ``atom_data[151]``          118.044 to 171.996   0.336 to     M5     152    equal
                                                                            0.384
5      ``dipole_valid``, ``dipole_ready``              178.044 to 179.484   1.440        M5     2      equal
6      ``dipole_data[0]`` to ``dipole_data[71]``       180.012 to 229.980   0.672 to     M5     72     equal
                                                                            0.720
=====  ==============================================  ===================  ===========  =====  =====  ==========

Every north pin stands at exactly its x position in A0's routed DEF
(``make route-ids_slice``), with A0's shape, an M5 rectangle 0.024 um
wide and 0.084 um deep on the M5 track grid. Only the edge moves, to
y = 300.240 um. A neighbor-list block drawn for A0's north pins
therefore meets the derivative's without change, and the 9.3 um of the
edge east of the dipole group carry no pins. ``make check-slice-narrow``
holds all 383 pins to their order and spans.

Because the pins keep A0's places while the partitions move, the groups
stand over different logic than in A0. The pair group stands over
``u_tile0``, the west channel and the west 16 um of ``u_update``. The
atom group stands over the east 30 um of ``u_update``, the east channel
and the inner 14 um of ``u_tile1``. The dipole group stands over
``u_tile1`` alone. The update partition's own atom pins lie 21 to
44 um west of the slice's atom pins, and its dipole pins 50 to 86 um
west of the slice's dipole pins, so the band carries both groups
sideways through the port registers.

13.3 West Pins
--------------

The west edge carries the clock, reset, ring and scan pins in A0's
order, north to south, in the strip of the band above ``u_tile0``.
Each bus runs with its highest bit northmost. The following table gives
the pins' heights above the die's south edge in the routed DEF of
``make route-ids_slice_narrow``.

=====  ==============================================  =====  ===================  =====  =====
Order  Pins                                            Dir    As built, y (um)     Layer  Count
=====  ==============================================  =====  ===================  =====  =====
1      ``clk``                                         in     298.620              M4     1
2      ``rst_n``                                       in     298.524              M4     1
3      ``ring_clk``                                    in     298.332              M4     1
4      ``ring_rst_n``                                  in     298.188              M4     1
5      ``ring_in_valid``                               in     298.044              M4     1
6      ``ring_in_data[15]`` to ``ring_in_data[0]``     in     297.900 to 295.548   M4     16
7      ``ring_out_valid``                              out    295.356              M4     1
8      ``ring_out_data[15]`` to ``ring_out_data[0]``   out    295.212 to 292.860   M4     16
9      ``scan_en``                                     in     292.716              M4     1
10     ``scan_in[11]`` to ``scan_in[0]``               in     292.524 to 290.844   M4     12
11     ``scan_out[11]`` to ``scan_out[0]``             out    290.652 to 288.972   M4     12
=====  ==============================================  =====  ===================  =====  =====

Every west pin is an M4 shape 0.084 um deep and 0.024 um wide on the M4
track grid. The 63 pins are spread evenly from y = 298.66 down to
288.94 um and rounded to tracks, so neighbours are 0.144 or 0.192 um
apart, and 0.096 um between ``clk`` and ``rst_n``. The lowest pin is
1.572 um above the top edge of ``u_tile0``. A0's west pins lie at
y = 224.172 to 232.236 um, so every west pin moves 64.8 to 66.4 um
north.

13.4 Partition Abstracts
------------------------

Each partition's abstract (``ids_tile.lef`` and ``ids_update.lef``)
closes M1 to M5 and the threshold-voltage layers over its whole
outline, so the top crosses a partition only on M6 and M7. Pins are on
M5 on the north edge and on M4 on the east and west edges, each a
shape 0.084 um deep on its layer's track grid, and keep the order of
A0's partitions on every edge. The supply pins are vertical M5 straps,
0.216 um wide, one every 5.4 um for each net over the partition's
whole width, onto which the top's M6 lands. The following table gives
the abstracts against A0's.

===================  ============================================  ============================================
Figure               ``ids_tile``                                  ``ids_update``
===================  ============================================  ============================================
Outline (SIZE)       80.568 x 137.160 um (A0 104.760 x 104.760)    52.002 x 282.960 um (A0 66.420 x 216.540)
Signal pins          307                                           747
Layers closed        M1 to M5                                      M1 to M5
VDD straps           14, x = 5.139 to 75.339 um                    9, x = 5.139 to 48.339 um
VSS straps           15, x = 2.439 to 78.039 um                    8, x = 2.439 to 45.639 um, none at 34.839 um
Strap length         y = 1.071 to 136.089 um                       y = 1.071 to 281.889 um
===================  ============================================  ============================================

The update partition has no VSS strap at x = 34.839 um, where the pitch
would place one just east of its memory column. That place lies inside
the column's keep-out, which spans x = 16.578 to 35.458 um (the
memories and their 1.08 um halo), and there every via stack from the
M3 strap up to M5 is obstructed, so the M5 strap is not drawn. The VSS
straps on either side of that place are therefore 10.8 um apart. The
partition's VSS drop is 0.38% against its 1.5% (section 13.6), so the
released layout stays as it is.

The tile's pair pins lie on the north edge between 38.0 and 74.0 um
from the west edge of the tile's core, which is 39.084 to 75.084 um
from the abstract's west edge, east of the third field bank. The inner
edge's pins keep A0's order at A0's positions scaled by 135.0 / 102.6,
the ratio of the cores' heights, to within 0.05 um of track rounding.
The following table gives the tile's pins, from the abstract's own
lower-left corner in R0. In ``u_tile1`` and ``u_tile3`` the east edge
faces west and the pair pins run from 41.484 down to 5.484 um from the
tile's west edge, so in the slice the pair pins of ``u_tile0`` span
x = 40.188 to 76.188 um and those of ``u_tile1`` x = 199.116 down to
163.116 um.

======  ==============================================================  ===================  =====  =====
Edge    Pins                                                            Span (um)            Layer  Count
======  ==============================================================  ===================  =====  =====
North   ``pair_valid``, ``pair_ready``                                  39.084, 39.564       M5     2
North   ``pair_data[75:0]``                                             39.996 to 75.084     M5     76
East    ``gather_field[95:0]``                                          7.644 to 61.596      M4     96
East    ``gather_valid``, ``gather_atom[7:0]``                          62.940 to 68.172     M4     9
East    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``,              69.516 to 73.452     M4     7
        ``scan_out[1:0]``
East    ``bcast_valid``, ``bcast_atom[7:0]``, ``bcast_nu[62:0]``        75.420 to 108.972    M4     72
East    ``reg_req``, ``reg_we``, ``reg_addr[6:0]``,                     110.268 to 122.796   M4     42
        ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``
East    ``seq_idle``, ``seq_clear_done``, ``seq_overflow``              123.468 to 125.436   M4     3
======  ==============================================================  ===================  =====  =====

The update partition's gather pins stand at the heights of the tiles'
own, so every gather bus crosses its channel straight.
``gather_field2`` and ``gather_field3`` lie level with ``u_tile2`` and
``u_tile3``, and ``gather_field0`` and ``gather_field1`` 149.136 um
higher (a tile and a channel), level with ``u_tile0`` and ``u_tile1``.
The broadcast and the gather reads leave from the west edge beside
``u_tile2``, and the top carries them over the partition to the eastern
tiles. The atom and dipole pins spread over the whole north edge, the
atom pins over the western strip and the memory column and the dipole
pins over the eastern strip. The following table gives the update
partition's pins, from the abstract's lower-left corner.

======  ==============================================================  ===================  =====  =====
Edge    Pins                                                            Span (um)            Layer  Count
======  ==============================================================  ===================  =====  =====
North   ``atom_valid``, ``atom_ready``, ``atom_data[151:0]``            1.596 to 34.572      M5     154
North   ``dipole_valid``, ``dipole_ready``, ``dipole_data[71:0]``       34.764 to 50.412     M5     74
West    ``gather_field2[95:0]``                                         7.644 to 61.596      M4     96
West    ``bcast_valid``, ``bcast_atom[7:0]``, ``bcast_nu[62:0]``,       66.876 to 127.404    M4     81
        ``gather_valid``, ``gather_atom[7:0]``
West    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``,              132.636 to 140.556   M4     7
        ``scan_out[1:0]``
West    ``gather_field0[95:0]``                                         156.780 to 210.732   M4     96
West    ``reg_req``, ``reg_we``, ``reg_addr[6:0]``,                     213.372 to 238.332   M4     47
        ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``,
        ``seq_phase[2:0]``, ``seq_done``, ``seq_converged``
East    ``gather_field3[95:0]``                                         7.644 to 61.596      M4     96
East    ``gather_field1[95:0]``                                         156.780 to 210.732   M4     96
======  ==============================================================  ===================  =====  =====

13.5 Views
----------

``make handoff-narrow`` copies the derivative's views into
``build/handoff/narrow/LEVEL`` (``ids_tile_narrow``,
``ids_update_narrow`` and ``ids_slice_narrow``) once each level's
timing views, GDS and final report are built, with the same items as
section 9. The following table lists what each folder holds, with the
slice's file names. The cells keep A0's names (``ids_slice``,
``ids_tile`` and ``ids_update``), and each partition's folder holds
the same set under its own cell's name.

=====================  ===========================================================================
Item                   File
=====================  ===========================================================================
GDS                    ``final.gds``, at the top with the narrow partitions' streams merged in
Netlist                ``final.v``, routed netlist of the level
DEF                    ``final.def``, routed level, with the partitions as blocks at the top
SPEF                   ``final.spef``, extracted wires of the level
Abstract LEF           ``ids_slice.lef``, with the pins of sections 13.2 and 13.3
Liberty                ``ids_slice_slow.lib``, ``ids_slice_typical.lib``, ``ids_slice_fast.lib``
SDC                    ``ids_slice_func.sdc`` and ``ids_slice_shift.sdc``
=====================  ===========================================================================

Each corner's Liberty is written in a session of its own from the
routed database with its extracted wires, from the functional
constraints without their ``set_driving_cell``, as section 8 describes,
and leaves out the same items. The abstract is written in the slow
corner's session. The top's views read the narrow partitions' views of
the same corner. The SDC files are A0's, which the derivative reads
unchanged at every level.

13.6 Power, Static IR Drop and Timing
-------------------------------------

The derivative keeps A0's shares of static drop, 1.5% at the top and in
each partition, and its power is measured as the low-power build's
(Lacerta-IDS Slice Specification, section 11.2). The following figures
come from the derivative's sign-off runs
(``make signoff-ids_tile_narrow``, ``make signoff-ids_update_narrow``
and ``make signoff-ids_slice_narrow``) and from flat timing of the
slice (``make flat-timing-narrow``). They are estimates for the reasons
that section 7 gives.

The slice draws 93.3 mW on the workload at TT against the goal of
95.0 mW (the low-power build: 93.1 mW), of which each tile takes
18.77 mW, the update partition 12.79 mW and the top's own cells
5.40 mW. The memories' views account for 11.86 mW of a tile and
9.17 mW of the update partition.

The static drop with the assumed chip grid's feed points on the M7
straps reads 0.95% on VDD and 0.80% on VSS at the top, 0.30% and 0.21%
in a tile and 0.19% and 0.38% in the update partition, each against
its 1.5%.

The worst slacks, setup at SS and hold at FF in both modes, are
+64.1 / +13.6 ps in the tile, +28.8 / +17.7 ps in the update partition
and +46.5 / +10.1 ps at the top. Flat timing of the whole slice reads
+28.3 / +10.1 ps, its worst setup path inside the update partition.
The partitions' Liberty views give their pins the timing that the top
sees from A0's budgets, which the derivative keeps (Lacerta-IDS
Partition Port Budgets, section 6).

14. The Compact Build
=====================

The compact build, which the Lacerta-IDS Slice Specification describes
in section 13, is the low-power build in a die 5.2% smaller than A0's,
for the chip's next full-mask revision. It has the low-power build's
function at every port in every cycle, A0's clocks, constraints and
port budgets (sections 5 and 6), A0's ring and scan chains, and A0's
446 pins in A0's order. It is not a drop-in for A0, because the die is
286.308 um wide against A0's 302.076 um. The die keeps A0's height,
every north pin keeps its distance from the west edge and every west
pin its height (sections 14.2 and 14.3). Placed with its south-west
corner at A0's, the slice therefore meets a neighbor-list block drawn
for A0 without change, its west pins lie where A0's do, and a strip
15.768 um wide is left free along its east edge. A0, B1, the grade, the
low-power build and the narrow derivative stay as released.

14.1 Outline
------------

Both partitions keep A0's heights and topology and are each narrowed
by 0.864 um at about the low-power build's utilization. The upright
channels are sized to the cells placed in them and the wires that run
along them in the routed low-power top (specification, section 13.2).
The channels between the tiles keep A0's 11.976 um, so the gather buses
keep their pitch. The following table gives the outline as built, from
the floorplan record (``floorplan.rpt``) and the routed DEF of
``make route-ids_slice_compact``.

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Die                          286.308 x 233.820 um (66,945 um2), aspect 1.224,
                             width over height
Core                         284.148 x 231.660 um, 1.08 um inside the die
West channel                 5.976 um, from ``u_tile0`` and ``u_tile2`` to
                             ``u_update``
East channel                 4.764 um, from ``u_update`` to ``u_tile1`` and
                             ``u_tile3``
Channel between tiles        11.976 um on each side, from y = 105.864 to
                             117.840 um
Band                         15.096 um, from the top edge of ``u_update``
                             (y = 217.644 um) to that of the core
                             (232.740 um), and 10.140 um over the tile
                             columns, which end at y = 222.600 um
Signal pins                  383 on the north edge (M5), 63 on the west edge (M4)
Supply pins                  M7 straps, 0.544 um wide, one every 5.4 um for
                             each net, 52 for VDD (x = 6.48 to 281.88 um) and
                             53 for VSS (x = 3.78 to 284.58 um), from
                             y = 1.071 to 232.749 um
Layers used                  M1 to M7 at the top, M1 to M5 in the partitions
===========================  ==================================================

The straps keep A0's pitch and offsets from the west edge, so each of
them lies on one of A0's. The following table gives the partitions'
places in the slice, as the lower-left and upper-right corners of each
partition's outline. The DEF writes the mirrored orientation MY as FN.

============  ==============  ===================  ===================  ===========
Instance      Cell            Lower left (um)      Upper right (um)     Orientation
============  ==============  ===================  ===================  ===========
``u_tile0``   ``ids_tile``    (1.104, 117.840)     (105.000, 222.600)   R0
``u_tile1``   ``ids_tile``    (181.296, 117.840)   (285.192, 222.600)   MY
``u_tile2``   ``ids_tile``    (1.104, 1.104)       (105.000, 105.864)   R0
``u_tile3``   ``ids_tile``    (181.296, 1.104)     (285.192, 105.864)   MY
``u_update``  ``ids_update``  (110.976, 1.104)     (176.532, 217.644)   R0
============  ==============  ===================  ===================  ===========

The margins are 1.104 um on the west and south, 1.116 um on the east
and 1.08 um on the north. The Lacerta-IDS Slice Specification,
section 13.5, derives this outline from the partitions, the channels
and the band. ``make check-slice-compact`` holds the aspect, width over
height, to 1.0 to 1.4 and every channel to 12 um.

14.2 North Pins
---------------

The north edge carries the pair, atom and dipole interfaces in the
neighbor-list block's order of section 2, west to east, each bus with
ascending bit numbers from west to east. The following table gives the
groups as placed in the routed DEF of ``make route-ids_slice_compact``.
Positions are pin centres from the die's west edge.

=====  ==============================================  ===================  ===========  =====  =====  ==========
Order  Pins                                            As built (um)        Pitch (um)   Layer  Count  A0
=====  ==============================================  ===================  ===========  =====  =====  ==========
1      ``pair_phase``, ``pair_valid``, ``pair_ready``  8.028 to 9.468       0.720        M5     3      equal
2      ``pair_data[0]`` to ``pair_data[151]``          10.044 to 109.980    0.624 to     M5     152    equal
                                                                            0.672
3      ``atom_valid``, ``atom_ready``                  116.028 to 117.468   1.440        M5     2      equal
4      ``atom_data[0]`` to ``atom_data[151]``          118.044 to 171.996   0.336 to     M5     152    equal
                                                                            0.384
5      ``dipole_valid``, ``dipole_ready``              178.044 to 179.484   1.440        M5     2      equal
6      ``dipole_data[0]`` to ``dipole_data[71]``       180.012 to 229.980   0.672 to     M5     72     equal
                                                                            0.720
=====  ==============================================  ===================  ===========  =====  =====  ==========

Each of the 383 north pins was compared with A0's routed DEF
(``make route-ids_slice``), and none differs in x, in y, in shape, in
layer or in direction. Every pin is an M5 rectangle 0.024 um wide and
0.084 um deep on the M5 track grid, and the edge stays at A0's
y = 233.820 um. A neighbor-list block drawn for A0's north pins
therefore meets the compact slice's without change, and the 56.328 um
of the edge east of the dipole group carry no pins.
``make check-slice-compact`` holds all 383 pins to their order and
spans.

The pins keep A0's places while the partitions move west, so the
groups stand over different logic than in A0. The pair group stands
over ``u_tile0`` and the west 5.0 um of the west channel, and ends
1.0 um short of ``u_update``. The atom group stands over ``u_update``
alone, 5.1 um inside its west edge and 4.5 um inside its east edge.
The dipole group stands over the east channel and the inner 48.7 um of
``u_tile1``. The update partition's own atom pins span x = 130.332 to
160.476 um in the slice, inside the span of the slice's atom pins, and
its dipole pins lie 17.4 to 55.0 um west of the slice's dipole pins.
The band therefore gathers the atom group in and carries the dipole
group sideways through the port registers.

14.3 West Pins
--------------

The west edge carries the clock, reset, ring and scan pins in A0's
order, north to south, in the strip of the band above ``u_tile0``.
Each bus runs with its highest bit northmost. The following table gives
the pins' heights above the die's south edge in the routed DEF of
``make route-ids_slice_compact``.

=====  ==============================================  =====  ===================  =====  =====
Order  Pins                                            Dir    As built, y (um)     Layer  Count
=====  ==============================================  =====  ===================  =====  =====
1      ``clk``                                         in     232.236              M4     1
2      ``rst_n``                                       in     232.092              M4     1
3      ``ring_clk``                                    in     231.996              M4     1
4      ``ring_rst_n``                                  in     231.852              M4     1
5      ``ring_in_valid``                               in     231.708              M4     1
6      ``ring_in_data[15]`` to ``ring_in_data[0]``     in     231.564 to 229.644   M4     16
7      ``ring_out_valid``                              out    229.500              M4     1
8      ``ring_out_data[15]`` to ``ring_out_data[0]``   out    229.356 to 227.388   M4     16
9      ``scan_en``                                     in     227.292              M4     1
10     ``scan_in[11]`` to ``scan_in[0]``               in     227.148 to 225.708   M4     12
11     ``scan_out[11]`` to ``scan_out[0]``             out    225.564 to 224.172   M4     12
=====  ==============================================  =====  ===================  =====  =====

Every west pin stands at exactly its height in A0's routed DEF, since
the die keeps A0's height, with A0's shape, an M4 rectangle 0.084 um
deep and 0.024 um wide on the M4 track grid, 0.096 to 0.144 um from
its neighbours. The lowest pin is 1.572 um above the top edge of
``u_tile0``.

14.4 Partition Abstracts
------------------------

Each partition's abstract closes M1 to M5 and the threshold-voltage
layers over its whole outline and carries its pins and supply straps as
section 13.4 describes. The following table gives the abstracts against
the low-power build's, which have A0's outlines.

===================  ============================================  ============================================
Figure               ``ids_tile``                                  ``ids_update``
===================  ============================================  ============================================
Outline (SIZE)       103.896 x 104.760 um (low-power build         65.556 x 216.540 um (low-power build
                     104.760 x 104.760)                            66.420 x 216.540)
Signal pins          307, as in the low-power build                747, as in the low-power build
Layers closed        M1 to M5                                      M1 to M5
VDD straps           19, x = 5.139 to 102.339 um, as in the        11, x = 5.139 to 59.139 um (low-power
                     low-power build                               build 12, to 64.539 um)
VSS straps           19, x = 2.439 to 99.639 um, as in the         12, x = 2.439 to 61.839 um, as in the
                     low-power build                               low-power build
Strap length         y = 1.071 to 103.689 um                       y = 1.071 to 215.469 um
===================  ============================================  ============================================

The tile narrows on its east side, so its pins keep the low-power
build's positions from the abstract's west and south edges. The pair
pins lie on the north edge between 46.0 and 92.0 um from the west edge
of the tile's core, which is 47.100 to 93.084 um from the abstract's
west edge, and the inner edge's pins keep A0's heights. The following
table gives the tile's pins, from the abstract's own lower-left corner
in R0. In ``u_tile1`` and ``u_tile3`` the east edge faces west and the
pair pins run from 56.796 down to 10.812 um from the tile's west edge,
so in the slice the pair pins of ``u_tile0`` span x = 48.204 to
94.188 um and those of ``u_tile1`` x = 238.092 down to 192.108 um.

======  ==============================================================  ===================  =====  =====
Edge    Pins                                                            Span (um)            Layer  Count
======  ==============================================================  ===================  =====  =====
North   ``pair_valid``, ``pair_ready``                                  47.100, 47.676       M5     2
North   ``pair_data[75:0]``                                             48.252 to 93.084     M5     76
East    ``gather_field[95:0]``                                          6.060 to 47.100      M4     96
East    ``gather_valid``, ``gather_atom[7:0]``                          48.060 to 52.092     M4     9
East    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``,              53.100 to 56.076     M4     7
        ``scan_out[1:0]``
East    ``bcast_valid``, ``bcast_atom[7:0]``, ``bcast_nu[62:0]``        57.564 to 83.100     M4     72
East    ``reg_req``, ``reg_we``, ``reg_addr[6:0]``,                     84.060 to 93.564     M4     42
        ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``
East    ``seq_idle``, ``seq_clear_done``, ``seq_overflow``              94.092 to 95.580     M4     3
======  ==============================================================  ===================  =====  =====

The update partition's east and west pins keep the low-power build's
heights, and only its north pins move with the narrower outline. ``gather_field2`` and ``gather_field3`` lie level with the
gather pins of ``u_tile2`` and ``u_tile3``, and ``gather_field0`` and
``gather_field1`` lie level with those of ``u_tile0`` and ``u_tile1``
to within one 0.048 um track, so every gather bus crosses its channel
straight. The broadcast and the gather reads leave from the west edge
beside ``u_tile2``, and the top carries them to the other tiles. The
following table gives the update partition's pins, from the abstract's
lower-left corner.

======  ==============================================================  ===================  =====  =====
Edge    Pins                                                            Span (um)            Layer  Count
======  ==============================================================  ===================  =====  =====
North   ``atom_valid``, ``atom_ready``, ``atom_data[151:0]``            19.356 to 49.500     M5     154
North   ``dipole_valid``, ``dipole_ready``, ``dipole_data[71:0]``       49.692 to 63.996     M5     74
West    ``gather_field2[95:0]``                                         6.060 to 47.100      M4     96
West    ``bcast_valid``, ``bcast_atom[7:0]``, ``bcast_nu[62:0]``,       51.084 to 97.068     M4     81
        ``gather_valid``, ``gather_atom[7:0]``
West    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``,              101.100 to 107.100   M4     7
        ``scan_out[1:0]``
West    ``gather_field0[95:0]``                                         122.844 to 163.836   M4     96
West    ``reg_req``, ``reg_we``, ``reg_addr[6:0]``,                     165.852 to 171.900   M4     47
        ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``,
        ``seq_phase[2:0]``, ``seq_done``, ``seq_converged``
East    ``gather_field3[95:0]``                                         6.060 to 47.100      M4     96
East    ``gather_field1[95:0]``                                         122.844 to 163.836   M4     96
======  ==============================================================  ===================  =====  =====

14.5 Views
----------

``make handoff-compact`` copies the compact build's views into
``build/handoff/compact/LEVEL`` (``ids_tile_compact``,
``ids_update_compact`` and ``ids_slice_compact``) once each level's
timing views, GDS and final report are built, with the same items as
section 13.5. The GDS of the top has the compact partitions' streams
merged in, and the slice's abstract carries the pins of sections 14.2
and 14.3. The cells keep A0's names (``ids_slice``, ``ids_tile`` and
``ids_update``), and the SDC files are A0's, which the compact build
reads unchanged at every level. Each corner's Liberty is written as
section 8 describes and leaves out the same items. ``make
handoff-compact`` put ten files in each level's folder.

14.6 Power, Static IR Drop and Timing
-------------------------------------

The compact build keeps A0's shares of static drop, 1.5% at the top and
in each partition, and its power is measured as the low-power build's
(Lacerta-IDS Slice Specification, section 11.2). The following table
gives each level's power on the throughput workload at TT beside the
low-power build's (section 12.3), its drops and its worst slacks, setup
at SS and hold at FF in both modes, from the build's sign-off runs. The
figures are estimates for the reasons that section 7 gives.

==================  ==========  ===============  ========  ========  ===========  ==========  ==================================
Level               Power       Low-power build  VDD       VSS       Setup, SS    Hold, FF    Run
==================  ==========  ===============  ========  ========  ===========  ==========  ==================================
Tile                18.71 mW    18.76 mW         0.50%     0.23%     +58.2 ps     +14.1 ps    ``make signoff-ids_tile_compact``
Update partition    12.71 mW    12.66 mW         0.33%     0.35%     +28.8 ps     +17.6 ps    ``make signoff-ids_update_compact``
Top                 93.01 mW    93.10 mW         0.78%     1.05%     +78.6 ps     +5.5 ps     ``make signoff-ids_slice_compact``
==================  ==========  ===============  ========  ========  ===========  ==========  ==================================

The top's power is that of the whole slice, against the specification's
limit of 94.0 mW, and the top's own cells take 5.45 mW of it. The
memories' views account for 11.86 mW of a tile and 9.17 mW of the
update partition. Every run passes, and so does each level's
release run.

Flat timing of the whole slice on the routed netlists and wires of all
three levels (``make flat-timing-compact``) reads +35.1 ps of setup
at SS, on a multiplier carry chain inside ``u_tile3``, and +5.5 ps of
hold at FF in both modes. The worst hold at SS is +12.5 ps. The
partitions' Liberty views give their pins the timing that the top sees
from A0's budgets, which the compact build keeps (Lacerta-IDS
Partition Port Budgets, section 7).
