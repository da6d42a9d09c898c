.. --------------------------------------------------------------------
.. closing.rst
.. Closing sign-off run of A0 and B1, release 1.0
.. --------------------------------------------------------------------

=====================================
Closing Run
=====================================

1. Run
======

The closing run is ``make signoff`` in a clean clone of commit
``8f75124``, with ``build/`` empty at the start and four threads a tool
run. It synthesized and laid out every level of A0 and made B1 from the
routed A0 partitions, ran the four partition sign-off runs three at a
time, then the two tops, then the project's own checks of both
revisions, each with its demonstration on a wrong input. It took
3,416 s (57 minutes) and exited 0 with the last line below.

::

    signoff: every level of A0 and B1 and every check passed

That line overstated the result, since a run that ends SIGNOFF OPEN
exits 0: the three B1 runs were open on their listed items (section 2).
Commit ``1004bad`` makes the line name such runs; it and later commits
change nothing else that the run builds or checks, only this record,
the run table, the README and other documents. An earlier closing run
at ``dbdce1b`` stopped the B1 top, whose copy of A0's top files ran
before the top's final report had written its SPEF; ``8f75124`` orders
the two.
2. Sign-off Runs
================

The following table lists the verdict and main figures of each run
(``build/signoff/LEVEL/report.json``). Setup is the worst slack at SS and
hold at FF, both modes, on the command's own extraction.

=================  ===========================  ===========  ===========  ==============  =========
Level              Verdict                      Setup (ps)   Hold (ps)    IR, VDD / VSS   Time (s)
=================  ===========================  ===========  ===========  ==============  =========
ids_tile           PASS, 28 passed              +46.9        +13.7        0.76% / 0.41%   799
ids_update         PASS, 28 passed              +27.3        +3.9         0.48% / 0.30%   628
ids_slice          PASS, 29 passed              +88.9        +10.3        1.39% / 1.46%   1,406
ids_tile_b1        OPEN (frozen), 28 passed     +37.3        +13.7        0.76% / 0.41%   827
ids_update_b1      OPEN (frozen), 28 passed     +28.0        +3.8         0.48% / 0.30%   616
ids_slice_b1       OPEN (levels), 28 passed     +88.9        +10.3        1.39% / 1.46%   1,412
=================  ===========================  ===========  ===========  ==============  =========

Every A0 level passes every check, the die area goals among them
(10,975, 14,383 and 70,631 um2 against the bounds of the specification,
section 8). The B1 partitions are open on their frozen M1 item alone,
and the B1 top on its levels item, which follows them; each row stands
in ``signoff/pending`` with its cause. The excerpts of the reports are
in ``signoff_ids_tile.txt``, ``signoff_ids_update.txt``,
``signoff_ids_slice.txt`` and the ``_b1`` files beside them.

3. Own Checks
=============

The following table lists the project's own checks of the run, each with
the target that ran it.

===========================================  =============================================================
Target                                       Result
===========================================  =============================================================
``handoff``, ``handoff-b1``                  10 files a level for A0, 39 for B1 with the patches and scripts
``flat-timing``                              PASS: setup +24.6 ps at SS, hold +10.3 ps at FF, both modes
``flat-timing-demo``                         fails on a wrong SPEF and on a cut clock, as it must
``check-final-ids_tile``, ``_ids_update``    PASS: 54.0% and 51.9%, spares 2.63% and 2.21%, reach 9.2 and
                                             10.4 um
``check-slice``                              PASS: channels 11.964 to 11.976 um, SLVT 3.3 / 6.4 / 9.4%,
                                             top spares 2.02%, reach 13.8 um
``check-slice-demo``                         fails with u_tile0 moved 2 um, as it must
``xcheck``, ``xcheck-demo``                  PASS, and fails with a flop's reset removed, as it must
``scan-shift``, ``scan-shift-demo``          PASS at every level (slice: 12 chains through the routed
                                             partitions), and fails with a cut SI and a cut SE
``b1-bench``, ``b1-bench-demo``              12 runs pass; ties and flag fail on the A0 RTL
``b1-equiv``                                 both partitions equal to the patched RTL, both steps
``b1-spares``, ``b1-spares-demo``            16 and 0 of 30; a netlist of 106 fails, as it must
``b1-xor``, ``b1-xor-demo``                  0 differences through M1 at every level; one cell moved
                                             fails with 88
``flat-timing-b1``                           PASS: the same slack as A0 (+24.6 / +10.3 ps)
``check-final-*_b1`` and its demo            PASS, as A0 with the taken spares counted as logic (16 and
                                             0); fails without the change's record
``check-slice-b1``, ``xcheck-b1``            PASS, as A0
``scan-shift-b1``                            PASS at every level, the same chains as A0
===========================================  =============================================================

The worst flat setup path runs inside ``u_tile0``, into
``u_engine.u_dot.g_unit[2].u_mult.p[40]``, and the worst flat hold
path is the top's scan path from ``u_pair_path.u_beat_fifo.body[2][118]``
to ``body[2][55]``.

4. Release Runs
===============

``signoff run --release`` applies the release bars, under which nothing
may be open. It ran on each A0 level, on the same layout as the closing
run (the GDS and DEF files of the working tree and of the clean clone
have equal SHA-256 sums), with an output folder of its own
(``build/release/LEVEL``). The following table lists what each said.

==========  ====================================  ==========================================
Level       Verdict                               Command
==========  ====================================  ==========================================
ids_tile    SIGNOFF PASS, 29 passed               ``signoff run -j 3 signoff/ids_tile.toml
                                                  --release --out build/release/ids_tile``
ids_update  SIGNOFF PASS, 29 passed               likewise, ``signoff/ids_update.toml``
ids_slice   SIGNOFF PASS, 30 passed               likewise, ``signoff/ids_slice.toml``, -j 4
==========  ====================================  ==========================================

Under the release bars each run also passes its ``record`` check, which
compares the run's figures with those that ``runs/signoff.csv`` holds
(16, 16 and 18 figures). No release run was made of B1, whose rows are
open.

5. Thin Margins
===============

The following margins stay thin, and B1 must not use them up.

=========================================  ==================  ===============================================
Margin                                     Figure              Worst place
=========================================  ==================  ===============================================
Update partition hold at FF                +3.9 ps             ``gather_field2[40]`` to ``u_mix.tile_field[2][40]``
Top static drop, VSS                       1.46% of 1.5%       ``u_tile3``, near (249.9, 53.5) um
Top spare share                            2.02% of 2%         37 groups of 42.6 um2 against 2,102 um2 of cells
Slice hold, flat and top                   +10.3 ps            ``u_pair_path.u_beat_fifo.body[2][118]`` to ``[55]``
=========================================  ==================  ===============================================

B1 touches none of them: its tile change loads accumulate paths that keep
+37.3 ps, the update change leaves the gather ports as they were, and the
top and its spares are those of A0.
