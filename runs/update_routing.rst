.. --------------------------------------------------------------------
.. update_routing.rst
.. Update partition global routing and memory floorplan
.. --------------------------------------------------------------------

=====================================
Update Partition Routing
=====================================

1. Run
======

The update partition went through the same clock tree, global routing
and detailed routing stages as the tile, four threads a run. Its first
global route overflowed and did not converge:

::

    GRT-9012  26% of the die asks for more than detailed routing can fill,
              up to 335% near (14.8, 173.3) um; 12170 gcell edges short of free tracks
    GRT-1285  867 nets must cross the edge of the area from (0.0, 0.0) to
              (18.8, 173.8) um, but the router counts 462 tracks across it

The field memories stood in one unbroken column from the south edge to
168 um, with the dipole memory above the western strip. The memories
block M2 to M4, and M5 runs north and south, so no wire could cross the
column sideways. Every net of the western strip, which holds the field
memories' pins and the reduction, left it through a 3 um gap under the
dipole memory.

2. Floorplan Changes
====================

Each change was judged at global routing. The changes add up down the
following table, except the eastward shift and the turned memory, which
were taken back. The table gives the overflow after each.

==================================================  ==============  ===============
Change                                              Die over 115%   Edges short
==================================================  ==============  ===============
Unbroken column, dipole memory north-west           26%             12,170
Dipole memory north-east                            25%             11,679
Column 3.2 um east, routing adjustment 0.10         27%             11,828
Upper field memory turned to face east              25%             12,433
Placement density 0.45 instead of 0.62              23%             10,901
16 um channel between the field memories            15%             3,518
30 um channel                                       10%             26
Polarizability memory level with the upper field    8%              0
Two 15 um channels, below and between the fields    7%              0
==================================================  ==============  ===============

Moving the dipole memory only moved the crossing point, and turning a
memory or widening a strip moved the traffic between the strips. A
channel through the column, in which M2 and M4 cross it, was the first
change that worked. With one wide channel the gather data of tiles 2 and
3, whose pins lie level with the lower field memory, took a detour of
about 300 um of wire (61 fF, 365 ps of slew) and setup missed by 186 ps
after repair. Two 15 um channels, one at the south edge level with
those pins and one between the field memories, kept the detours short.
The partition then routed with no marker:

===============================  ==============
Figure                           Value
===============================  ==============
Setup slack, SS, extracted       +13.0 ps
Hold slack, FF, extracted        +1.3 ps
Cells                            22,949
Buffers                          5,598
Cell area, utilization           3,231 um2, 54.2%
Router markers                   0
Detailed routing                 about 4 min
===============================  ==============

3. Port Buffers
===============

The tile's first sign-off run asked for a buffer on every port, and
every memory for a clock buffer of its own. With both, the update
partition's global routes missed setup by far more than the placement
estimates showed, and the stage stopped:

::

    before repair:  setup_wns_slow_ps -242.66   setup_tns_ps -10578.5
    after repair:   setup_wns_slow_ps -185.57   setup_tns_ps -1987.8
    Error: setup misses by -185.57 ps at SS on global routes, more than 10 ps

The worst paths run from the mix's field and operand registers through
nets of 29 to 61 fF that detour round the column. The following
attempts did not reach the 10 ps bar.

=====================================================  ===============
Attempt                                                Setup SS, after
=====================================================  ===============
As the tile                                            -185.6 ps
Pin swaps allowed in repair on global routes           -54.1 ps
Pin swaps, setup repaired again after hold repair      -55.2 ps
Pin swaps, a second repair on the rerouted design      -153.7 ps
Setup margin of 40 ps at the clock tree                -70.8 ps
Setup margin of 40 ps, pin swaps                       -150.2 ps
=====================================================  ===============

Pin swaps rebuild logic that the equivalence check wants kept, as the
update partition's placement record shows, so the flow keeps the logic.

The floorplan check then showed that the dipole memory's pins faced the
upper field memory 9.9 um away, against the 14 um of rows that a pin
edge needs. The column was moved 4.32 um west to give them 14 um. Its
western strip became 13.4 um wide, and the global routes met setup with
+9.8 ps after repair. The partition routed with no marker:

===============================  ==============
Figure                           Value
===============================  ==============
Setup slack, SS, extracted       -16.6 ps
Setup TNS                        -53.2 ps
Hold slack, FF, extracted        +10.4 ps
Cells                            23,698
Buffers                          6,084
Cell area, utilization           3,289 um2, 54.7%
Router markers                   0
Detailed routing                 303 s
===============================  ==============

The worst path runs from a rounding register of the mix to the
broadcast output ``bcast_nu[40]`` through its new port buffer. The
floorplan check fails on the two field memories, whose pins now face
13.4 um of rows. Within the 61.02 um width the two strips and the gap
before the dipole memory cannot all reach 14 um (they need 61.44 um),
so either the partition grows by at least 0.5 um or the rule is eased
for this edge.

4. Sign-off Runs
================

The layout of section 3 went through one whole sign-off run
(``signoff_ids_update.txt``). It passed 21 checks, with setup slack of
+1.0 ps at SS, hold slack of +9.8 ps at FF, 41 ps of clock skew, 10 ps
of port skew, 0.48% of static drop and no router or deck marker. It
failed these:

::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]]: scan_out[0]
    fail macros: 14 of 396 macro inputs differ from the synthesised netlist: u_permanent_ram.u_macro/wd_in[112] ...
    fail slew/func/SS: 51 pins over; worst u_mix.g_component[0].u_mult.p[2]$_DFF_P_/D 0.6744 ns (at most 0.32)
    fail slew/func/TT: 60.52 ps (at most 60), u_mix.g_component[0].round_quotient[17]$_DFF_P_/CLK; 4 of 3399 pins over
    fail synth/test=workload: Assertion failed in ids_slice_tb.dut.u_tile1.gather_after_clear

The signal slews sit on nets that detour round the column on the
detailed routes, after the last design repair, which ran on global
routes. The clock slew misses by 0.5 ps at four pins. The scan output's
drivers and the 14 memory inputs were not diagnosed; the same two
findings stood in an earlier run on the layout of section 2, which had
no port buffers, so they do not come from the routing stages. The bank
clear assertion fails in all ten tests on the synthesized netlist,
before any layout.

5. Not Checked
==============

The stage report of the global routes routes afresh in its own session
and reads -100.1 ps where the stage itself read +9.8 ps, so only the
stage's own figure is given above. The update partition's utilization
of 54.7% is over the 52% planned for it, with 6,084 port, repair and
hold buffers.
