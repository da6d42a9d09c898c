.. --------------------------------------------------------------------
.. building.rst
.. Make targets, sign-off and hand-off
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Build and Sign-off
=====================================

1. Continuous Integration
=========================

The test command, which CI runs through ``.ci/run``, is ``make ci``. It
runs the sign-off command's lock, design, bench, coverage and mutant
checks at every level of A0, the partitions' flow through placement,
the equivalence check of the placed tile netlist against the RTL, the
early sign-off run of every level, and the project's floorplan, scan
and spare checks, each with a demonstration on a deliberately wrong
design. It then runs the lock, design and bench checks and the early
sign-off run, on the synthesized netlist, of each level of the 1.1 GHz
grade, the low-power build, the narrow derivative and the compact
build.

The steps run side by side. Each is a make of its own, and all of them
share one job server of three slots (``CI_JOBS``), so that no more than
three tools of four threads run at a time. The steps that read the
placed partitions wait for ``place`` and are not run if it fails, and
the patched copy of the RTL in ``build/lp/src`` is made once, ahead of
the three builds that read it. Every other step writes only its own
files (``build/ci/bench/LEVEL``, ``build/ci/early/LEVEL`` and the
synthesis of its own levels), so no two steps build the same file.
Each step's output is shown whole when the step ends, followed by its
verdict and time. ``make ci`` ends with a table of every step's verdict
and time, the total, and ``ci: PASSED`` or ``ci: FAILED:`` with the
steps that failed.

The following table lists the steps with their times in release 1.5's
CI rehearsal (run record Release 1.5 Closing Run, section 6) and the
tool time that each holds. The grade's, the low-power and the narrow
steps kept about 2.6 runs busy on average in the CI rehearsal at
``114f678``, which gives their tool time. The compact step is new and
is taken as the narrow one.

=====================================================  =========================================  ===============  ===============
Step                                                   What it runs                               Release 1.5 (s)  Tool time (s)
=====================================================  =========================================  ===============  ===============
``ci-bench-LEVEL``, three steps                        lock, design, bench, coverage and mutants  1,085            1,085
``place``                                              the partitions through placement           93               93
``ci-lp``, ``ci-narrow``, ``ci-grade``                 lock, design, bench and early run of each  166, 165, 166    about 440 each
                                                       level, on its synthesized netlist
``ci-compact``                                         the same for the compact build             not run          about 440
``ci-early``                                           the early run of every A0 level            403              403
``reports``, ``ci-equiv``, ``checks``, ``check-demo``  reports, equivalence, floorplan and spare  36               36
                                                       checks with their demonstration
Total, with the package step                                                                      2,124            about 3,380
=====================================================  =========================================  ===============  ===============

Three slots take the 3,380 s in about 1,130 s. The longest single run,
the slice's bench with coverage and mutants, starts first and ends well
within that. It took 507 of ``ci-bench``'s 932 s at ``114f678``, so
about 590 s of release 1.5's 1,085 s. With about a minute for the
package step, the makefile's reads and the uneven end of the last
steps, ``.ci/run`` in a clean clone with an empty ``HOME`` on an idle
machine should take about 20 minutes, against the aim of 20 and the
limit of 25.

The rehearsal of ``.ci/run`` in a clean clone of ``03b72a2`` with an
empty ``HOME``, on a machine idle but for small layout runs, passed in
19 min 48 s, of which ``make ci`` took 1,177 s. The following table
gives its steps' times.

=======================  ========  =======================  ========
Step                     Time (s)  Step                     Time (s)
=======================  ========  =======================  ========
``ci-bench-ids_slice``   548       ``ci-compact``           209
``ci-bench-ids_tile``    350       ``ci-grade``             412
``ci-bench-ids_update``  242       ``ci-early``             326
``place``                106       ``reports``              9
``ci-lp``                293       ``ci-equiv``             21
``ci-narrow``            331       ``checks``, demo         8, 6
=======================  ========  =======================  ========

A second rehearsal in a clean clone of ``5605a6d``, which reads the
hold repair procedure from its own file, passed on the idle machine in
17 min 50 s, of which ``make ci`` took 1,058 s. The rehearsal of
release 1.6, in a clean clone of ``0678153`` on the machine of its
closing run while two DRC draws used four of its cores, passed in 518 s,
of which ``make ci`` took 512 s (run record Release 1.6 Closing Run,
section 6).

2. Sign-off
===========

``make signoff`` rebuilds A0, B1, the 1.1 GHz grade, the low-power
build, the narrow derivative and the compact build at every level from
a clean checkout to GDS and runs the sign-off command on each, eighteen
runs, three at a time (``SIGNOFF_JOBS``). The layouts come first, A0's
partitions ahead of the rest, since B1's change starts from their
routed databases. The tiles' runs start next, then the update
partitions', then the tops', each group in the order of its build's
chain, longest first: A0, the low-power build, B1, the compact build,
the grade and the narrow derivative. A chain is a build's two partition
runs, its top and its own checks, and A0's chain ends with B1's checks,
which wait for A0's runs. A build's top waits for its own partitions'
runs, and one whose partition failed is not run.

2.1 Job Count
-------------

The job count comes from the use of one run. The working tree's runs of
``ids_tile_compact`` and ``ids_update_compact``, side by side, were
sampled from ``/proc`` every 10 s over each run's process tree (the
command's own process and its tools), from their fourth minute to their
end at 32 and 24 minutes. The following table gives the result.

========================  ===========  ==============  ==============
Run                       Cores on     Cores at the    Memory at
                          average      90th centile    most (GB)
========================  ===========  ==============  ==============
``ids_tile_compact``      4.2          5.9             9.0
``ids_update_compact``    4.3          5.9             8.0
========================  ===========  ==============  ==============

A run's tools are held to four threads (``-j 4``), and the command's
own process adds about half a core on average, more at times. Three
runs hold about 13 of the 15 cores and at most 27 of the 47 GB. A
fourth run would ask for about 17 cores, so it would only slow the
others, although memory would allow five.

2.2 Own Checks
--------------

A build's own checks start as soon as its runs have ended, that is once
its three status files in ``build/signoff`` are written or one of its
partitions' runs has failed, in whatever order the builds end. B1's also wait for A0's
runs, since they compare B1 with A0 and hand over A0's views. The checks
take no run slot. They run one build and one tool at a time beside the
runs, on the two cores or so that three runs leave free. Holding a slot
for them would instead keep a run waiting for as long as a build's
checks last, which was 13 minutes for B1's in release 1.5's closing
run. So that a build's checks never make a file that a run still
needs, A0's top run waits for the top's final report, which B1's top
run reads, and the narrow and compact tops wait for the slices on which
their slice checks must fail. The following table lists the checks.

==========================  ==========================================================
Build                       Own checks
==========================  ==========================================================
Every build                 flat timing of the whole slice at SS and FF in both modes,
                            the routed partitions' utilization and spare checks, the
                            slice's channel, pin, layer, threshold and spare check, the
                            four-state simulation of the control outputs, the scan shift
                            simulation through every chain of the routed netlists, in
                            which every memory's clock pins must rise once in every
                            shift cycle, and the hand-off views
B1                          its bench, the equivalence proofs, the spare count, the XOR
                            through M1 and against the level's mask list, the pin under
                            each V1 difference, the paths through the touched nets, and
                            the router's DRC and the clock rule's spacing at the clock
                            nets
Low-power build             the patch's demonstration, the port comparison with A0 over
                            every bench run and the memory clock gate count, each with
                            its demonstration, and a tile whose memory gate has its test
                            enable tied low, which the scan shift must fail
Narrow derivative           the slice's north edge and aspect, with the low-power slice
                            as the demonstration, and the outside time of each partition
                            port group at the top
Compact build               the slice's aspect as width over height, with the narrow
                            slice as the demonstration, and the outside time of each
                            partition port group at the top
==========================  ==========================================================

Each own check is also run once on a wrong input and must fail there.
The verdict comes at the end, with every failed run or check named.

2.3 Measured Time
-----------------

The following table gives each run's time in release 1.6's closing run
(run record Release 1.6 Closing Run, section 2), on an idle machine.

====================  ===========  ===========  ===========  ===========
Build                 Tile (s)     Update (s)   Top (s)      Sum (s)
====================  ===========  ===========  ===========  ===========
A0                    829          681          1,410        2,920
B1                    873          665          1,411        2,949
1.1 GHz grade         820          643          1,423        2,886
Low-power build       874          706          1,396        2,976
Narrow derivative     887          625          1,402        2,914
Compact build         810          663          1,395        2,868
Total                                                        17,513
====================  ===========  ===========  ===========  ===========

The whole ``make signoff`` took 6,533 s (1 h 49 min). The first runs
started 334 s in, once the first tiles were laid out, and the other
layouts were built beside the runs. The runs then held the three slots
for 5,986 s, against 5,838 s of run time a slot, and the last build's
checks ended 213 s after the last run. The six tops ran in two rounds
of three and ended within 29 s of one another.

3. Targets
==========

The following table lists the main targets. ``LEVEL`` is ``ids_tile``,
``ids_update`` or ``ids_slice``.

==============================================================  ==========================================================
Target                                                          What it builds
==============================================================  ==========================================================
``make synth``                                                  the synthesized netlist of every A0 level
``make place``                                                  the partitions through placement
``make route gds views``                                        the partitions to GDS, with abstracts and timing views
``make route-ids_slice gds-ids_slice``                          the top to GDS
``make signoff-LEVEL``                                          one level's sign-off run, in ``build/signoff/``
``make flat-timing``, ``make check-slice``                      flat timing and the slice's floorplan targets
``make xcheck``, ``make scan-shift``                            four-state and scan shift simulation
``make handoff``                                                A0's hand-off views
``make b1-layout``, ``make b1-checks``, ``make b1-bench``       B1's layouts, own checks and bench runs
``make signoff-LEVEL_b1``, ``make handoff-b1``                  B1's sign-off runs and hand-off views
``make route-LEVEL_1100``, ``make signoff-LEVEL_1100``          a level of the 1.1 GHz grade, and its sign-off run
``make flat-timing-1100 check-slice-1100``                      the grade's own checks
``make xcheck-1100 scan-shift-1100 handoff-1100``               the grade's simulations and hand-off views
``make route-LEVEL_lp``, ``make signoff-LEVEL_lp``              a level of the low-power build, and its sign-off run
``make flat-timing-lp check-slice-lp xcheck-lp scan-shift-lp``  the build's own checks
``make lp-ports lp-gates``                                      port comparison with A0 and memory gate count
``make handoff-lp``                                             the build's hand-off views
``make breakdown-LEVEL``, ``make breakdown-LEVEL_lp``           a level's power by unit and cell class
``make route-LEVEL_narrow``, ``make signoff-LEVEL_narrow``      a level of the narrow derivative, and its sign-off run
``make flat-timing-narrow check-slice-narrow``                  the derivative's own checks
``make xcheck-narrow scan-shift-narrow handoff-narrow``         the derivative's simulations and hand-off views
``make crossing-times-narrow``, ``make pictures-narrow``        the top's crossing times and the derivative's pictures
``make route-LEVEL_compact``, ``make signoff-LEVEL_compact``    a level of the compact build, and its sign-off run
``make flat-timing-compact check-slice-compact``                the compact build's own checks
``make xcheck-compact scan-shift-compact handoff-compact``      the compact build's simulations and hand-off views
``make crossing-times-compact``, ``make pictures-compact``      the top's crossing times and the compact build's pictures
``make hold-causes-LEVEL``, ``make memory-slacks-LEVEL``        hold buffers by cause and memory clock leads (lp, compact)
``make channel-contents-ids_slice_compact``                     what sits in and runs along each channel of the top
``make signoff``                                                all of the above, with one verdict at the end
==============================================================  ==========================================================

4. Hand-off
===========

``make handoff`` copies the views of each A0 level into
``build/handoff/LEVEL``, ``make handoff-b1`` those of B1 into
``build/handoff/b1/LEVEL`` with the patches and change scripts in
``build/handoff/b1/eco``, ``make handoff-1100`` the grade's into
``build/handoff/1100/LEVEL`` and ``make handoff-lp`` the low-power
build's into ``build/handoff/lp/LEVEL``, ``make handoff-narrow``
the narrow derivative's into ``build/handoff/narrow/LEVEL`` and ``make
handoff-compact`` the compact build's into
``build/handoff/compact/LEVEL``. Each
folder holds the GDS,
netlist, DEF and SPEF, the abstract, a Liberty timing view a corner and
the SDC of each mode. The integration notes describe them.
