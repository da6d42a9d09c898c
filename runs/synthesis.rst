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
its functional constraints at 1000 ps, with ``PAIR_INTERVAL`` at 4, by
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
All cells                       21,519       15,959       7,850
Logic cells                     21,509       15,952       7,841
Registers                       4,339        3,345        2,687
SLVT share of cells (%)         12.5         16.1         0.7
Standard-cell area (um2)        3,215.2      2,349.8      1,336.8
Macro area (um2)                1,664.0      3,783.8      none
Estimated slack (ps)            3            6            15
Unrepaired slack (ps)           -11.0        -17.6        -35.3
==============================  ===========  ===========  ===========

The slice comes to 4 x 21,519 + 15,959 + 7,850 = 109,885 cells before
scan, clock tree and repair, against the planned 125,000. Every level
stays under the SLVT cap of 35%.

3. Worst Paths
==============

The estimated and the worst unrepaired paths of both partitions run
through the shared multipliers, the dot-product unit of the tile's pair
engine (``u_engine.u_dot``) and the mix of the update partition
(``u_mix.g_component[0].u_mult``). At the top the worst unrepaired path
starts at ``dipole_ready``, a port with a large fan-out that layout will
buffer:

::

    Endpoint u_dipole_path.u_record_fifo.head_data[0]$_DFFE_PP_/D, slack -35.3
    Startpoint dipole_ready, rising edge of clk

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
comparison of that change alone. The figures of section 2 come from the
RTL as it stood at the end of this work, after further edits to the
tile, update and top sources.

4. Equivalence and Constraints
==============================

Each netlist was proved equal to its RTL with ``scan_en`` held at 0 and
``scan_out`` removed, by ``$(call equiv,LEVEL,NETLIST,OUTDIR)``. All
three ended with exit code 0 (equivalent), the top with its two
partitions and the tiles' and update's memories compared at their pins.

The placed tile netlist with stitched chains, taken from the layout
flow, was first checked against the RTL in one job guided by the
synthesis stages. That job had not ended after 31 minutes and was
stopped. The proof was then split into the RTL against the synthesized
netlist and the synthesized netlist against the placed one with
registers paired by name, and both steps ended with exit code 0 in
under 10 seconds together.

The early sign-off run on each synthesized netlist
(``signoff run signoff/LEVEL.toml --early build/synth/LEVEL/synth.v``)
passed lock, sdc, constrained and exceptions in both modes at all three
corners, ending in SIGNOFF PARTIAL. At the top the partitions had no
Liberty yet, so paths into and out of them were not judged, and the ten
partition scan outputs had no driver. Once the layout flow had written
the slow view of the tile alone, the top's early run stopped with an
error at the typical corner:

::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner TT: there is no file build/ids_tile/ids_tile_typical.lib

The top's early checks therefore need all three views of each partition,
or none. With the views pointed at an empty folder the run passed again.

5. Not Checked
==============

Slack after placement, clock tree and routing, crossings, scan, and the
netlists' simulation were not run. The memory timing rests on their
typical-only views, so the macro figures are estimates.

6. Choice of the Pair Interval
==============================

The tile's size follows the pair interval, and the plan sets the
interval, within 4 to 8, to come nearest the estimates. The tile was
synthesized alone at three settings with the same script and
constraints, before the reset and assertion changes that took the tile
at interval 4 from 21,558 to 21,519 cells. The following table gives the
figures.

==========  ========  ==========  ===========  ==============  ==============
Interval    Cells     Registers   SLVT (%)     Multipliers     Bound (cycles)
==========  ========  ==========  ===========  ==============  ==============
4           21,558    4,338       11.4         7               14,500
6           19,223    3,888       10.1         5               21,000
8           17,499    3,580       8.7          4               27,500
==========  ========  ==========  ===========  ==============  ==============

Interval 4 comes nearest the tile's estimate of 24,000 cells, and the
update partition and the top do not depend on it, so the package sets
``PAIR_INTERVAL`` to 4.
