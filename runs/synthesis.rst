.. --------------------------------------------------------------------
.. synthesis.rst
.. First synthesis of the three levels
.. --------------------------------------------------------------------

=====================================
First Synthesis of the Three Levels
=====================================

1. Run
======

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) against
its functional constraints at 1000 ps, with ``PAIR_INTERVAL`` at 6, by
the synthesis command of ``tools/tools.mk``:

::

    $(SYNTH) ids_tile   build/synth/ids_tile
    $(SYNTH) ids_update build/synth/ids_update
    $(SYNTH) ids_slice  build/synth/ids_slice

At the top the two partitions are black boxes, so the top's figures are
its own cells only. The estimated slack counts the synthesis estimate of
placement, clock tree and port buffers with a 5% derate. The unrepaired
slack is timed with ideal clocks, fan-out wire loads and no buffering of
large nets, so it is pessimistic on wide enables.

2. Results
==========

The following table gives the figures from each level's ``cells.rpt``.
Logic cells exclude buffers, ties, memories and partitions. Areas
exclude the macros except where stated.

==============================  ===========  ===========  ===========
Figure                          Tile         Update       Top
==============================  ===========  ===========  ===========
Planned cells                   24,000       19,000       10,000
All cells                       19,447       15,405       7,850
Logic cells                     19,437       15,398       7,841
Registers                       3,571        3,183        2,687
SLVT share of cells (%)         17.4         14.4         0.7
Standard-cell area (um2)        2,745.3      2,287.6      1,336.8
Macro area (um2)                1,664.0      3,783.8      none
Estimated slack (ps)            1            18           15
Unrepaired slack (ps)           -120.5       -96.9        -35.3
==============================  ===========  ===========  ===========

The slice comes to 4 x 19,447 + 15,405 + 7,850 = 101,043 cells before
scan, clock tree and repair, against the planned 125,000. Every level
stays under the SLVT cap of 35%.

3. Worst Paths
==============

The estimated critical path of the tile runs through the scaling
multiplier of the pair engine (``u_engine.u_scale``), and that of the
update partition through the rounding of the mix. The worst unrepaired
paths start at ports with a large fan-out that layout will buffer:
``pair_valid`` in the tile, the synchronous ``rst_n`` in the update
partition and ``dipole_ready`` at the top.

::

    Endpoint interval_count[2]$_SDFF_PP0_/D, slack -120.5
    Startpoint pair_valid, rising edge of clk

The first run of the update partition had the atom and dipole ports at
550 ps, and its worst unrepaired path started at ``dipole_ready``, which
selects between pop and hold in all 63 bits of the four-entry output
skid buffer:

::

    Endpoint u_output.entry[5][59]$_DFFE_PP_/D, slack -173.2
    Startpoint dipole_ready, rising edge of clk

The budget of these ports was then lowered to 450 ps, because their top
registers sit in the band against the partition edge (Partition Port
Budgets, section 3). The RTL of the update partition changed between
the two runs, so the figures of section 2 are not a before-and-after
comparison of that change alone.

4. Equivalence and Constraints
==============================

Each netlist was proved equal to its RTL with ``scan_en`` held at 0 and
``scan_out`` removed, by ``$(call equiv,LEVEL,NETLIST,OUTDIR)``. All
three ended with exit code 0 (equivalent), the top with its two
partitions and the tiles' and update's memories compared at their pins.

The early sign-off run on each synthesized netlist
(``signoff run signoff/LEVEL.toml --early build/synth/LEVEL/synth.v``)
passed lock, sdc, constrained and exceptions in both modes at all three
corners, ending in SIGNOFF PARTIAL. At the top the partitions had no
Liberty yet, so paths into and out of them were not judged, and the ten
partition scan outputs had no driver.

5. Not Checked
==============

Slack after placement, clock tree and routing, crossings, scan, and the
netlists' simulation were not run. The memory timing rests on their
typical-only views, so the macro figures are estimates.
