.. --------------------------------------------------------------------
.. tile_routing.rst
.. Tile clock tree, routing and first sign-off run
.. --------------------------------------------------------------------

=====================================
Tile Routing and Sign-off
=====================================

1. Flow
=======

Three stages follow placement, each with its own database, DEF and
netlist under ``build/ids_tile/``. The clock tree stage builds the tree
on M5 wire values with a BUFx12 root, repairs setup and hold against it
with SS and FF loaded, and sources the functional constraints again once
the tree stands, so that port budgets count from its mean arrival. The
global routing stage routes on M2 to M5, repairs on those routes and
stops on overflow or on a setup miss over 10 ps. The routing stage
routes in detail, checks antennas, fills the rows and writes
``final.odb``, ``final.def`` and ``final.v``. The layout viewer then
merges the kit's cell layouts into ``final.gds``, and the abstract and
the SS, TT and FF timing views are written in one session each.

Every run used four threads. From placement to GDS the tile takes about
40 s: clock tree 9 s, global routing 8 s, detailed routing 5 to 9 s,
GDS 4 s and views 10 s.

2. Routing Markers
==================

The first detailed route left seven markers. Three lay where the table
memories stood on the dipole copy with no gap, so that the supply bars
along their edges met:

::

    Metal Spacing  VDD VSS  (27.798, 43.056) - (42.236, 43.104) on M4
    Metal Spacing  _04532_ inst:u_dipole.u_macro  (42.296, 43.104) on M4

The stacked memories now stand 0.54 um apart. The other markers were M2
shorts at AO332x1 and OA332x1 gates, eight-input cells whose pins crowd
one narrow cell (1,200 of them in the tile). A site of padding on each
side left three; two sites left one short and, as the placement moved,
eight markers at one field bank's write data pins:

::

    Corner Spacing   _05584_ VDD  (9.392, 46.776) on M4
    Metal Spacing    _05584_ inst:g_bank[1].u_bank.u_macro  (9.340, 46.752) on M4

The router had dropped a via from M5 onto each of two pins of one net
at the bank's edge, and the via's M4 landed beside the ends of the
bank's supply bars. A 0.3 um strip along each memory's pin edge is now
closed to M5, so pins are entered on M4 from outside. The last short
again sat at an OA332x1 under an M3 supply strap, where its M2 pins
cannot be reached from above, as did every earlier short. Those gates
are now moved out from under the straps before each legalization. Of
the 405 found there after the tree, 96 are left after global routing,
where the legalizer finds no room beside the strap. Routing then closed in the
first call, in 3.5 s.

===============================================  ========  ===========
Change                                           Markers   Route time
===============================================  ========  ===========
First route                                      7         16 s
Gap between stacked memories, one site padding   3         213 s
Two sites of padding                             9         19 s
M5 kept off the memory pin edges                 1         98 s
Gates moved from under the M3 straps             0         5 s
===============================================  ========  ===========

Two further calls of the router, with other seeds or with the marked
nets stripped, never moved a marker, since each knot was fixed by the
placement around it.

3. First Sign-off Run
=====================

The first sign-off run took the layout with one short and failed six
checks. Beside the short (routing, lvs) and the run record, these were:

::

    fail port_buffers: 139 ports meet logic with no buffer or pad between
    fail port_skew/func/SS/clk: 0.050659 ns (at most 0.05), gather_read_atom[3]$_DFFE_PP_/CLK
    fail slew/func/TT: 199.8 ps (at most 60), u_jacc.pending_value[22]$_DFFE_PP_/CLK
    fail constant_output: seq_overflow

The clock slew came from the memories' clock pins, which had been hung
straight on the nearest leaves of the tree: the pins and their wire
slowed three leaves. Each memory now has a BUFx4 of its own on its
leaf, and the tree aims at 80 ps at SS. Every port now has a buffer.
Port skew read 6 ps in the next run. The constant output is
the reserved overflow flag of the metal-only respin, tied low in A0 by
design, and needs an entry in the sign-off configuration.

4. Results
==========

The following table gives the tile's figures after each stage, from the
stage's own report (placement and tree on placement estimates, global
routing on its routes, the final stage on extracted wires).

============  =========  =========  =========  =========  ========  ========  =============
Stage         Setup SS   Hold SS    Setup FF   Hold FF    TNS       Markers   Cell area,
              (ps)       (ps)       (ps)       (ps)       (ps)                utilization
============  =========  =========  =========  =========  ========  ========  =============
Clock tree    +7.1       +24.9      +188.3     +15.0      0         not run   3,920 / 53.6%
Global route  +13.9      +37.4      +193.9     +7.0       0         not run   3,952 / 53.9%
Routed        +17.3      +37.3      +195.3     +6.9       0         0         3,952 / 53.9%
============  =========  =========  =========  =========  ========  ========  =============

Global routing ends with no overflow against the real tracks. Against
the capacity less the 25% adjustment, 39 gcell edges exceed by 40
tracks after repair, all with free tracks. The tile has 26,007 cells,
of which 3,027 are buffers (port, repair and hold buffers) and 800 are
spares, with 35,443 fillers.

The second sign-off run, on this layout, passed 26 checks and failed one
(``runs/signoff_ids_tile.txt``). Its figures agree with the flow's own
to within 5 ps:

==========================  ===========  ===========
Figure                      Sign-off     Flow
==========================  ===========  ===========
Setup slack, SS             +22.5 ps     +17.3 ps
Hold slack, FF              +7.9 ps      +6.9 ps
Hold slack, SS              +37.1 ps     +37.3 ps
Clock latency, SS           206 ps       not reported
Clock skew                  20 ps        not reported
Port skew                   6 ps         not reported
Clock slew, TT              32.8 ps      not reported
Static drop                 0.88%        not run
Power                       38.6 mW      not run
Router and deck markers     0 and 0      0
Utilization                 54.5%        53.9%
==========================  ===========  ===========

Sign-off counts the taps into utilization, which the flow's report
leaves out.

5. Not Checked
==============

The kit has no antenna rules, so the antenna check passes by
construction. The deck ran on 36 of the die's 121 windows. Memory timing
and power rest on typical-only views and are estimates. The timing
views of the tile were written but not checked against its layout,
and the constant output still fails the structure check.
