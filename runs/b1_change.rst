.. --------------------------------------------------------------------
.. b1_change.rst
.. Metal-only change B1 on the routed A0 partitions
.. --------------------------------------------------------------------

=====================================
Revision B1 Change
=====================================

1. Stage
========

B1 is made on each routed A0 partition (``build/LEVEL/final.odb``) by the
rule of ``build/LEVEL_b1/final.odb`` in ``flow/b1.mk``. Every A0 wire is
kept. The router lays only what the change adds, on the masks that
``flow/b1_masks.mk`` lists for the level (V1, M2, V2 and M3 at every
level), and the rest of the layout is A0's, wire for wire.

1. ``flow/b1.tcl`` sources the level's own part (``flow/b1_ids_tile.tcl``
   or ``flow/b1_ids_update.tcl``), which takes spare cells by kind from
   the spare groups nearest to the logic that changes and rewires their
   pins. It writes the patched layout (``b1_patched.odb``, DEF and
   netlist), whose touched nets have B1's pins and A0's wires, and a
   record of the spares, the touched nets and the RTL registers that the
   change's flops hold (``b1_change.txt``).
2. ``flow/b1_rounds.sh`` then repeats, for up to six rounds, the four
   steps below, and stops when the router's DRC of the final database
   finds no marker that A0's has not.
3. ``scripts/def_branch.py hold`` compares each touched net's pins in A0
   and B1. A pin that left the net is cut at the V1 via that reaches it,
   and from each cut outwards every piece of the net's wire on B1's
   masks whose loss leaves the remaining pins joined as they were is
   trimmed. A pin that joined the net gets a branch net of its own, from
   the pin to a tap: a block pin laid on the nearest A0 wire of the net
   on M2 or M3. A net that the change creates is routed whole. Every
   other wire, the touched nets' kept wires included, becomes special
   wiring of the same shapes, which the router leaves alone
   (``b1_held.def``), and ``b1_plan.json`` records every cut, trim, tap
   and branch.
4. ``flow/b1_route.tcl`` reads that DEF in a session of its own and lays
   the branches and new nets on M2 and M3 (``b1_routed.def``). Markers
   between a branch and its own net's held wire, or among held wires
   alone, belong to the session; every other marker counts, and its nets
   are routed again, in up to three passes. A marker that is left gives
   up the tap of the branch that it names, and the next round takes the
   next nearest wire of that net.
5. ``def_branch.py splice`` writes each touched net's entry of the
   patched DEF as its kept A0 statements, line for line, followed by its
   branches' statements, and leaves out a branch wire that lies wholly
   on its tap (``b1_spliced.def``). ``flow/b1_final.tcl`` reads it as the
   final database, DEF and netlist of ``build/LEVEL_b1``.
6. ``flow/b1_drc.tcl`` runs the router's DRC (``check_drc``) on A0's and
   on B1's final database. ``def_branch.py review`` takes back the
   trimmed pieces near any marker that A0 has not, for the next round,
   and fails if such a marker has no trimmed piece near it.

The A0 report, stream and view scripts then run on the B1 folder. No
cell is added, moved or resized, and the top keeps A0's database.
``make b1-layout`` builds all of it in about 90 s once A0 stands.

The tile's change reads the saturation of each component's j-side sum,
which A0 computes only to clamp the sum. ``scripts/function_nets.py``
evaluates the routed A0 netlist bit-parallel from its Liberty functions
on 4,096 random patterns of its registers and memory outputs, and lists
the nets that match the functions of ``eco/b1_tile_functions.py``
(upward and downward overflow of each component, the core reset and the
j-side stage's valid bit). The stage takes the match nearest the change
that no hold buffer drives. The match is no proof; the equivalence proof
of the B1 netlist is.

2. Spare Cells and Nets
=======================

The following table lists what each change takes (``make b1-spares``,
from the A0 and B1 netlists) and what the router changed (the sign-off
run's ``nets_rerouted``, the nets whose wiring differs from A0).

=====================================  ===============  ================
Figure                                 ``ids_tile``     ``ids_update``
=====================================  ===============  ================
Spare cells taken (limit 30)           18               0
of which flops                         5                0
Cells added, removed, resized, moved   0                0
Nets touched by the change             36               12
Nets whose wiring differs from A0      36               12
=====================================  ===============  ================

The tile takes 5 SDFHx1, 3 AO22, 1 AOI22, 2 NOR2, 1 NAND2 and 6 INV from
groups 17, 39, 48, 51, 57, 61, 65 and 72, all within 11.2 um of the
point that each was sought at. Each spare flop was on an ungated leaf of
the clock tree and in a scan chain in A0, and stays there.
``spare_48_nand`` is passed over: its B pin lies under its group's tie
wire, which stays for the group's other spares, and under neighbours'
M2 on every other track, so the router found no access to it
(DRT-0073). The update partition's change needs no spare cell
(section 6).

3. Cuts, Trims and Branches
===========================

The following table gives the figures of the rounds
(``build/LEVEL_b1/b1_rounds.log`` and ``b1_plan.json``, from
``make b1-layout`` at commit ``e086edf``).

=========================================  ===============  ================
Figure                                     ``ids_tile``     ``ids_update``
=========================================  ===============  ================
Nets held as special wiring                28,007           25,793
Clock nets held widened by their rule      6                7
V1 vias cut (statements)                   35               8
Pieces trimmed (statements)                44               19
Branches to taps on A0 wires               13               6
Branches that end on a pin of the net      1                1
Nets routed whole                          13               0
Rounds, taps given up                      5, 5             1, 0
New wire, all on M2 and M3                 418 um           87 um
Branch wires over a tap left out           8                8
Router DRC markers that A0 has not         0                0
=========================================  ===============  ================

The tile's taps given up lie on ``_04679_``, ``_05108_`` (two) and
``_05863_`` (two), where the branch's end met a neighbour's line end at
the corner and end-of-line spacing; ``_05863_``'s A0 wire is two short
M2 pieces, so its branch ends on the output pin of its driver,
``_25177_``, beside the A0 via. In the update partition the branch that
ends on a pin joins ``_04784_``'s two remaining pins (``_18936_/Y`` and
``round_quotient[27]``'s D), whose A0 wire ran through the sign
register's D pin: once that pin was cut, every piece was trimmed, and
the two pins are joined anew. A cut that left a piece above M3 dangling
would leave it in place; none did. No round of this layout took a trim
back. An earlier trimming rule, which kept what lay on a path between
pins, left a stub of ``spare_39_low`` beside a neighbour's line end and
M3 pads of kept V3 vias under the minimum area, which the ``review``
step found; trimming from each cut outwards left neither.

The held wires are obstacles only while their net is whole and has two
pins or more. A first version moved each tap's metal out of its net's
held wire, and the router then laid ``_05559_``'s branch across the held
wire of ``_05565_``: the router counts no marker on a special net that
is open. The taps now lie on the held wires, and the router's markers
between a branch and its own held wire are left to the DRC of the final
database, where the two are one net.

A branch wire that the router laid along its tap adds no metal, but
with it in the DEF the extraction of the sign-off run took
``spare_65_flop_q``'s branch as apart from the net (partial parasitics,
in the sign-off run of the first layout); the splice now leaves such
wires out.

4. Clock Rule
=============

A0 routed the clock tree's upper nets with the rule ``CTS_NDR_0``,
which doubles the kit's spacing (36 nm on M2 and M3, 48 nm on M4 and
M5). The routing session reads held wires as special wiring, to which it
keeps the kit's spacing only, so ``def_branch.py hold`` widens every
shape of a ruled clock net on B1's metals, via pads included, by the
rule's extra spacing on each side, in that session alone. The spliced
DEF keeps A0's clock text exactly. The router's markers that the wider
copies raise among held wires (width table, shorts with neighbours
that A0 routed nearer than the rule to a via pad) belong to the session.

``make b1-clock-drc`` (``scripts/clock_drc.tcl``) checks each B1
partition's final database. It runs the router's DRC (``check_drc``)
and fails on any marker that names a clock net, and since that check
leaves a non-default rule's spacing out (a wire laid 24 nm beside a
ruled M5 clock wire gave no marker), it also measures the gap from every
shape of each ruled clock net to every other net's routed shapes and
fails on a gap under the rule. The following table gives the result
before and after this change.

==========================================  ====================  ====================
Figure                                      Release 1.1           Release 1.2
==========================================  ====================  ====================
Router markers, tile / update               0 / 2                 0 / 2
Router markers at a clock net               0 / 0                 0 / 0
Gaps under the clock rule, tile / update    0 / 2                 0 / 0
==========================================  ====================  ====================

The two router markers of the update partition are A0's own (VDD
against a macro's obstruction on M5). Release 1.1's two gaps were
``clknet_leaf_1_clk`` against the touched net ``_04789_`` on M5, 24 nm
where the rule asks 48, over a 3 um run and at a via pad near (42.6,
113.8) um; that is the check's failing run. ``make b1-clock-drc-demo``
lays a short wire of a touched net beside ``clk``'s longest ruled M4
wire at half the kit's spacing and must fail: it gives a Metal Spacing
marker naming ``clk`` and one gap of 12 nm.

5. Masks
========

``make b1-xor-LEVEL`` compares the A0 and B1 streams (each layer's
drawing and pin shapes merged), lists the masks above M1 that differ,
and fails on a difference through M1 or in a mask outside the level's
list in ``flow/b1_masks.mk``. The following table gives the number of
differing shapes of each mask, for release 1.1 (``b1_change.rst`` of
that release, routing the touched nets anew from pin to pin) and for
this change (``build/LEVEL_b1/xor.txt``, commit ``e086edf``).

======  ============  ============  ============  ============  ============  ============
Mask    Tile 1.1      Tile 1.2      Update 1.1    Update 1.2    Slice 1.1     Slice 1.2
======  ============  ============  ============  ============  ============  ============
V1      152           60            11            3             619           243
M2      221           167           26            43            910           711
V2      319           294           40            83            1316          1259
M3      217           147           32            40            900           628
V3      201           0             25            0             829           0
M4      188           0             18            0             770           0
V4      199           0             12            0             808           0
M5      93            0             6             0             378           0
======  ============  ============  ============  ============  ============  ============

At every level, and so for the chip, B1 now changes V1, M2, V2 and M3,
and every mask from V3 to V9 is A0's, as are the base layers and M1.
The update partition's M2 to M3 counts rose, since its branches run on
M2 and M3 where release 1.1 laid them partly on M4 and M5. The top's
own wires do not change, so its list is that of the partitions inside
it (four tiles and the update partition: 4 x 60 + 3 = 243 V1
differences).

The same XOR with the list V1 M2 V2 M3 fails on release 1.1's B1
streams at all three levels, with "masks outside the list (V1 M2 V2
M3): V3 M4 V4 M5", and ``make b1-xor-masks-demo`` adds one wire on M4 to
the tile's B1 stream and must fail with M4 outside the list.

``make b1-vias`` (``scripts/b1_vias.py``) names the cell pin under each
V1 difference, from the A0 and B1 DEFs. In the tile 37 vias are added
and 23 taken away, in the update partition 1 and 2, each on a pin of
the net that it serves, and the counts equal the XOR's.
``runs/b1_vias_ids_tile.txt`` and ``runs/b1_vias_ids_update.txt`` are
its output. The update partition's list is short:

=============  ===============  ============  ================  ==================================
V1 via         At (um)          Net           Pin               Why
=============  ===============  ============  ================  ==================================
taken away     10.017, 98.235   ``_04170_``   ``_18371_/Y``     the inverter lost all its loads
added          55.971, 70.515   ``_04784_``   ``_18936_/Y``     the net's remaining pins rejoined
taken away     55.971, 70.623   ``_04784_``   ``_18936_/Y``     likewise
=============  ===============  ============  ================  ==================================

The other pins that moved in the update partition took a new V1 via
where a V1 via of the net that they left stood in A0, so their vias show
no difference.

6. Timing
=========

Two first attempts missed setup, and the following table gives the
worst slack at SS on extracted wires in the flow (``final_summary.txt``
of the B1 folder) beside A0 and the later changes.

=============================================  ===========  =============
Run                                            Tile (ps)    Update (ps)
=============================================  ===========  =============
A0                                             +44.1        +4.35
First attempt                                  -108.7       -46.3
Second attempt                                 not run      +4.11
Release 1.0, routed on the change's database   +28.7        +4.40
Release 1.1, touched nets routed anew          +17.6        +4.34
A0 wires kept, flag flop by the change         -65.9        +4.35
A0 wires kept, flag flop by the port           +22.4        +4.35
=============================================  ===========  =============

**Tile.** The first attempt set the flag in the cycle of the clamped
write: the overflow nets settle at 948 ps at SS, the stage had taken
hold-buffered copies of them, and six gates followed to the flag. The
saturation of each component is now registered on a j-side write by one
AO22 into a spare flop, and the three are combined in the next cycle,
which the RTL patch states the same way. The stage also passes over
nets that hold buffers drive.

**Update.** The first attempt moved the loads of the sign register's QN
to an inverter of ``round_quotient[0]``'s QN. That register starts the
carry chain of the increment, which is the partition's critical path,
and the new load and inverter cost 50 ps. The second kept the kept
part's LSB, inverted, in the sign register, which B1 frees, through a
spare inverter from ``round_quotient[0]``'s D input. It met timing, but
the sign-off run's equiv check found no partner for a register held in
the complement. The final change moves the sign register's D input to
``round_quotient[0]``'s D net, so that it holds ``round_lsb`` in the RTL's
polarity, and moves the loads of A0's inverter on its QN (which made the
sign) to the QN itself, which now gives the LSB's complement where the
increment logic read the sign. It takes no spare cell, and the increment
path loses an inverter.

**The flag on M2 and M3.** With its wires held to M2 and M3, the flag
first ran from the flag flop by the change to the status port's buffer,
about 110 um, through the inverter half way, and the port path missed
by 65.9 ps at SS: the flop's QN drove 16.1 fF at 255 ps of slew and the
INVx1 10.7 fF, and the port's output budget leaves 450 ps after the
clock. The flag register and its hold gate (AOI22) are now spares by
the port's buffer, with the flag's inverter beside them, and the long
run carries the set term from the NOR2 by the change, a path of a whole
cycle between registers. A NOR2x1 drove that run at 360 ps of slew
(limit 320) in the sign-off electrical check, so two spare inverters
split it in thirds. The port path then has +195.8 ps in the flow.

``make b1-paths`` (``flow/b1_paths.tcl``) gives the worst setup and hold
slack through each touched net, at SS and FF in the flow, for B1 and
for A0's layout. The following table lists the nets whose paths changed
most and the worst of each partition.

=============================  ================  ================  ==========================================
Net                            B1 setup / hold   A0 setup / hold   Setup endpoint
=============================  ================  ================  ==========================================
``_05863_`` (tile)             +22.4 / +62.9     +48.6 / +52.6     ``g_bank[2]`` ``wdata_in[26]``
``_05106_`` (tile)             +46.3 / +46.4     +49.2 / +45.7     ``g_bank[0]`` ``wdata_in[24]``
``_05559_`` (tile)             +47.3 / +53.5     +50.4 / +52.4     ``g_bank[1]`` ``wdata_in[54]``
``spare_72_flop_q`` (tile)     +195.8 / +32.1    +838.5 / +23.4    ``seq_overflow``
``_03314_`` (update)           +31.9 / +45.3     +54.8 / +29.1     ``g_component[2].difference_q[20]``
``_03308_`` (update)           +38.2 / +29.6     +38.1 / +25.9     ``g_component[0].difference_q[20]``
=============================  ================  ================  ==========================================

The tile's worst B1 path runs through ``_05863_``: the AND3 gate
``_25177_`` drives it, and its branch runs about 20 um on M2 and M3 to
``spare_65_ao``, the saturation gate of component 2. At sign-off the
memory write path from ``g_bank[2]`` ``rdata_out[19]`` to ``wdata_in[30]``
through it has +31.1 ps, against +32.1 ps in release 1.1, whose branch
ran on M4, and +55.7 ps in A0. The update partition's worst sign-off
path is A0's, at +27.3 ps.

7. Checks
=========

The following table lists the checks of the change.

=========================================  ============================================
Check                                      Result
=========================================  ============================================
``make b1-equiv-ids_tile``                 equal to the patched RTL, both steps
``make b1-equiv-ids_update``               equal to the patched RTL, both steps
``make b1-spares``                         18 and 0 of 30
``make b1-spares-demo``                    106 spares taken, fails as it must
``make b1-xor``                            0 differences through M1 at each level;
                                           masks V1 to M3 differ, all in the list
``make b1-xor-demo``                       one cell moved one site, 88 differences
``make b1-xor-masks-demo``                 a wire on M4, outside the list, fails
``make b1-vias``                           60 and 3 V1 differences, each on a pin
``make b1-clock-drc``                      no marker at a clock net, no gap under the
                                           rule, at both partitions
``make b1-clock-drc-demo``                 a wire beside ``clk``, fails as it must
=========================================  ============================================

The proof runs in two steps, as for A0: the patched RTL against its own
synthesis, then that synthesis against the B1 netlist register by
register. For the second step the proof's copy of the netlist gives each
flop of the change its RTL register's name (from ``b1_change.txt``), and
ties its scan input low, since scan_en is held at 0 there and the
scan-input nets of the spare flops come from spare flops that have no
partner in the synthesis.

8. Sign-off
===========

The whole sign-off runs of B1 in the closing run of release 1.2
(``release_1_2.rst``) gave the following, beside release 1.1's.

=========================================  ==================  ==================
Figure                                     ``ids_tile_b1``     ``ids_update_b1``
=========================================  ==================  ==================
Verdict, release 1.2                       PASS, 28 passed     PASS, 28 passed
Setup WNS at SS / hold WNS at FF           +31.1 / +13.7 ps    +27.3 / +3.9 ps
Static IR drop, VDD / VSS                  0.76% / 0.41%       0.48% / 0.30%
Frozen: placement, base layers, tree,      unchanged           unchanged
pins, pin order, outline
Frozen: M1, changes under except           32 of 32 listed     2 of 2 listed
Frozen: V3 to V9                           no change           no change
Nets rerouted, goal                        36, at most 36      12, at most 12
Verdict, release 1.1                       PASS, 29 passed     PASS, 29 passed
Setup / hold, release 1.1                  +32.1 / +13.7 ps    +28.0 / +3.9 ps
=========================================  ==================  ==================

Every M1 change that the frozen check counts is a V1 via (VIA12) on a
touched net, where a pin joins or leaves it, and each via's M1
enclosure lies inside a cell's M1 pin, as the XOR shows. The frozen
check now judges every layer from V3 to V9 as well, with no exception.
The command refuses an ``except`` name that matches no change, so the
tile lists 32 of its 36 touched nets and the update partition 2 of 12
(the configurations give the reasons).

9. Figures by Level
===================

The following table gives B1's figures at every level from the closing
run of release 1.2 (commit ``20ba0e0``), which the closing runs of
releases 1.3 and 1.4 repeat, with the masks of release 1.1 (closing run
of commit ``d322b8a``) beside them. The tile's worst B1 path is a memory
write path through the touched net ``_05863_`` (+55.7 ps in A0).

=========================================  ===================  ===================  ============================
Figure                                     Tile                 Update               Top
=========================================  ===================  ===================  ============================
Verdict (closing run / ``--release``)      PASS, 28 / 30        PASS, 28 / 30        PASS, 28 / 30
Spare cells taken (limit 30)               18                   0                    0
Nets rerouted (goal: the nets touched)     36, goal 36          12, goal 12          none of its own (no
                                                                                     [frozen] table)
Setup / hold, routed                       +31.1 / +13.7 ps     +27.3 / +3.9 ps      +88.9 / +10.3 ps
Static IR drop, VDD / VSS                  0.76% / 0.41%        0.48% / 0.30%        1.39% / 1.46%
Equal to the patched RTL                   proved               proved               unchanged netlist
XOR with A0 through M1                     0 differences        0 differences        0 differences
Masks that differ from A0, release 1.2     V1, M2, V2, M3       V1, M2, V2, M3       V1, M2, V2, M3 (the
                                                                                     partitions')
Masks that differed, release 1.1           V1 to M5             V1 to M5             V1 to M5
Router DRC at clock nets, clock-rule gaps  0, 0                 0, 0 (release 1.1:   none of its own
                                                                0, 2)
=========================================  ===================  ===================  ============================
