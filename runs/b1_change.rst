.. --------------------------------------------------------------------
.. b1_change.rst
.. Metal-only change B1 on the routed A0 partitions
.. --------------------------------------------------------------------

=====================================
Revision B1 Change
=====================================

1. Stage
========

B1 is made on each routed A0 partition (``build/LEVEL/final.odb``) in
three sessions of the layout tool and two steps of
``scripts/def_hold.py``, all run by the rule of ``build/LEVEL_b1/final.odb``
in ``flow/b1.mk``.

1. ``flow/b1.tcl`` sources the level's own part (``flow/b1_ids_tile.tcl``
   or ``flow/b1_ids_update.tcl``), which takes spare cells by kind from
   the spare groups nearest to the logic that changes and rewires their
   pins. The nets whose pins changed lose their wires, and the session
   writes the patched layout (``b1_patched.odb``, DEF and netlist) with a
   record of the spares, the touched nets and the RTL registers that the
   change's flops hold (``b1_change.txt``).
2. ``def_hold.py hold`` moves every other routed net of the patched DEF
   to its special nets, its wiring written as special wiring of the same
   shapes (each segment with its width and end extensions, each via, each
   patch), so that the router reads it as fixed (``b1_held.def``).
3. ``flow/b1_route.tcl`` reads that DEF in a session of its own, routes
   globally and in detail, and so routes the touched nets alone; a marker
   can be mended only by moving them (``b1_routed.def``).
4. ``def_hold.py splice`` puts the touched nets' entries of the routed DEF
   into the patched DEF in place of their unrouted ones, and adds any via
   definition that the router made; every other line stays as it was
   (``b1_spliced.def``).
5. ``flow/b1_final.tcl`` reads the spliced DEF and writes the final
   database, DEF and netlist of ``build/LEVEL_b1``.

The A0 report, stream and view scripts then run on the B1 folder. No
cell is added, moved or resized, and the top keeps A0's database.
``make b1-layout`` builds all of it in under a minute once A0 stands.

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
Spare cells taken (limit 30)           16               0
of which flops                         5                0
Cells added, removed, resized, moved   0                0
Nets touched by the change             32               12
Nets rerouted, release 1.0             78               35
Nets rerouted, touched nets alone      32               12
=====================================  ===============  ================

The tile takes 5 SDFHx1, 3 AO22, 1 AOI22, 2 NOR2, 1 NAND2 and 4 INV from
groups 17, 39, 48, 57, 60 and 65, all within 11.2 um of the point that
each was sought at. Each spare flop was on an ungated leaf of the clock
tree and in a scan chain in A0, and stays there. The update partition's
change needs no spare cell (section 5).

3. Routing the Change Alone
===========================

Release 1.0 routed the touched nets on the change's own database, with
every other net's A0 wires in place, and the router moved the wires of
46 other nets in the tile and 23 in the update partition, eight of them
at a pin's V1 via. A run of the same change stopped after the router's
first pass (``detailed_route -droute_end_iter 1``) shows where: that
pass, which lays the touched nets, already changed 44 other nets in the
tile and 23 in the update partition, and their changed segments lie a
median 0.3 um (tile) and 0.5 um (update partition) from the nearest
point of a touched net's new wire. The first pass thus took up the
neighbours of the wires that it added and laid them again beside them,
and the repair passes after it (13, 23, 6, 6, 6 and 0 markers in the
tile) moved the rest. In release 1.0 neither holding those nets
dont_touch nor any routing option kept the router from it.

The router leaves special wiring alone and routes round it. The stage of
section 1 therefore gives every net that the change does not touch its
A0 shapes as special wiring, in a DEF read by a session of its own, and
splices only the touched nets' new wires back into the patched DEF, so
that every other net keeps its A0 text line for line. The following
table gives the result (``build/LEVEL_b1/b1_route.log``, and the
sign-off runs of section 7).

=========================================  ===============  ================
Figure                                     ``ids_tile``     ``ids_update``
=========================================  ===============  ================
Nets held as special wiring                27,986           25,783
Nets routed                                32               12
Markers after each pass                    13, 6, 4, 0      5, 4, 4, 0
Wire of the routed nets                    827 um           96 um
Nets whose wiring differs from A0          32               12
=========================================  ===============  ================

Each B1 configuration's ``nets_rerouted`` goal is now the number of nets
that its change touches, 32 and 12. Every other net of the partition is
as in A0, wire for wire.

The held nets keep the kit's spacing from the new wires but not their
own rules: the router reads a held clock net as special wiring, so a new
wire may pass it at the kit's spacing where the clock's non-default rule
asks for twice that. The sign-off routing check notes that nets with a
non-default rule were held to the LEF's spacing, and the DRC deck
passes; the coupling of the few wires laid beside a clock net is in the
extracted timing.

Routed round the held wires, the tile's flag ran 110 um from the flag
flop's QN to the status port's buffer, and the sign-off electrical check
found its slew at 331 ps against 320 (``spare_72_inv0/A``, the
inverter then taken beside the buffer). The inverter that gives the flag
is now the free spare nearest the point half way between the flop and
the buffer (``spare_60_inv1``), so that the QN and the inverter each
drive half of the way. A chain of three inverters, tried first, met the
slew but missed setup by 75.6 ps at SS at the port, since each INVx1
added about 115 ps.

4. Masks
========

``make b1-xor-LEVEL`` also compares every mask above M1 (each layer's
drawing and pin shapes merged) and lists those that differ; it still
fails only on a difference through M1. At every level, and so for the
chip, B1 changes the eight masks V1, M2, V2, M3, V3, M4, V4 and M5, both
as release 1.0 routed it and with the touched nets routed alone. The
base layers through M1 and every mask from V5 to V9 are the same as
A0's. The top's own wires do not change, so its list is that of the
partitions inside it.

The following table gives the number of differing shapes in the XOR of
each mask. "1.0" is release 1.0's change, rebuilt on the same A0 layout
with that release's stage script, and "alone" is the change of section
1 (``build/LEVEL_b1/xor.txt``).

======  ============  ============  ============  ============  ============  ============
Mask    Tile 1.0      Tile alone    Update 1.0    Update alone  Slice 1.0     Slice alone
======  ============  ============  ============  ============  ============  ============
V1      129           152           9             11            525           619
M2      255           221           46            26            1066          910
V2      396           319           74            40            1658          1316
M3      315           217           70            32            1330          900
V3      289           201           65            25            1221          829
M4      287           188           48            18            1196          770
V4      302           199           26            12            1234          808
M5      143           93            14            6             586           378
======  ============  ============  ============  ============  ============  ============

Routing the touched nets alone leaves the list as it was and shrinks
what changes on each mask above V1, by 13% to 35% in the tile and by 43%
to 62% in the update partition. V1 shows a few more differences (152
against 129 in the tile, 11 against 9 in the update partition); which of
the touched pins' vias account for them was not traced. Every touched
net is laid anew from pin to pin, and 12 of the tile's and 5 of the
update partition's touched nets had wires on M4 or M5 in A0, so those
masks change whatever layers the new wires take. A change
that kept each touched net's A0 wire up to the pin that moves could
leave the upper masks alone; it was not tried.

5. Timing
=========

Two first attempts missed setup, and the following table gives their
worst slack at SS on extracted wires (``final_summary.txt`` of the B1
folder) beside A0 and the later changes. The rows "release 1.0" were
routed on the change's own database, the rows below them with the
touched nets routed alone (section 3).

=============================================  ===========  =============
Run                                            Tile (ps)    Update (ps)
=============================================  ===========  =============
A0                                             +44.1        +4.35
First attempt                                  -108.7       -46.3
Second attempt                                 not run      +4.11
Final change, release 1.0                      +28.7        +4.40
Alone, flag inverter by the port buffer        +17.8        +4.34
Alone, three inverters on the flag's way       -75.6        not run
Alone, flag inverter half way (release 1.1)    +17.6        +4.34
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

**Routed alone.** With the neighbours held, the tile's flag runs round
them from the flag flop by the change to the status port's buffer,
about 110 um away, and its worst path is that port at +17.8 ps at SS
in the flow; the sign-off electrical check then found the flop's QN
over the slew limit (section 3). The flag's inverter now stands half
way, and the port path keeps +17.6 ps in the flow and +54.2 ps at
sign-off. The tile's worst sign-off path is then a memory write path,
``g_bank[2]`` from ``rdata_out[19]`` to ``wdata_in[30]``, at +32.1 ps
against +55.7 ps in A0: its AND3 gate ``_25177_`` drives the touched
net ``_05863_``, which now also runs to ``spare_65_ao``, round the held
wires. The update partition's routes are as short as before.

6. Checks
=========

The following table lists the checks of the change.

=========================================  ============================================
Check                                      Result
=========================================  ============================================
``make b1-equiv-ids_tile``                 equal to the patched RTL, both steps
``make b1-equiv-ids_update``               equal to the patched RTL, both steps
``make b1-spares``                         16 and 0 of 30
``make b1-spares-demo``                    106 spares taken, fails as it must
``make b1-xor``                            0 differences through M1 at each level;
                                           masks V1 to M5 differ (section 4)
``make b1-xor-demo``                       one cell moved one site, 88 differences
=========================================  ============================================

The proof runs in two steps, as for A0: the patched RTL against its own
synthesis, then that synthesis against the B1 netlist register by
register. For the second step the proof's copy of the netlist gives each
flop of the change its RTL register's name (from ``b1_change.txt``), and
ties its scan input low, since scan_en is held at 0 there and the
scan-input nets of the spare flops come from spare flops that have no
partner in the synthesis. Without that the checker stopped with three
points resting on unpaired registers. A flop that holds its register in
the complement would pair with either polarity allowed; the final
changes have none.

7. Sign-off
===========

The whole sign-off runs of B1 in the closing run of release 1.1
(``release_1_1.rst``) gave the following, beside release 1.0's
(``closing.rst``).

=========================================  ==================  ==================
Figure                                     ``ids_tile_b1``     ``ids_update_b1``
=========================================  ==================  ==================
Verdict, release 1.1                       PASS, 29 passed     PASS, 29 passed
Setup WNS at SS / hold WNS at FF           +32.1 / +13.7 ps    +28.0 / +3.9 ps
A0 in the same run                         +46.9 / +13.7 ps    +27.3 / +3.9 ps
Static IR drop, VDD / VSS                  0.76% / 0.41%       0.48% / 0.30%
Frozen: placement, base layers, tree,      unchanged           unchanged
pins, pin order, outline
Frozen: M1, changes under except           32 of 32 listed     7 of 7 listed
Nets rerouted, goal                        32, at most 32      12, at most 12
Verdict, release 1.0                       OPEN, 28 passed     OPEN, 28 passed
Frozen M1 and nets rerouted, release 1.0   36 changes, 78      6 changes, 35
=========================================  ==================  ==================

Every M1 change that the frozen check counts is a V1 via (VIA12) on a
touched net, where a pin joins or leaves it, and each via's M1
enclosure lies inside a cell's M1 pin, as the XOR shows. Release 1.0
left these in ``signoff/pending``, the update partition's as a fault of
the command; the command's ``except`` list is the documented way to
name an ECO's own nets, and with the touched nets routed alone no other
net changes, so no B1 row stands open. The B1 top's levels check passes
on both partitions. An earlier run of the update partition, with the
sign register holding the complement, failed its equiv and rtl checks,
which led to the final change of section 5.
