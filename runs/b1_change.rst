.. --------------------------------------------------------------------
.. b1_change.rst
.. Metal-only change B1 on the routed A0 partitions
.. --------------------------------------------------------------------

=====================================
Revision B1 Change
=====================================

1. Stage
========

B1 is made by one stage script, ``flow/b1.tcl``, on each routed A0
partition (``build/LEVEL/final.odb``). It sources the level's own part
(``flow/b1_ids_tile.tcl`` or ``flow/b1_ids_update.tcl``), which takes
spare cells by kind from the spare groups nearest to the logic that
changes and rewires their pins. The nets whose pins changed lose their
wires and are routed again by incremental global routing and the
project's detailed routing passes, and the stage writes
``build/LEVEL_b1/final.odb``, DEF and netlist, with a record of the
spares, the touched nets and the RTL registers that the change's flops
hold (``b1_change.txt``). The A0 report, stream and view scripts then run
on the B1 folder. No cell is added, moved or resized, and the top keeps
A0's database. ``make b1-layout`` builds all of it in about a minute
once A0 stands.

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
from the A0 and B1 netlists) and what the router did (the sign-off run's
``nets_rerouted``).

=====================================  ===============  ================
Figure                                 ``ids_tile``     ``ids_update``
=====================================  ===============  ================
Spare cells taken (limit 30)           16               0
of which flops                         5                0
Cells added, removed, resized, moved   0                0
Nets touched by the change             32               12
Nets rerouted                          78               35
=====================================  ===============  ================

The tile takes 5 SDFHx1, 3 AO22, 1 AOI22, 2 NOR2, 1 NAND2 and 4 INV from
groups 17, 39, 48, 57, 65 and 72, all within 11.2 um of the change. Each
spare flop was on an ungated leaf of the clock tree and in a scan chain
in A0, and stays there. The update partition's change needs no spare
cell (section 3). The router also moved the wires of
neighbouring nets to make way (46 in the tile, 23 in the update
partition), in eight of them at a pin's V1 via. Neither holding those
nets dont_touch nor any routing option kept it from doing so.

3. Timing
=========

Two first attempts missed setup, and the following table gives their
worst slack at SS on extracted wires (``final_summary.txt`` of the B1
folder) beside A0 and the final change.

=============================================  ===========  =============
Run                                            Tile (ps)    Update (ps)
=============================================  ===========  =============
A0                                             +44.1        +4.35
First attempt                                  -108.7       -46.3
Second attempt                                 not run      +4.11
Final change                                   +28.7        +4.40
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

4. Checks
=========

The following table lists the checks of the change.

=========================================  ============================================
Check                                      Result
=========================================  ============================================
``make b1-equiv-ids_tile``                 equal to the patched RTL, both steps
``make b1-equiv-ids_update``               equal to the patched RTL, both steps
``make b1-spares``                         16 and 0 of 30
``make b1-spares-demo``                    106 spares taken, fails as it must
``make b1-xor``                            0 differences through M1 at each level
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

5. Sign-off
===========

The whole sign-off runs of B1 in the closing run (``closing.rst``, ``make
signoff`` at commit ``dbdce1b``) gave the following.

=========================================  ==================  ==================
Figure                                     ``ids_tile_b1``     ``ids_update_b1``
=========================================  ==================  ==================
Verdict                                    OPEN, 28 passed     OPEN, 28 passed
Setup WNS at SS / hold WNS at FF           +37.3 / +13.7 ps    +28.0 / +3.8 ps
A0 in the same run                         +46.9 / +13.7 ps    +27.3 / +3.9 ps
Static IR drop, VDD / VSS                  0.76% / 0.41%       0.48% / 0.30%
Frozen: placement, base layers, tree,      unchanged           unchanged
pins, pin order, outline
Frozen: M1                                 36 changes          6 changes
Nets rerouted                              78                  35
=========================================  ==================  ==================

The tile's setup falls from +46.9 to +37.3 ps at the accumulate paths
that the flag's gates load, and the rest is as in A0 within a
picosecond, since the change adds a few gate loads and short wires.
Every M1 change that the frozen check counts is a V1 via (VIA12) whose
M1 enclosure lies inside a cell's M1 pin, as the XOR shows, and a spare's
pins can be reached in no other way. Both items stand in
``signoff/pending``, and the B1 top's levels check follows them. An
earlier run of the update partition, with the sign register holding the
complement, failed its equiv and rtl checks, which led to the final
change of section 3.
