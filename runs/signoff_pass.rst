.. --------------------------------------------------------------------
.. signoff_pass.rst
.. First whole sign-off pass of every level
.. --------------------------------------------------------------------

=====================================
First Sign-off Pass
=====================================

1. Runs
=======

Every level was built again from synthesis to GDS with the stage
scripts, four threads a run, and went through one whole ``signoff run``
in both modes (``make signoff-ids_tile``, ``make signoff-ids_update``
and ``make signoff-ids_slice``). The layout of all three levels takes
about six minutes, most of it the update partition's detailed routing
(about two minutes). A partition's sign-off run takes 11 to 14 minutes
on four threads, and the top's about 15 minutes on eight
(``TOOL_THREADS=8``), most of it the mutants and the DRC deck on the
merged stream.

2. Update Partition
===================

The earlier run of the routed update partition failed five checks (see
``update_routing.rst``). Three changes followed, each judged on the
router's figures and then by sign-off.

**Scan output tie.** The RTL ties ``scan_out`` low, and synthesis gave
its tie cell one net with 14 data inputs of the permanent field memory
(``wd_in[112]`` to ``wd_in[125]``, whose bits are constant). Stitching
moved the port onto the chain's last flop but left that net with the
port's name, so the written netlist joined the chain to the memory
inputs. This explains the structure failure (two drivers on
``scan_out[0]``), the equivalence failure on those 14 pins, and the
undecided registers of the RTL check. The stitching script now renames
a tie net that keeps other loads. All three checks pass.

**Width.** The core grows from 61.02 to 64.26 um (1,190 sites), so that
the routed partition comes to 51.9% against the specification's 52%
(54.7% before). The field memories' pin edges now face more than 14 um
of rows, and the floorplan check passes. The check holds a placed
partition to its target less the growth that the clock tree, port and
hold buffers bring (3.5 points here), and a routed one to within one
point.

**Clock skew.** With the wider core the first whole run failed two
checks:

::

    fail hold/func/FF: -0.016027 ns (at least 0), u_mix.mix_atom[5]$_SDFFE_PP0P_/QN
         to u_mix.round_atom[5]$_DFF_P_/D; 4 of 7124 endpoints miss
    fail port_skew/func/SS/clk: 0.051777 ns (at most 0.05),
         u_mix.bcast_atom[5]$_DFF_P_/CLK at 0.281, mean 0.2292

The capture flop's leaf buffer (``clkbuf_leaf_8_clk``, east of the field
column at x = 36.8 um) hung on a branch driver west of it (x = 13.7 um).
The tree builder saw 11.6 ps of skew, but the routed branch detours
round the column, and the leaf came 87 ps late at FF. The builder spends
skew on setup unless it is bounded, so the update partition now builds
its tree with ``-max_skew 25``. Both checks then pass, with 18.2 ps of
port skew.

3. Repair on Extracted Wires
============================

The routed database is now saved before extraction, and a stage of its
own (``flow/eco.tcl``) reads the extracted SPEF at SS and FF, repairs
slew, setup and hold with a hold margin of 5 ps, and routes the touched
nets again. It re-routed 140 nets in the tile and 630 in the update
partition, with no router marker in either.

The partitions' timing views lacked wire delays, because the timer sees
extracted wires only once they are read back from SPEF (LPN-0014 in the
view log). The view script now writes and reads a SPEF of each corner.

4. Partition Results
====================

Both partitions gave SIGNOFF PASS (``signoff_ids_tile.txt`` and
``signoff_ids_update.txt``). The following table gives the main figures
of those runs, the tile's from its run with the setup margin of
section 6.

=========================  ===============  ===============
Figure                     ``ids_tile``     ``ids_update``
=========================  ===============  ===============
Setup slack, SS            +45.2 ps         +11.2 ps
Hold slack, FF             +13.6 ps         +14.2 ps
Port skew, SS              4.9 ps           18.2 ps
Worst signal slew, SS      229 ps           240 ps
Static drop, VDD / VSS     0.87% / 0.44%    0.47% / 0.20%
Cell area                  3,955 um2        3,291 um2
Utilization                53.9%            51.9%
Power, workload            38.6 mW          23.3 mW
Checks                     27 pass          27 pass
=========================  ===============  ===============

Utilization counts cells and macros over the core, without the well
taps; sign-off's own figure, which counts the taps too, reads 54.5% for
the tile.

5. Slice Top
============

The top's first whole run on these partitions passed every check up to
the static drop, which failed on both rails:

::

    fail drop/VDD: 2.46 % (at most 1.5), 17.2 mV at u_update (152.679, 109.374)
    fail drop/VSS: 3.1586 % (at most 1.5), 22.1 mV at u_tile1 (249.945, 170.22)

A run of the drop alone had read 0.53%, because it did not count the
partitions' power. The whole run counts each tile at the 38.6 mW of its
own run, which reaches the partition through the V6 cuts under the M7
straps, the M6 straps and the V5 cuts onto the partition's M5 pins.
Each step below was a top layout and a run of the power and drop checks
alone, with the partitions' power counted.

=============================================  =============  =============  ========
Top grid                                       VDD            VSS            Markers
=============================================  =============  =============  ========
M6 0.288 um every 10.8 um, M7 0.544 um / 10.8  2.46%          3.16%          0
M6 0.576 um every 5.4 um                       1.54%          1.52%          96
The same, M6 off the partitions' edges         1.56%          1.63%          0
M6 0.72 um, M7 1.088 um / 10.8                 1.40%          1.46%          0
M6 0.544 um / 5.4, M7 0.544 um / 10.8          1.58%          1.64%          0
M6 0.544 um / 5.4, M7 0.544 um / 5.4           1.39%          1.47%          0
=============================================  =============  =============  ========

The drop follows the number of V5 and V6 cuts more than the metal. The
96 router markers of the second layout lay where M6 straps crossed the
partitions' north and south edges, and the cuts onto the M5 pins broke
M4 and M5 spacing there; the straps now keep clear of every partition
edge. M6 every 2.7 um cannot keep clear of all the edges, and left 82
markers.

The layout with M6 at 0.72 um passed every check but the DRC deck,
which found four rule classes that stock blocks do not break:

::

    fail rule/M4.W.2: 394 of 'Max. vertical width of M4 : 480nm' at (110.43, 126.38) in ids_slice ...
    fail rule/M4.W.3: 1427 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    fail rule/M6.W.2: 86 of 'Max. vertical width of M6 : 640nm' at (150.94, 126.38) in ids_slice ...
    fail rule/M7.W.2: 56 of 'Max. horizontal width of M7 : 640nm' at (111.78, 116.91) in ids_slice ...

The M6 and M7 straps were wider than the deck allows, and the stacks
from the M3 straps of the channels up to M6 drew M4 pads as tall as the
M6 strap. With M6 at 0.288 um those pads were 12 times M4's minimum
width, which explains the M4.W.3 markers of the earlier top layouts
too. The straps are now 0.544 um on both layers, every 5.4 um, and the
stacks from M3 keep M4 and M5 at minimum width (the last row of the
table).

6. Flat Timing
==============

Flat timing of the whole slice (``make flat-timing``) first read -3.5 ps
of setup at SS on one endpoint inside ``u_tile0``
(``u_engine.u_dot.g_unit[2].u_mult.p[40]``), where the tile alone read
+38.8 ps. The clocks agreed within a few picoseconds, but four majority
gates of the carry chain read about 10 ps slower each. The timer's delay
report gives the cause:

::

    Inputs that switch together: delay 11.45, slew 4.99

The timer counts inputs of one gate that carry one signal as switching
together, and does so in the flat session only. With that modelling
turned off, the flat session read +22.3 ps, which confirms the cause.
The tile's repair on extracted wires now keeps 45 ps of setup margin.
It resized 124 cells, the tile reads +42.4 ps alone and still gives
SIGNOFF PASS, and the flat session meets setup with +2.8 ps.

The rebuilt top then showed 149 port registers missing hold at FF by up
to 12.1 ps in the flat session. Their input delays count from the mean
clock arrival, which the sign-off helper takes over every register of
the clock. Read flat, that mean takes in the partitions' registers,
which the tree reaches about 50 ps before the top's port registers. The
flat script now asks for the reference register among the top's own,
as in the top's timing, where the partitions are blocks. All four
sessions then pass. On the sign-off runs' netlists and SPEF the worst
figures are +5.1 ps of setup at SS and +9.2 ps of hold at FF.

7. Top DRC
==========

With the straps within the width rules, the top's last whole run
(``signoff_ids_slice.txt``) passes every check but one rule of the DRC
deck:

::

    fail rule/M4.W.3: 1427 of 'M4 vertical width may not be an even integer
         multiple of its minimum width' at (168.77, 214.51) in ids_slice ...

The same 1,427 markers stood in the run before, so they do not come from
the top's grid. Every one of them lies inside the outline of a memory
within a partition, which was checked by placing each partition's
memories from its own DEF at the partition's place and orientation. They
are the 0.216 x 0.096 um M4 landings of the partition grid's V4 cuts on
the memories' M4 supply pins, which are 0.096 um tall. Each partition's
own run treats its memories as black boxes and passes its DRC with the
same shapes; the top's run reads them inside the partitions' streams as
drawn metal. Naming each memory's LEF under ``[[macro]]`` in a copy of
the top's configuration did not change the count (a run of the DRC
alone). The item stands in ``signoff/pending`` as a fault of the
sign-off command.

8. Not Checked
==============

The DRC deck runs on a sample of windows at every level (36 of 121 in
the tile, 149 of 744 at the top); the other windows were not checked.
The slice's DRC markers of the rules that stock blocks also break were
counted but not read one by one.
