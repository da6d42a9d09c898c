.. --------------------------------------------------------------------
.. release_1_5.rst
.. Closing sign-off run of release 1.5
.. --------------------------------------------------------------------

=====================================
Release 1.5 Closing Run
=====================================

1. Run
======

The closing run of release 1.5 is ``make signoff`` in a clean clone of
commit ``43548e6``, with ``build/`` empty at the start and four threads
a tool run. It synthesized and laid out every level of A0, the 1.1 GHz
grade, the low-power build and the narrow derivative, made B1 from the
routed A0 partitions, and ran the fifteen sign-off runs three at a
time, each build's top once its own partitions' runs had ended. Each
build's own checks, each with its demonstration on a wrong input, ran
once that build's three runs had ended. The machine ran nothing else
for the whole run (load average about 12 of 15 cores). It took
12,039 s (3 h 21 min) and exited 0 with the last lines below.

::

    signoff: 15 runs and 61 checks in 12033 s
    signoff: every level of A0, B1, the grade, the low-power build and the narrow derivative and every check passed

The design review's schedule finding (NR-3) asks for about 3 hours on
an idle machine: the run is 21 minutes over. The ten partition runs
took 1,129 to 2,121 s each and the five tops 2,310 to 2,522 s. The
status files of the clone give the order of events: the layouts were
built by about 10:40, and make took the partitions' runs in the order
in which their layouts were ready, so A0's update partition ran last
(11:56 to 12:16). The tops of B1, the low-power build and the
derivative took the three slots from 12:09 to 12:55, A0's and the
grade's tops ran from 12:51 to 13:30 with the third slot idle, and
the own checks ran from 13:30 to 13:52, since the checks' loop waits
for the builds in a fixed order (A0 first) and so held back the checks
of the three builds whose runs had ended by 12:55. About 35 minutes of
one slot and 22 minutes of two are idle, more than the 21 minutes'
excess. Running each build's checks as soon as its runs end, in any
order, and taking A0's and the grade's partitions first would close
the gap; neither has been made or measured.
Later commits change no script, setting or source that the run builds
from: they are this record, the README, the run table and the design
review's note on the schedule.

The DEF and GDS files of every level of A0, B1, the grade and the
low-power build have the SHA-256 sums of release 1.4
(listed in ``release_1_4_sha256.txt``), so all four are as released. The narrow
derivative's have the sums of the working-tree layouts on which its
sign-off, DRC draws and release runs ran (run records Narrow
Derivative Build and DRC Window Draws). ``release_1_5_sha256.txt`` lists every sum of the
clone (``sha256sum build/ids_*/final.def build/ids_*/final.gds``).

2. Sign-off Runs
================

The following table lists the verdict and main figures of each run
(``build/signoff/LEVEL/report.json`` and ``LEVEL.log`` of the clone).
Setup is the worst slack at SS and hold at FF, both modes, on the
command's own extraction. The clone has no copy of the locked limits
beside it, so its runs list ``lock`` and ``record`` as not applicable;
the working tree's runs of the derivative pass both (section 4).

=================  ===================  ===========  ===========  ==============  ============  =========
Level              Verdict              Setup (ps)   Hold (ps)    IR, VDD / VSS   Power (mW)    Time (s)
=================  ===================  ===========  ===========  ==============  ============  =========
ids_tile           PASS, 27 passed      +46.9        +13.7        0.76% / 0.41%   38.504        2,015
ids_update         PASS, 27 passed      +27.3        +3.9         0.48% / 0.30%   23.332        1,198
ids_slice          PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   182.772       2,320
ids_tile_b1        PASS, 28 passed      +31.1        +13.7        0.76% / 0.41%   38.507        1,497
ids_update_b1      PASS, 28 passed      +27.3        +3.9         0.48% / 0.30%   23.333        1,160
ids_slice_b1       PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   182.782       2,522
ids_tile_1100      PASS, 27 passed      +49.7        +13.9        0.88% / 0.49%   42.019        2,068
ids_update_1100    PASS, 27 passed      +30.9        +17.5        0.48% / 0.30%   25.719        1,158
ids_slice_1100     PASS, 28 passed      +40.2        +10.8        1.52% / 1.52%   199.683       2,330
ids_tile_lp        PASS, 27 passed      +45.9        +12.6        0.41% / 0.42%   18.755        2,121
ids_update_lp      PASS, 27 passed      +26.6        +17.2        0.37% / 0.19%   12.659        1,358
ids_slice_lp       PASS, 28 passed      +43.5        +8.0         0.73% / 0.71%   93.017        2,495
ids_tile_narrow    PASS, 27 passed      +64.1        +13.6        0.30% / 0.21%   18.770        1,652
ids_update_narrow  PASS, 27 passed      +28.8        +17.7        0.19% / 0.38%   12.786        1,129
ids_slice_narrow   PASS, 28 passed      +84.1        +10.4        0.95% / 0.80%   93.273        2,310
=================  ===================  ===========  ===========  ==============  ============  =========

Every figure of A0, B1, the grade and the low-power build equals
release 1.4's (run record Release 1.4 Closing Run, section 2), and every figure of the
derivative equals that of its working-tree sign-off runs
(run record Narrow Derivative Build, section 5). The run's ``signoff.csv`` is unchanged. The
derivative's slice draws 93.3 mW on the workload against its goal of
95.0 mW, an estimate that rests on the memories' views as the
low-power build's does.

3. Own Checks
=============

Every own check of the closing run passed, and every demonstration
failed on its wrong input, as it must. A0's, B1's, the grade's and the
low-power build's gave the results of release 1.4 (run record Release 1.4
Closing Run, section 3): flat timing +24.6 / +10.3 ps for A0 and B1, +8.3 / +11.2 ps
for the grade and +13.9 / +8.2 ps for the low-power build. The
following table lists the derivative's, and the scan shift's memory
clock demonstration, which is new in this release.

===========================================  =============================================================
Target                                       Result
===========================================  =============================================================
``flat-timing-narrow``                       PASS: setup +28.3 ps at SS, hold +10.4 ps at FF, both modes
``check-final-ids_tile_narrow``              PASS: 53.5%, spares 2.82%, reach 9.6 um
``check-final-ids_update_narrow``            PASS: 51.3%, spares 2.19%, reach 9.2 um
``check-slice-narrow``                       PASS: north edge 239.328 um, aspect 1.255, channels 11.976 to
                                             11.982 um, 383 north and 63 west pins in order, SLVT 5.6 /
                                             8.0 / 10.8%, top spares 2.02%, reach 13.2 um
``check-slice-narrow-demo``                  the low-power slice fails the north edge (302.076 um) and the
                                             aspect (0.774), as it must
``xcheck-narrow``                            PASS
``scan-shift-narrow``                        PASS at every level; the slice's 28 memory clocks ran in every
                                             shift cycle
``scan-shift-gate-demo``                     the tile with one memory gate's test enable tied low fails
                                             ("5 of 6" memory clocks), as it must
``crossing-times-narrow``                    outside times of the nine port groups, as in Lacerta-IDS
                                             Partition Port Budgets, section 6
``handoff-narrow``                           10 files a level in ``build/handoff/narrow/LEVEL``
===========================================  =============================================================

4. Release Runs
===============

``signoff run --release`` applies the release bars, under which nothing
may be open, and compares the run's figures with ``signoff.csv``. It ran
on each level of the derivative in the working tree, on layouts with
the sums of the closing run, each with an output folder of its own
(``build/release/LEVEL``).

==================  ========================  ==============================================
Level               Verdict                   Command
==================  ========================  ==============================================
ids_tile_narrow     SIGNOFF PASS, 29 passed   ``signoff run -j 4 signoff/ids_tile_narrow.toml
                                              --release --out build/release/ids_tile_narrow``
ids_update_narrow   SIGNOFF PASS, 29 passed   likewise, ``signoff/ids_update_narrow.toml``
ids_slice_narrow    SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_narrow.toml``
==================  ========================  ==============================================

Each passes ``lock`` and ``record`` besides the checks of section 2.
The excerpts are in ``signoff_ids_tile_narrow.txt``,
``signoff_ids_update_narrow.txt`` and ``signoff_ids_slice_narrow.txt``.
The release runs of A0, B1, the grade and the low-power build were not
repeated, since their layouts and figures equal release 1.4's, whose
release runs (and release 1.3's, for A0, B1 and the grade) passed.

5. Thin Margins
===============

The margins of the run record Release 1.4 Closing Run, section 5,
stand unchanged. The derivative adds none thinner than those: its
thinnest are the top's hold at FF
(+10.4 ps) and the register bus to ``u_tile3``, whose port budget
leaves 15.2 ps (Lacerta-IDS Partition Port Budgets, section 6).

6. Continuous Integration
=========================

``.ci/run`` ran in a clean clone of ``43548e6`` with an empty ``HOME``
on the otherwise idle machine, after the closing run had ended. It
passed (``ci: PASSED``) in 2,124 s (35 min), under the hour that the
schedule allows: ``ci-bench`` 1,085 s, ``place`` 93 s, ``ci-early``
403 s, ``ci-grade`` 166 s, ``ci-lp`` 166 s, ``ci-narrow`` 165 s, and
the reports, equivalence and floorplan checks 36 s together. Later
commits change only records and documents, which ``make ci`` does not
read.
