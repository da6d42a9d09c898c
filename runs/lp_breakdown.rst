.. --------------------------------------------------------------------
.. lp_breakdown.rst
.. Where A0's power goes, by level, unit and cell class
.. --------------------------------------------------------------------

=====================================
A0 Power Breakdown
=====================================

1. Runs
=======

The breakdown reads A0's sign-off power runs (``make signoff-ids_tile``,
``signoff-ids_update`` and ``signoff-ids_slice`` at commit ``1afcb71``,
in ``build/signoff/LEVEL``): the ``func`` mode, the TT corner, the run
``test=workload`` over its whole length of 61,794 ns with no window,
the tile's activity from ``u_tile0``, and the requirements' memory
figures added by the command. Every check of these runs passed but
``lock``, which failed because the low-power build's limit files were
not yet beside the project when the runs started, and the slice's
``levels`` check, which takes the partitions' verdicts. Their power
figures equal release 1.3's (``runs/signoff.csv``).

``make breakdown-LEVEL`` groups the command's ``power/instances.tsv``
by unit and by cell class. ``scripts/unit_map.tcl`` gives each register,
clock gate and memory the unit of its name, and each logic or buffer
cell the unit of the nearest register, gate, memory or output port in
its fan-out, searched level by level from all of them at once. Classes
come from the cell and the name that the flow gives it (``clkbuf_``
and ``memory_clock_`` for the tree, ``hold`` for hold repair,
``rebuffer``, ``load_slew``, ``input``, ``output``, ``wire`` and
``max_length`` for other repair). ``make breakdown-demo`` shows the
script stopping on a table with a line cut short.

2. Figures of the Command
=========================

The following table gives the command's own figures (mW). The
partitions' ``macro`` figure holds the memories' Liberty power and the
requirements' memory figures (6.5 mW in a tile, 8.5 mW in the update
partition); the slice's holds the partitions' own runs.

==================  =======  ==========  =============  ========  =========  =======  =======  =======
Level               Clock    Sequential  Combinational  Internal  Switching  Leakage  Macro    Total
==================  =======  ==========  =============  ========  =========  =======  =======  =======
Tile (each of 4)    1.223    3.395       2.359          28.404    2.799      0.801    31.527   38.504
Update partition    1.249    2.142       0.160          13.308    0.971      0.553    19.782   23.332
Slice top           1.525    3.126       0.771          3.887     1.524      0.012    177.349  182.772
==================  =======  ==========  =============  ========  =========  =======  =======  =======

The slice's 182.77 mW are four tiles (154.02 mW), the update partition
(23.33 mW) and the top's own cells (5.42 mW).

3. Where the Power Goes
=======================

Every memory view gives its clock pin 1.345 pJ on each rising and
each falling edge, with no condition on the chip enable, so a memory
draws 2.69 mW a clock pin at 1 GHz whether or not it is accessed (the
register file has two clock pins). A0 clocks every memory in every
cycle. The memories' Liberty power is therefore 25.03 mW of a tile's
38.50 mW and 11.28 mW of the update partition's 23.33 mW, 111.4 mW of
the slice in all. With the requirements' fixed 34.5 mW, the memories
make up 145.9 mW of the slice's 182.8 mW, and logic, registers and
clock tree only 36.9 mW (7.0 mW a tile, 3.55 mW in the update
partition, 5.42 mW at the top).

The memories' enables show how seldom they work. The following table
gives the share of the workload's cycles with an access, from the
sign-off activity.

===================================  ==========================  ==============
Memory                               Level                       Access cycles
===================================  ==========================  ==============
Field banks, read / write            tile (3 each)               12.0% / 11.8%
Dipole copy                          tile                        12.4%
Damping tables g3, g5                tile                        10.5%
Dipole memory                        update partition            2.5%
Permanent field                      update partition            1.2%
Summed field, polarizability         update partition            0.8%
===================================  ==========================  ==============

4. By Unit
==========

The following tables give each unit's cells and power (mW) from the
command's instance table. The rows add up to the instance power, which
leaves out the requirements' memory figures. A memory row's total
holds the macros' own Liberty power (25.027 mW in a tile, 11.282 mW in
the update partition) besides the buffers and logic on the memory
pins.

=========================  ======  =======  ===========  ==========
Tile unit                  Cells   Total    Registers    Logic and
                                                         buffers
=========================  ======  =======  ===========  ==========
Memories                   1,201   25.123   0            0.096
Multiplier units           10,518  2.587    1.097        1.489
Clock tree                 113     1.222    0            0
Engine relays              3,971   0.935    0.727        0.206
Product capture            2,361   0.695    0.500        0.195
Engine stages              2,877   0.473    0.268        0.204
Pair and gather path       1,654   0.408    0.352        0.056
J-accumulate               1,853   0.367    0.262        0.106
Tile registers             336     0.094    0.092        0.001
Spares and ports           1,095   0.102    0            0.102
=========================  ======  =======  ===========  ==========

=========================  ======  =======  ===========  ==========
Update partition unit      Cells   Total    Registers    Logic and
                                                         buffers
=========================  ======  =======  ===========  ==========
Memories                   2,037   11.296   0            0.013
Mix components             12,423  1.347    1.243        0.103
Clock tree                 160     1.246    0            0
Mix control                4,372   0.647    0.624        0.020
Update registers           628     0.135    0.135        0
Output                     2,717   0.069    0.063        0.007
Spares, ports, sequencer   1,418   0.094    0.010        0.084
=========================  ======  =======  ===========  ==========

=========================  ======  =======  ===========  ==========
Slice top unit             Cells   Total    Registers    Logic and
                                                         buffers
=========================  ======  =======  ===========  ==========
Clock tree                 176     1.525    0            0
Pair path                  3,369   1.350    0.982        0.368
Atom path                  3,558   1.131    1.124        0.007
Distributor                1,799   0.743    0.430        0.313
Dipole path                1,269   0.363    0.361        0.003
Bus master, ring, other    4,036   0.311    0.199        0.112
=========================  ======  =======  ===========  ==========

5. By Cell Class
================

The following table gives the power of each cell class (mW).

=====================  ===========  ===========  ===========
Class                  Tile         Update       Slice top
=====================  ===========  ===========  ===========
Memories (Liberty)     25.027       11.282       0
Clock-tree buffers     1.222        1.246        1.525
Clock gates            0.001        0.003        0
Registers              3.299        2.074        3.096
Hold buffers           0.082        0.017        0.055
Other repair buffers   0.564        0.054        0.602
Logic                  1.714        0.088        0.114
Spares                 0.097        0.068        0.030
=====================  ===========  ===========  ===========

Hold buffers are many (1,975 in a tile, 4,168 in the update partition,
1,418 at the top) but draw under 0.1 mW a level, because most sit on
memory inputs and port paths that move seldom. Leakage at TT is
0.80 mW in a tile, of which 0.77 mW is the memories', so threshold
recovery on the cells has almost nothing to gain.

6. Registers That Load Seldom
=============================

A register with an enable keeps a hold multiplexer and is clocked in
every cycle that its clock runs. The tile's engine and the update
partition's mix datapath sit behind coarse gates that stay open
through the whole pair phase and the mix phases, and every other
register is on the free clock. The following table counts, per unit,
the registers whose synthesized name marks an enable (``$_DFFE_``,
``$_SDFFE_``), which load in some cycles only, and the power of their
own cells (mW).

=========================  ======  ========  =========  ==============
Unit                       All     Enabled   Share      Enabled, mW
=========================  ======  ========  =========  ==============
Tile engine relays         1,307   1,307     100%       0.727
Tile product capture       862     862       100%       0.500
Tile engine stages         454     427       94%        0.237
Tile pair and gather path  281     270       96%        0.336
Tile j-accumulate          210     209       100%       0.260
Tile registers             78      60        77%        0.069
Tile multiplier units      1,147   0         0%         0
Update mix components      1,743   765       44%        0.527
Update output              648     530       82%        0.035
Update mix control         835     195       23%        0.152
Update registers           111     90        81%        0.108
Top atom path              934     780       84%        0.938
Top pair path              790     635       80%        0.781
Top distributor            349     344       99%        0.424
Top dipole path            300     299       100%       0.360
=========================  ======  ========  =========  ==============

A tile holds 3,135 such registers of 4,339, the update partition 1,580
of 3,345 and the top 2,307 of 2,687.

7. Levers and Predicted Savings
===============================

The following table sizes each lever from the tables above. The
memories' clock energy dominates, so clock gating of the memories
comes first. Register gating can at most save the enabled registers'
clock share in the cycles that they do not load, and the other levers
touch classes that draw under 1 mW a level.

============================================  ============================================  ====================
Lever                                         Basis                                         Predicted saving
============================================  ============================================  ====================
Memory clock gating (one gate per memory)     Liberty clock energy times the cycles         96 mW at the slice
                                              without an access (section 3)                 (21.4 mW a tile,
                                                                                            10.6 mW update)
Register groups behind gates of their own     About three quarters of the enabled           about 5 mW at the
                                              registers' 3.3 mW a tile and 0.8 mW in the    slice
                                              update partition
Clock tree (clusters, buffer sizes)           1.2 to 1.5 mW a level, switching mostly       under 1 mW
Hold and repair buffers                       0.1 and 0.6 mW a level                        under 0.5 mW
Threshold recovery                            0.03 mW of cell leakage a tile                none
============================================  ============================================  ====================

The saving of memory clock gating rests on the memories' abstract
views, whose clock energy is the same for every size and ignores the
chip enable, so it is an estimate. The low-power build's record
(``lp_build.rst``) compares each prediction with its result.
