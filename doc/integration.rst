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
``clk``       1.0 ns       10 ns        30 ps (300 ps in    438 / 326 / 263 ps       4.5 ps
                                        shift) / 10 ps
``ring_clk``  10 ns        10 ns        300 ps / 10 ps      156 / 113 / 91 ps        9.9 ps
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
and FF. Its worst setup slack is +72.7 ps at SS and its worst hold
slack +9.2 ps at FF (``atom_valid``).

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
Top                                 1.5%      1.39%     1.47%     ``make signoff-ids_slice``
Tile                                1.5%      0.87%     0.44%     ``make signoff-ids_tile``
Update partition                    1.5%      0.47%     0.20%     ``make signoff-ids_update``
Top and tile added                  3%        2.26%     1.91%
==================================  ========  ========  ========  ===========================

The last row adds the two levels' worst figures, whose points need not
lie one above the other. The top's run holds each M7 strap at the
supply over its whole length, and each partition's run its M5 pins. The
drop in the chip's grid, and along the M7 straps between the chip's
feed points, is therefore not counted in these figures and must be held
within the chip's own share.

The slice draws 183.3 mW at TT on the throughput workload
(``make signoff-ids_slice``), each tile counted at the 38.6 mW of its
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
  setup with +5.1 ps at SS and hold with +9.2 ps at FF. A flat session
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

The slice draws 199.7 mW at TT (A0: 182.8 mW) on the throughput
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
Top                 1.5%      0.73%         0.71%         93.0 mW        ``make signoff-ids_slice_lp``
                                                          (182.8 mW)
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
