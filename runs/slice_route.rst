.. --------------------------------------------------------------------
.. slice_route.rst
.. Clock tree, routing and stream-out of the slice top
.. --------------------------------------------------------------------

=======================================
Clock Tree and Routing of the Slice Top
=======================================

1. Run
======

The top (``ids_slice``) was built again from its floorplan and taken
through placement, the clock trees, global and detailed routing, fillers
and the stream-out with the stage scripts of ``flow/slice/``, on four
threads. The partitions were represented by views that
``flow/slice/views.tcl`` wrote from their routed databases, one corner a
session, and by their abstracts. The abstracts equal those that placed
the top before, so the floorplan stands. The top was still rebuilt from
the floorplan, because the placement stage gained port buffers and cell
padding (section 4).

The following table gives the stages and their run times.

==============  =========================================  ========
Stage           Script                                     Time (s)
==============  =========================================  ========
views           ``views.tcl``, six sessions                17
floorplan       ``floorplan.tcl``                          0
scan            ``scan_swap.tcl``                          1
global          ``global_place.tcl``                       2
spares          ``spares.tcl``                             2
stitched        ``scan_stitch.tcl``                        0
placed          ``place.tcl``                              4
cts             ``cts.tcl``                                7
grouted         ``global_route.tcl``                       5
final           ``route.tcl``                              4
report          ``report.tcl``, final stage                2
gds             ``gds.py``                                 11
==============  =========================================  ========

2. Partition Clock Views
========================

Each partition's view states the earliest and latest clock insertion
inside it. The following table gives them for a sharp edge at the clock
pin.

==============  ==================  ==================
Partition       SS (ps)             FF (ps)
==============  ==================  ==================
``ids_tile``    120.0 to 234.6      69.1 to 128.4
``ids_update``  121.9 to 174.3      71.7 to 97.9
==============  ==================  ==================

An earlier routing of the tile gave 174.7 to 316.5 ps at SS. The top's
tree stage therefore depends on the views, and the top must be run
again whenever a partition is.

3. Clock Trees
==============

The tree builder made one tree for ``clk`` from the west pin to 2,548
registers of the top and the five partition clock pins, and one for
``ring_clk`` to 164 registers. It takes each partition pin's insertion
from the view, but landed the tile pins 29 to 49 ps earlier than the
middle of their range at SS:

::

    slow   clk       registers  2548  mean  402.7  min  400.3  max  438.0 ps
    slow   u_tile0   pin  176.8  insertion  120.0 to  234.6  ... middle  -48.6 ps from the top's mean
    slow   u_tile3   pin  195.9  insertion  120.0 to  234.6  ... middle  -29.4 ps from the top's mean
    slow   u_update  pin  243.0  insertion  121.9 to  174.3  ... middle  -11.6 ps from the top's mean

The tree stage now puts a BUFx2 in front of each partition clock pin
whose middle comes more than 15 ps early at SS, and measures again.
``u_tile0`` took two buffers, the other tiles one each and the update
partition none. The following table gives the balance on the routed and
extracted top, as the middle of each partition's insertion range against
the mean arrival at the top's own registers.

==============  ==========  ==========
Sink            SS (ps)     FF (ps)
==============  ==========  ==========
``u_tile0``     +12.8       -1.9
``u_tile1``     -8.9        -10.7
``u_tile2``     -4.7        -5.8
``u_tile3``     -1.6        -2.5
``u_update``    -6.4        -5.3
==============  ==========  ==========

The top's registers on ``clk`` arrive from 362.8 to 386.7 ps at SS (mean
369.5 ps) and from 212.5 to 232.4 ps at FF. Those on ``ring_clk`` arrive
from 148.3 to 157.0 ps at SS.

4. Findings
===========

**Ports without buffers.** The first timing and layout sign-off run of
the routed top failed one item:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 72 ports meet logic with no buffer or pad between:
            pair_data[0], pair_data[100], pair_data[101], pair_data[102], pair_data[103] and 67 more

Pair bits that got no hold buffer fed their port registers and the
control-slot decode straight from the pin. The placement stage now
buffers every port before design repair (310 inputs and 105 outputs),
and the electrical check passes all 13 items.

**A short beside crowded gates.** The rebuilt top left one M2 short
after both detailed routing passes, between two nets that feed a row of
abutting OA332x1 gates in the west channel. The partitions met the same
fault. Two sites are now kept free on each side of every AO331, AO332,
OA331 and OA332 gate before each legalization, and the router finishes
in one pass with no marker (4 s, against 58 s for the two passes).

**Final timing without wires.** The first report of the routed stage
timed the top without wire parasitics, because the extraction reaches
the timer only through a SPEF. It showed the partitions up to 84 ps
late against the top's registers and hold 12.3 ps short at FF. The
report now writes ``final.spef`` and reads it for each corner, and the
same layout then read balanced within 4 ps with hold met. The report's
worst slack also took the first path group alone, which was the
asynchronous one; it now takes the worst of all groups.

5. Results
==========

The following table gives the top at each stage from the stage reports.
Placement is timed at SS alone with ideal clocks, the tree stage on
placement estimates, global routing on its routes, and the final stage
on extracted wires.

=====================  =========  =========  =========  =========
Figure                 Placed     Tree       Global     Final
=====================  =========  =========  =========  =========
Setup WNS, SS (ps)     +67.7      +28.6      +57.7      +66.6
Hold WNS, SS (ps)      +15.3      +32.1      +45.1      +45.8
Setup WNS, FF (ps)     not run    +244.0     +262.0     +266.5
Hold WNS, FF (ps)      not run    +10.0      +11.3      +11.8
TNS, setup and hold    0          0          0          0
Cells, without taps    10,535     11,710     14,007     14,007
Buffers                2,335      3,510      5,807      5,807
Cell area (um2)        1,795.9    1,874.8    2,090.3    2,090.3
Overflow               not run    not run    0          0
Router markers         not run    not run    not run    0
=====================  =========  =========  =========  =========

Global routing stops the stage on any overflow, so its completion
stands for an overflow of zero. The tree stage added 1,017 hold buffers
and global routing 312, most of them on the port registers, whose hold
check counts from the mean arrival and loses about 5% of the 385 ps
latency to the early and late derates. Design repair on the global
routes added 1,985 buffers on nets that run into or over the
partitions.

A timing and layout sign-off run on the final database gave the
following figures.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func, SS                  +68.6 ps
Hold slack, func, SS / FF              +45.2 ps / +11.4 ps
Setup slack, shift, SS                 +499.7 ps
Clock latency, top registers           385.2 ps
Clock skew, top registers              26.1 ps
Port register skew                     3.8 ps (limit 50 ps)
Clock slew at TT                       26.0 ps (limit 60 ps)
Router violations, opens, shorts       0, 0, 0
Static drop, VDD / VSS                 0.53% / 0.51% (limit 1.5%)
Utilization, cells and blocks          87.0%
Wire length                            147,408 um
=====================================  ============================

6. Not Checked
==============

The partition views rest on the memories' typical-only models, so every
figure that depends on partition timing is an estimate. The top was
timed by the partitions' views, not flat, so paths inside the
partitions and the 4 to 6 ps that flat timing usually loses at their
boundaries are not in these figures. The static drop was fed over all
M7 supply pins, since the sign-off configuration gives no feed points.
The whole sign-off run and its levels check are reported in
``signoff_ids_slice.txt``.
