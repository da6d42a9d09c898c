.. --------------------------------------------------------------------
.. lp_build.rst
.. Closure of the low-power build
.. --------------------------------------------------------------------

=====================================
Low-Power Build Closure
=====================================

1. Runs
=======

The build's levels (``ids_tile_lp``, ``ids_update_lp`` and
``ids_slice_lp``) are made by ``make`` from A0's RTL with
``eco/lp_rtl.patch``, A0's constraints and the settings of
``flow/ids_tile_lp.tcl``, ``flow/ids_update_lp.tcl`` and
``flow/slice/ids_slice_lp.tcl``, four threads a tool run. Each lever
was sized from the breakdown of A0 (``lp_breakdown.rst``, section 7)
and judged with the sign-off power check on the lever's database, with
its own ``--out``, on the workload's whole run. The power check stops on
a database without routed wires ("extraction found no routed net"), and
a partition routes in under two minutes here, so each lever was judged
on a routed scratch copy (``signoff run ... -D stage=NAME --only
power``, where ``stage`` names the DEF in the level's folder) before
the level was signed off. Partition figures are the command's, in mW.

2. Memory Clock Gating
======================

2.1 Prediction and Review
-------------------------

A0 clocks every memory in every cycle, and each memory view counts
2.69 mW a clock pin. From the access rates of the breakdown, gating
each memory's clock on its accesses was predicted to save 21.4 mW a
tile and 10.6 mW in the update partition. The change was reviewed as a
change of the architecture before layout (Lacerta-IDS Design Review,
section 4.2). Two findings changed it. The register file takes one gate
for both ports, opened by a read or a write (LPR-2), which the review
costed at 1.7 mW a tile. And the clock-tree step holds the gates back
and places each beside its memory with a memory clock buffer behind it
(LPR-1), since the gate cell alone gave the memory pin a 357 ps edge at
SS against its 320 ps limit.

2.2 First Layout
----------------

The first layout of the update partition stopped at global routing:

::

    Error: global_route.tcl, 83 setup misses by -173.94 ps at SS on global routes, more than 10 ps
    hold_wns_fast_ps       -268.90

The worst hold path read 333.6 ps at FF on one branch of the tree, from
the root buffer to ``clkbuf_leaf_0_clk``:

::

    29.3   35.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   333.6  369.4 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)

The root buffer stood at (26, 114) um, inside the 14 um channel between
the two field memories, where the global router reported 9% of the die
over capacity, up to 144% near (21.7, 115.1) um, and detoured the
root's branch. This is the congestion that the 1.1 GHz grade met in the
same channel (``grade_1100.rst``, section 3), here with a netlist that
placed a little differently from A0's. The build takes the grade's
soft blockage over the channel, and global routing then read -13.5 ps
before repair and +19.0 ps after it, with no congestion warning.

2.3 Result
----------

The first complete layouts were signed off with the memory gates joined
to the nearest leaf (tile +45 ps / +14 ps, update partition +35 ps /
+17 ps, both SIGNOFF PASS). The following table compares them with A0
by group.

==================================  =============  ===============  =============  ===============
Group (mW)                          Tile, A0       Tile, gated      Update, A0     Update, gated
==================================  =============  ===============  =============  ===============
Memories, views' own power          25.027         5.359            11.282         0.669
Memories, section 6.3 figures       6.5            6.5              8.5            8.5
Clock tree                          1.222          1.226            1.246          1.163
Registers, logic, buffers           5.755          5.776            2.304          2.327
Level                               38.504         18.861           23.332         12.659
==================================  =============  ===============  =============  ===============

The update partition's memories fell by 10.6 mW, as predicted. The
tile's fell by 19.7 mW against 21.4 mW predicted, because each
register file is now clocked in 22.6% of the cycles (read or write)
rather than on each port's own 12%, the cost that LPR-2 named. With the
top unchanged the slice comes to about 93 mW, well under 164.5 mW.

3. Clock Tree and Area
======================

The gated tile reached 54.3% utilization after routing, over the 54%
that its floorplan check allows (A0: 53.97%). Its cells grew by
35.7 um2: 337 more hold buffers (+23 um2) and 80 more tree buffers
(+7 um2). Two causes were read from the logs.

- Each memory gate sat on a leaf, so the memory clock arrived about one
  gate later than A0's, and hold repair at the memory inputs grew from
  1,975 buffers to 2,312. Joined one level above the nearest leaf, the
  gate and its buffer take the place of A0's leaf and memory buffer.
- The tree builder clustered this netlist's registers about 30 to a
  BUFx6f leaf (187 tree buffers), where it had put 64 on a BUFx12 leaf
  in A0 (107). Setting the sink cluster's diameter to 40 or 70 um
  changed nothing (158 and 161 leaves). Setting the leaf cell to BUFx12
  and the cluster size to 64 gave 94 tree buffers with 15 ps of skew.

With both, the tile routes at 53.8% with 1,699 hold buffers, +45.2 ps
of setup at SS and +12.8 ps of hold at FF in the flow, and keeps A0's
45 ps repair margin on the carry chains. The following table gives
the tile's power before and after (the power check on routed copies).

==================================  ===============  ===============
Group (mW)                          Gated, first     Clock tree and
                                    tree             hookup
==================================  ===============  ===============
Clock                               1.226            1.134
Sequential                          3.423            3.444
Combinational                       2.354            2.318
Macro                               11.859           11.859
Level                               18.861           18.755
==================================  ===============  ===============

The update partition was tried with the same leaves (163 tree buffers
against 190), but its clock power rose from 1.16 to 1.31 mW and its
level from 12.659 to 12.805 mW, so it keeps the tree builder's own
clusters and takes only the new hookup of the memory gates.

4. Levers Not Taken
===================

The following table gives the levers that the breakdown sized but the
build does not use.

==============================================  ===================  =====================================================
Lever                                           Predicted saving     Reason
==============================================  ===================  =====================================================
Register groups behind gates of their own       about 5 mW, slice    Tried in RTL and synthesis only: 23 gates a tile and
(relays, product capture, stage registers)                           15 in the update partition, cells -9.8% (tile) and
                                                                     -6.5% (update), so both partitions would have to
                                                                     shrink; not needed for the goal
Hold and repair buffers                         under 0.5 mW         They draw under 0.1 mW (hold) and 0.6 mW (other
                                                                     repair) a level
Downsizing where slack allows                   under 1 mW           Logic draws 1.7 mW a tile; the tile keeps its 45 ps
                                                                     margin for flat timing
Threshold recovery                              none                 Cell leakage is 0.03 mW a tile at TT
==============================================  ===================  =====================================================

5. Figures Against A0
=====================

The following table compares the build's signed-off levels with A0's.
Cell area and utilization are the floorplan check's, tree and buffer
counts the unit map's classes (``make breakdown-LEVEL``), drops the
sign-off runs'.

==============  ==========  =======  =========  =====  =====  ======  =====  ======  ===============
Level           Cell area   Util.    Die        Tree   Hold   Other   SLVT   Spares  Drop, VDD / VSS
                (um2)                (um2)                    repair
==============  ==========  =======  =========  =====  =====  ======  =====  ======  ===============
Tile, A0        3,961       54.0%    10,975     113    1,975  1,677   6.4%   2.63%   0.76% / 0.41%
Tile, build     3,940       53.8%    10,975     100    1,694  1,563   6.8%   2.64%   0.41% / 0.42%
Update, A0      3,284       51.9%    14,383     160    4,168  3,075   9.4%   2.21%   0.48% / 0.30%
Update, build   3,345       52.3%    14,383     194    4,644  2,913   9.1%   2.17%   0.37% / 0.19%
Top, A0         2,145       band     70,631     176    1,418  4,408   3.3%   2.02%   1.39% / 1.46%
Top, build      2,089       band     70,631     143    1,078  4,252   3.3%   2.08%   0.73% / 0.71%
==============  ==========  =======  =========  =====  =====  ======  =====  ======  ===============

The update partition carries 476 more hold buffers than A0, most on
memory inputs, whose clocks now pass a gate and a buffer, and 34 more
tree cells (its four gates with their buffers and the tree's own
clusters). Both draw little power (0.02 mW of hold buffers and a clock
tree 0.08 mW under A0's). The drops fall with the memories' power.

6. Open
=======

- Every power figure rests on the memories' abstract views and is an
  estimate (LPR-3).
- The clock-tree trials of section 3 and the register-group gating of
  section 4 ran on scratch copies and are recorded, not rebuilt by make.
- The build's top holds +8.0 ps at FF (A0 +10.3 ps), and its flat setup
  is +13.9 ps (A0 +24.6 ps), both met.
