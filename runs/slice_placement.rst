.. --------------------------------------------------------------------
.. slice_placement.rst
.. First placement of the slice top
.. --------------------------------------------------------------------

=====================================
First Placement of the Slice Top
=====================================

1. Run
======

The top (``ids_slice``) was synthesized with its partitions as black
boxes and taken through the stage scripts of ``flow/slice/`` to a legal,
timing-driven placement, with four threads. The partitions were
represented by abstracts and slow-corner timing views that
``flow/slice/views.tcl`` wrote from the placed databases of ``ids_tile``
and ``ids_update``, one corner a session. Those databases came from the
partitions' own flow as it stood, before any clock tree or routing, so
every figure below that depends on partition timing or on the memories'
typical-only models is an estimate.

The following table gives the stages and their run times.

==============  =========================================  ========
Stage           Script                                     Time (s)
==============  =========================================  ========
views           ``views.tcl``, six sessions                13
floorplan       ``floorplan.tcl``                          1
scan            ``scan_swap.tcl``                          0
global          ``global_place.tcl``                       4
spares          ``spares.tcl``                             2
stitched        ``scan_stitch.tcl``                        1
placed          ``place.tcl``                              6
report          ``report.tcl``                             1
==============  =========================================  ========

2. Floorplan
============

The die follows from the partitions' placed outlines (tile 98.28 x
98.28 um, update partition 60.48 x 216.54 um). Every partition corner
lies on the 48 nm pitch of the M4 and M5 tracks, so that the partitions'
pins, ``u_tile1`` and ``u_tile3`` mirrored included, land on the top's
tracks. Each channel is the widest gap on that pitch within 12 um. The
following table gives the result from ``floorplan.rpt``.

==========================  ==========================
Figure                      Value
==========================  ==========================
Die                         283.230 x 233.820 um
Core                        281.070 x 231.660 um
West channel                11.976 um
East channel                12.000 um
Channels between tiles      11.976 um
Band above update           15.096 um
Band above tiles            23.1 um
``u_tile0``                 x 1.104, y 111.36, R0
``u_tile1``                 x 183.84, y 111.36, MY
``u_tile2``                 x 1.104, y 1.104, R0
``u_tile3``                 x 183.84, y 1.104, MY
``u_update``                x 111.36, y 1.104, R0
==========================  ==========================

The die is 4.8 um narrower and 3.8 um taller than the plan's estimate,
because the update partition came out 1.5 um taller than planned and
stands 8 um above the two tiles and their channel. That strip joins the
band over the tiles.

All 4,732 taps were placed by the script, since the channel rows are
narrower than 14 um and tapcell gives such rows beside a macro none.
The power mesh passes the supply connectivity check on both nets. Feed
points for the static drop analysis are written to
``feed_points.txt``: 143 a net, on every second M7 strap, every 21.6 um
along it. The 21.6 um pitch of the chip grid above the slice is an
assumption.

3. Spare Groups
===============

The first spare script placed groups by a greedy cover of sampled row
points. It needed 45 groups and 2.9% of the cell area, because it put
groups off the centre lines of the channels. The groups now stand at
even steps on the centre line of each corridor (three band pieces, two
upright and two cross channels), with each step the longest that keeps
the corridor's corners within 14.5 um. The following table compares the
two.

=========================  ============  ============
Figure                     Greedy        Corridors
=========================  ============  ============
Groups                     45            39
Full groups                32            27
Groups without a flop      13            12
Spare area (um2)           52.3          45.1
Share of cell area         2.9%          2.5%
Farthest row site (um)     14.67         13.50
=========================  ============  ============

Design review finding DR-10 expected about 31 groups. The band over the
tiles is 23.1 um tall rather than 15 um, so it takes six groups on each
side of the update partition where a 15 um band would take four, and
half a micron of the reach is kept for legalization. The share stays above 2% even with the
channels alternating full groups and groups without a flop.

4. Scan
=======

2,683 plain flops were swapped for scan flops after the floorplan, and
the four DFFASRHQN flops of the two reset synchronizers stayed out. The
chains were stitched after the first global placement, with the spare
flops among them:

::

    chain 10 clk        2548 flops,  27 spare, 4161 um, ends on spare_1_flop
    chain 11 ring_clk    162 flops,   0 spare, 394 um, ends on u_ring_node.ring_out_valid$_SDFF_PP0_

Both chains start and end near the west scan pins. The three
synchronizer first stages that the script finds (``u_bus_master``
request, ``u_ring_node`` acknowledge and core reset state) are kept off
the chain ends.

5. Results
==========

The following table gives the placed top from ``placed_summary.txt``,
timed at SS with ``constraints/ids_slice_func.sdc`` and ideal clocks.

=========================  ===================================
Figure                     Value
=========================  ===================================
Setup WNS / TNS            +66.6 ps / 0.0 ps (target -50 ps)
Hold WNS, ideal clocks     -10.7 ps
Cells, without taps        10,877
Flops                      2,714
Buffers                    2,657
Spare cells                378
Cell area                  1,838.6 um2
Band use                   25.7%
West channel use           18.6%
East channel use           4.8%
Cross channel use          1.4%, 1.3%
=========================  ===================================

No setup path fails. The worst runs from a pair port through the
control-slot decode to ``pair_ready``:

::

    Startpoint: pair_data[5] (input port clocked by clk)
    Endpoint: u_pair_path.pair_ready$_SDFF_PP0_
                                  66.6   slack (MET)

Seven partition pins of the gather interface exceed their slew limit,
at worst 352 ps against 279 ps at ``u_update/gather_field3[48]``. The
slew is set by the tile's output driver and the pin loads of both
partitions across the 12 um channel, which the top cannot buffer.

Most buffers sit on long nets that cross a partition, where no row is
free: pair records to the tiles, the broadcast to all four tiles and
``scan_en``.

6. Not Checked
==============

The clock tree, hold repair, routing, shift-mode timing, static drop and
the early sign-off run were not run. The views rest on placed, not
routed, partitions. The partition abstracts close M5 over their whole
area, and the mesh's V5 cuts land on the partitions' M5 supply pins
inside that obstruction, which the routing checks at sign-off have not
yet judged.
