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
grade, the low-power build and the narrow derivative.

2. Sign-off
===========

``make signoff`` rebuilds A0, B1, the 1.1 GHz grade, the low-power
build and the narrow derivative at every level from a clean checkout to
GDS and runs the sign-off command on each, three runs at a time. Each
build's top starts once its own partitions' runs have ended, and each
build's own checks start once its three runs have ended, while the
later builds' runs go on. The own checks are:

* flat timing of the whole slice at SS and FF in both modes, for every
  build;
* the routed partitions' utilization and spare checks, and the slice's
  channel, pin, layer, threshold and spare check;
* the four-state simulation of the control outputs and the scan shift
  simulation through every chain of the routed netlists, in which every
  memory's clock pins must rise once in every shift cycle;
* for B1, its bench, the equivalence proofs, the spare count, the XOR
  through M1 and against the level's mask list, the pin under each V1
  difference, the paths through the touched nets, and the router's DRC
  and the clock rule's spacing at the clock nets;
* for the low-power build, the patch's demonstration, the port
  comparison with A0 over every bench run and the memory clock gate
  count, each with its demonstration, and a tile whose memory gate has
  its test enable tied low, which the scan shift must fail;
* for the narrow derivative, the slice's north edge and aspect, with
  the low-power slice as the demonstration, and the outside time of
  each partition port group at the top.

Each own check is also run once on a wrong input and must fail there.
The verdict comes at the end, with every failed run or check named.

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
``make signoff``                                                all of the above, with one verdict at the end
==============================================================  ==========================================================

4. Hand-off
===========

``make handoff`` copies the views of each A0 level into
``build/handoff/LEVEL``, ``make handoff-b1`` those of B1 into
``build/handoff/b1/LEVEL`` with the patches and change scripts in
``build/handoff/b1/eco``, ``make handoff-1100`` the grade's into
``build/handoff/1100/LEVEL`` and ``make handoff-lp`` the low-power
build's into ``build/handoff/lp/LEVEL``, and ``make handoff-narrow``
the narrow derivative's into ``build/handoff/narrow/LEVEL``. Each
folder holds the GDS,
netlist, DEF and SPEF, the abstract, a Liberty timing view a corner and
the SDC of each mode. The integration notes describe them.
