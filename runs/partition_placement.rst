.. --------------------------------------------------------------------
.. partition_placement.rst
.. Placed partitions and the continuous integration run
.. --------------------------------------------------------------------

=====================================
Partition Placement
=====================================

1. Run
======

Both partitions were taken from a cold build through every stage with
``make ci``, four threads a run. The stages are synthesis, floorplan,
scan flop swap, first global placement, scan stitching by location,
spare groups, and placement (timing-driven global placement from the
first one, design repair, setup repair that keeps the logic, and
legalization). A second run from the same inputs gave byte-identical
databases. The following table gives the stage times in seconds.

============================  ========  ==========
Stage                         Tile      Update
============================  ========  ==========
Synthesis                     4         2
Floorplan                     1         0
Scan swap                     0         0
First global placement        6         7
Scan stitching                1         1
Spare groups                  3         2
Placement                     8         9
Reports                       1         0
============================  ========  ==========

2. Results
==========

The following table gives each partition's ``placed_summary.txt``,
timed at SS with its functional constraints, placement estimates of the
wires and ideal clocks. Cells exclude taps; utilization counts cells and
macros over the core.

============================  ==============  ==============
Figure                        Tile            Update
============================  ==============  ==============
Setup WNS / TNS               +34.2 / 0 ps    -12.8 / -12.8 ps
Hold WNS, ideal clocks        -9.7 ps         -8.7 ps
Cells                         23,506          17,858
Flops, 80 and 53 spare        4,418           3,236
Buffers                       435             728
Spare cells                   800             530
SLVT / LVT share              8.7% / 22.5%    10.0% / 24.1%
Cell area                     3,725.5 um2     2,727.3 um2
Core                          102.6 x 102.6   61.02 x 214.38
Utilization                   51.7%           50.4%
Placement overflow            0.099           0.099
============================  ==============  ==============

The update partition misses at one endpoint, from a mix multiplier's
product register to the dipole output's rounding register:

::

    Startpoint: u_mix.g_component[0].u_mult.p[11]$_DFF_P_
    Endpoint: u_output.head_mu[18]$_DFFE_PP_
                                 -12.8   slack (VIOLATED)

Earlier placements of the same RTL ranged from -12.8 ps to +50.2 ps as
the scan and spare stages moved, so this path sits at the edge and is
left to the repair after the clock tree. The floorplan and spare checks
pass on both partitions:

::

    ok    utilization 51.7 % against 53 % (50 to 54)
    ok    6 macros in the core, turned, facing open rows and kept out
    ok    307 signal pins on their planned edges
    ok    pins and supply wires up to M5, router set to M2-M5
    ok    4418 scan flops on 2 chains of 2207 2211, scan_en tree at every one
    ok    spares 101.5 um2 in 80 groups, 2.80 % of 3624.0 um2 of cells
    ok    farthest site (1.1, 35.5) is 9.2 um from a group, against 15 um

The pictures ``ids_tile_placed.png`` and ``ids_update_placed.png`` show
the placed partitions at 4 pixels a micron.

3. Continuous Integration
=========================

``make ci`` ran in 259 s from a cold build. The following table gives
its steps.

============================================  ========  ==========
Step                                          Time (s)  Verdict
============================================  ========  ==========
Lock, design and bench, three levels          34        FAIL
Stages through placement, both partitions     45        pass
Reports                                       2         pass
Tile netlist against its RTL, equivalence     8         pass
Early sign-off, three levels                  168       pass
Floorplan, scan and spare checks              2         pass
Checks held to wrong designs                  0         pass
============================================  ========  ==========

The bench step failed on files outside the flow: the partitions' bench
builds lack a model for memories that only the top instantiates, and the
slice's design description names a flow settings file that does not
exist. The stitched stage also holds every run to its constraints. It
was seen to stop on a constraint that names a missing port and on an
output left without a delay.

4. Not Checked
==============

Clock tree, hold repair, routing, shift-mode timing, static drop and
every sign-off check beyond the early run were not run. All slack
figures rest on the memories' typical-only timing views and are
estimates. Mutant testing is not yet part of CI.
