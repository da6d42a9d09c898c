.. --------------------------------------------------------------------
.. release_1_4.rst
.. Closing sign-off run of release 1.4
.. --------------------------------------------------------------------

=====================================
Release 1.4 Closing Run
=====================================

1. Run
======

The closing run of release 1.4 is ``make signoff`` in a clean clone of
commit ``a7e1557``, with ``build/`` empty at the start and four threads
a tool run. It synthesized and laid out every level of A0, the 1.1 GHz
grade and the low-power build, made B1 from the routed A0 partitions,
ran the eight partition sign-off runs three at a time, then the four
tops, then the project's own checks of all four, each with its
demonstration on a wrong input. It took 14,193 s
(3 h 57 min), while the build's
sign-off, DRC and release runs and a CI rehearsal shared the machine
for its first three hours, and exited 0 with the last line below.

::

    signoff: every level of A0, B1, the grade and the low-power build and every check passed

Later commits change no script, setting or source that the run builds
from, except ``scripts/port_compare.sh`` and ``scripts/gate_count.sh``,
whose shared file list and run selection moved into
``scripts/bench_runs.sh`` (commit ``1ce8f28``); ``make lp-ports``,
``lp-gates`` and their demonstrations gave the same results in the
working tree after that change. The rest are records, documents,
``signoff.csv`` and the unit map of the power breakdown.

The DEF and GDS files of every level of A0, B1 and the grade have the
SHA-256 sums that the same files have when made from release 1.3's
commit ``1afcb71`` in a clean clone on this machine (``sha256sum
build/LEVEL/final.def build/LEVEL/final.gds`` in both clones), so all
three are as released. The build's partitions have the same sums in
the clone and in the working tree, where its DRC draws and release runs
ran. ``release_1_4_sha256.txt`` lists every sum.

2. Sign-off Runs
================

The following table lists the verdict and main figures of each run
(``build/signoff/LEVEL/report.json``). Setup is the worst slack at SS and
hold at FF, both modes, on the command's own extraction. The clone has
no copy of the locked limits beside it, so its runs list ``lock`` as not
applicable; the build's release runs of section 4 pass it.

=================  ===================  ===========  ===========  ==============  ============  =========
Level              Verdict              Setup (ps)   Hold (ps)    IR, VDD / VSS   Power (mW)    Time (s)
=================  ===================  ===========  ===========  ==============  ============  =========
ids_tile           PASS, 27 passed      +46.9        +13.7        0.76% / 0.41%   38.504        3,224
ids_update         PASS, 27 passed      +27.3        +3.9         0.48% / 0.30%   23.332        1,622
ids_slice          PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   182.772       2,797
ids_tile_b1        PASS, 28 passed      +31.1        +13.7        0.76% / 0.41%   38.507        2,199
ids_update_b1      PASS, 28 passed      +27.3        +3.9         0.48% / 0.30%   23.333        1,301
ids_slice_b1       PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   182.782       2,887
ids_tile_1100      PASS, 27 passed      +49.7        +13.9        0.88% / 0.49%   42.019        3,076
ids_update_1100    PASS, 27 passed      +30.9        +17.5        0.48% / 0.30%   25.719        1,835
ids_slice_1100     PASS, 28 passed      +40.2        +10.8        1.52% / 1.52%   199.683       2,876
ids_tile_lp        PASS, 27 passed      +45.9        +12.6        0.41% / 0.42%   18.755        2,898
ids_update_lp      PASS, 27 passed      +26.6        +17.2        0.37% / 0.19%   12.659        1,514
ids_slice_lp       PASS, 28 passed      +43.5        +8.0         0.73% / 0.71%   93.017        2,498
=================  ===================  ===========  ===========  ==============  ============  =========

B1 counts 36 rerouted nets in the tile and 12 in the update
partition, at their goals. Every A0, B1 and grade figure equals release 1.3's, and every figure of
the build equals that of its sign-off runs in the working tree. The
build's slice draws 93.0 mW on the workload against the goal of
164.5 mW, with A0's 182.8 mW, an estimate that rests on the memories'
views (``lp_build.rst``). The partition runs' times are those of a
loaded machine.

3. Own Checks
=============

Every own check of the closing run passed, and every demonstration
failed on its wrong input, as it must. A0's, B1's and the grade's gave
the results of release 1.3 (``release_1_3.rst``, section 3): flat
timing +24.6 / +10.3 ps for A0 and B1 and +8.3 / +11.2 ps for the
grade, B1's XOR through M1 empty with the masks V1, M2, V2 and M3 in
the list. The following table lists the build's, each with the target
that ran it.

===========================================  =============================================================
Target                                       Result
===========================================  =============================================================
``flat-timing-lp``                           PASS: setup +13.9 ps at SS, hold +8.2 ps at FF, both modes
``check-final-ids_tile_lp``                  PASS: 53.8%, spares 2.64%, reach 9.2 um
``check-final-ids_update_lp``                PASS: 52.3%, spares 2.17%, reach 10.4 um
``check-slice-lp``                           PASS: channels 11.964 to 11.976 um, all 446 top pins in
                                             A0's places, SLVT 3.3 / 6.8 / 9.1%, top spares 2.08%,
                                             reach 13.7 um
``xcheck-lp``                                PASS
``scan-shift-lp``                            PASS at every level (slice: every chain through the build's
                                             routed partitions)
``lp-src-demo``                              the patch fails on a changed wrapper and on a patched copy
``lp-ports``, ``lp-ports-demo``              PASS, every port identical in every edge of both clocks in
                                             all ten bench runs; fails on a copy with ``pair_phase`` one
                                             cycle late
``lp-gates``, ``lp-gates-demo``              PASS, all 28 memory clocks open exactly on access, reset and
                                             shift in all ten runs; fails on a copy with every gate open
``handoff-lp``                               10 files a level in ``build/handoff/lp/LEVEL``
===========================================  =============================================================

The same checks gave the same results in the working tree, on the same
layouts, before the closing run ended.

4. Release Runs
===============

``signoff run --release`` applies the release bars, under which nothing
may be open, and compares the run's figures with ``signoff.csv``. It ran
on each level of the build, in the working tree, on the same layouts as
the closing run, each with an output folder of its own
(``build/release/LEVEL``). The following table lists what each said.

================  ========================  ==========================================
Level             Verdict                   Command
================  ========================  ==========================================
ids_tile_lp       SIGNOFF PASS, 29 passed   ``signoff run -j 2 signoff/ids_tile_lp.toml
                                            --release --out build/release/ids_tile_lp``
ids_update_lp     SIGNOFF PASS, 29 passed   likewise, ``signoff/ids_update_lp.toml``
ids_slice_lp      SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_lp.toml``, ``-j 3``
================  ========================  ==========================================

Each release run passes ``lock`` and ``record`` besides the checks of
section 2. The logs are kept in ``signoff_ids_tile_lp.txt``,
``signoff_ids_update_lp.txt`` and ``signoff_ids_slice_lp.txt``. The
release runs of A0, B1 and the grade were not repeated, since their
layouts and figures equal release 1.3's, whose release runs passed.

5. Thin Margins
===============

The following margins stay thin. A0's, B1's and the grade's are those
of release 1.3.

=========================================  ==================  ===============================================
Margin                                     Figure              Worst place
=========================================  ==================  ===============================================
A0 update partition hold at FF             +3.9 ps             ``gather_field2[40]`` to ``u_mix.tile_field[2][40]``
A0 top static drop, VSS                    1.46% of 1.5%       ``u_tile3``, near (249.9, 53.5) um
A0 top spare share                         2.02% of 2%         37 groups against 2,102 um2 of cells
Grade slice setup, flat                    +8.3 ps             ``u_tile2`` scale multiplier carry chain
Grade top hold at FF                       +10.8 ps            the top's own registers
Build top hold at FF                       +8.0 ps             ``atom_data[4]`` to ``u_atom_path.record_data[4]``
Build slice setup, flat                    +13.9 ps            ``u_tile0`` ``u_dot`` multiplier carry chain
=========================================  ==================  ===============================================
