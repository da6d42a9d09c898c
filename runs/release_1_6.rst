.. --------------------------------------------------------------------
.. release_1_6.rst
.. Closing sign-off run of release 1.6
.. --------------------------------------------------------------------

=====================================
Release 1.6 Closing Run
=====================================

1. Run
======

The closing run of release 1.6 is ``make signoff`` in a clean clone of
commit ``0678153``, with ``build/`` empty at the start and four threads
a tool run. It synthesized and laid out every level of A0, the 1.1 GHz
grade, the low-power build, the narrow derivative and the compact
build, made B1 from the routed A0 partitions, and ran the eighteen
sign-off runs three at a time. Each build's own checks, each with its
demonstration on a wrong input, ran as soon as that build's runs had
ended. The machine ran nothing else for the whole run. It took 6,533 s
(1 h 49 min) and exited 0 with the last lines below.

::

    signoff: 18 runs and 70 checks in 6530 s
    signoff: every level of A0, B1, the grade, the low-power build, the narrow derivative and the compact build and every check passed

The release holds the top's RTL repairs and the spare share of the run
record Top Repairs and Spare Share, so every build's top is a new
layout and every partition is release 1.5's. The status files of the
clone give the order of events. The first runs started 334 s after the
start, once A0's and the low-power build's tiles were laid out, and the
rest of the layouts were built beside the runs. The twelve partition
runs took 625 to 887 s each and ran from 05:17 to 06:09, and the six
tops took 1,395 to 1,423 s and ran in two rounds of three, from 06:09 to
06:57, ending within 29 s of one another. The last build's checks ended
213 s after the last top. Over three slots the runs hold 17,513 s, or
5,838 s a slot, against the 5,986 s between the first run's start and
the last run's end, so the slots were idle for about 150 s each.

The design review's schedule finding (NR-3) asks for about 3 hours on
an idle machine, and the building document estimated 3 h 27 min. The
run took 1 h 49 min. Most of the gain is the machine's: the same
partition runs took 1,129 to 2,121 s and the tops 2,310 to 2,522 s in
release 1.5's closing run, on the machine of that session. The
schedule's own share is the idle time: about 35 minutes of one slot and
22 of two were idle in release 1.5, and about 2.5 minutes of each here.

Later commits change no script, setting or source that the run builds
from: they are this record, the run record Top Repairs and Spare Share,
the README, the run table, the building document, the port budgets, the
integration notes, the design review and ``signoff.csv``, which holds
this run's figures (the clone's ``--record``).

2. Sign-off Runs
================

The following table lists the verdict and main figures of each run
(``build/signoff/LEVEL/report.json`` and ``LEVEL.log`` of the clone).
Setup is the worst slack at SS and hold at FF, both modes, on the
command's own extraction. The clone has no copy of the locked limits
beside it, so its runs list ``lock`` and ``record`` as not applicable;
the working tree's release runs of the new tops pass both (section 5).

==================  ===================  ===========  ===========  ==============  ============  =========
Level               Verdict              Setup (ps)   Hold (ps)    IR, VDD / VSS   Power (mW)    Time (s)
==================  ===================  ===========  ===========  ==============  ============  =========
ids_tile            PASS, 27 passed      +46.9        +13.7        0.76% / 0.41%   38.504        829
ids_update          PASS, 27 passed      +27.3        +3.9         0.48% / 0.30%   23.332        681
ids_slice           PASS, 28 passed      +65.4        +11.8        1.39% / 1.46%   182.730       1,410
ids_tile_b1         PASS, 28 passed      +31.1        +13.7        0.76% / 0.41%   38.507        873
ids_update_b1       PASS, 28 passed      +27.3        +3.9         0.48% / 0.30%   23.333        665
ids_slice_b1        PASS, 28 passed      +65.4        +11.8        1.39% / 1.46%   182.740       1,411
ids_tile_1100       PASS, 27 passed      +49.7        +13.9        0.88% / 0.49%   42.019        820
ids_update_1100     PASS, 27 passed      +30.9        +17.5        0.48% / 0.30%   25.719        643
ids_slice_1100      PASS, 28 passed      +51.7        +11.0        1.52% / 1.52%   199.776       1,423
ids_tile_lp         PASS, 27 passed      +45.9        +12.6        0.41% / 0.42%   18.755        874
ids_update_lp       PASS, 27 passed      +26.6        +17.2        0.37% / 0.19%   12.659        706
ids_slice_lp        PASS, 28 passed      +101.0       +12.0        0.73% / 0.71%   93.096        1,396
ids_tile_narrow     PASS, 27 passed      +64.1        +13.6        0.30% / 0.21%   18.770        887
ids_update_narrow   PASS, 27 passed      +28.8        +17.7        0.19% / 0.38%   12.786        625
ids_slice_narrow    PASS, 28 passed      +46.5        +10.1        0.95% / 0.80%   93.266        1,402
ids_tile_compact    PASS, 27 passed      +58.2        +14.1        0.50% / 0.23%   18.712        810
ids_update_compact  PASS, 27 passed      +28.8        +17.6        0.33% / 0.35%   12.708        663
ids_slice_compact   PASS, 28 passed      +78.6        +5.5         0.78% / 1.05%   93.008        1,395
==================  ===================  ===========  ===========  ==============  ============  =========

Every figure of the twelve partition runs equals that of release 1.5
(run record Release 1.5 Closing Run, section 2) or, for the compact
build, of its working-tree runs in ``signoff.csv``. The tops' figures
are new. The slice's RTL items are those of release 1.5 at every
build: 100% of lines and 99.8% of branches covered, 90% of mutants
caught (27 of 30, the same three survivors), and 13,370 cycles an
iteration.

3. Own Checks
=============

Every own check of the closing run passed, and every demonstration
failed on its wrong input, as it must. The following table lists the
figures that the new tops change. Flat timing is the worst of both
modes; setup at SS and hold at FF.

=====================  ================  =====================  ==============  ================  ==============
Build                  Flat setup /      Slice cells: top,      Top SLVT        Top spares,       Top spare
                       hold (ps)         tile, update                           share             reach
=====================  ================  =====================  ==============  ================  ==============
A0 and B1              +24.6 / +11.8     14,417, 25,973,        2.9%            2.11% of          12.6 um
                                         23,751                                 2,138.4 um2
1.1 GHz grade          +8.3 / +11.0      14,134, 27,472,        4.7%            2.13% of          12.9 um
                                         24,338                                 2,118.0 um2
Low-power build        +13.9 / +12.0     14,391, 25,706,        4.5%            2.10% of          12.6 um
                                         24,516                                 2,148.5 um2
Narrow derivative      +28.3 / +10.1     15,999, 25,911,        4.6%            2.15% of          12.1 um
                                         24,369                                 2,262.0 um2
Compact build          +35.1 / +5.5      13,525, 24,969,        5.3%            2.17% of          12.8 um
                                         22,930                                 2,077.9 um2
=====================  ================  =====================  ==============  ================  ==============

The partitions' checks give the spare share on the new measure, spares
included in the cell area: 2.56% and 2.16% for A0's tile and update
partition (B1's tile 2.49%, its taken spares counted as cells), 2.51%
and 2.11% for the grade's, 2.58% and 2.12% for the low-power build's,
2.74% and 2.14% for the derivative's and 2.66% and 2.26% for the
compact build's, each within 10.4 um of every site. Utilization and
channels are release 1.5's, and the compact build's those of the run
record Compact Build.

B1's checks passed as in release 1.5: its bench (12 runs, the three
repaired runs among them), the equivalence of both partitions with
B1's patched RTL, the spare count, the XOR through M1 with no mask
outside the list, 60 and 3 V1 differences each on a pin of its net,
the touched paths (worst +22.4 ps in the tile), the router's DRC and
the clock rule's spacing. The low-power build's ports were identical
with A0's in every cycle of all ten bench runs, and its 28 memory gates
opened exactly on access, reset and shift. The scan shift ran every
chain of every build and every memory clock in every shift cycle.

``make crossing-times-narrow`` and ``crossing-times-compact`` gave the
outside times of the Lacerta-IDS Partition Port Budgets, sections 6
and 7. The register bus to ``u_tile3`` spends 459.9 ps (derivative) and
455.5 ps (compact build) outside, against its 550 ps budget, of which
100 ps are held for the insertion mismatch. Counted so, it misses the
budget by 9.9 and 5.5 ps. The tops' sign-off runs, which time the path
from the built clock arrivals through the tile's views, and flat timing
pass.

4. Layouts
==========

``release_1_6_sha256.txt`` lists the SHA-256 sum of every level's DEF
and GDS in the clone. The DEF and GDS of every partition of A0, B1, the
grade, the low-power build and the derivative have release 1.5's sums
(``release_1_5_sha256.txt``). Every top's and every compact partition's
have the sums of the working tree's layouts of commit ``693f827``, on
which the slice checks of the run record Top Repairs and Spare Share
and the DRC draws of the run record DRC Window Draws, section 8, ran.
B1's top DEF is A0's.

5. Release Runs
===============

``signoff run --release`` applies the release bars, under which nothing
may be open, and compares the run's figures with ``signoff.csv``. It
ran on each new top in the clone after the closing run, beside the
clone's own partition runs, which the ``levels`` check reads, each with
an output folder of its own (``build/release/LEVEL``). A folder beside
the clone gave its runs the locked limits, so ``lock`` was compared
too. The DRC draws of the run record DRC Window Draws, section 8, used
the machine at the same time.

==================  ========================  ==============================================
Level               Verdict                   Command
==================  ========================  ==============================================
ids_slice           SIGNOFF PASS, 30 passed   ``signoff run -j 4 signoff/ids_slice.toml
                                              --release --out build/release/ids_slice``
ids_slice_b1        SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_b1.toml``
ids_slice_1100      SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_1100.toml``
ids_slice_lp        SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_lp.toml``
ids_slice_narrow    SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_narrow.toml``
ids_slice_compact   SIGNOFF PASS, 30 passed   likewise, ``signoff/ids_slice_compact.toml``
==================  ========================  ==============================================

Each passes ``lock``, ``levels`` and ``record`` besides the checks of
section 2, and its figures equal the closing run's. The excerpts are in
``signoff_LEVEL.txt``. The same runs were first started in the working
tree, whose ``build/signoff`` holds no partition runs. A0's, the
low-power build's and the compact build's ran to the end and failed
``levels`` and ``record``, since without a run of its own on each
partition's GDS the top counts only its own cells' power (5.38 mW for
A0). B1's stopped on partition views not yet built there, and the
grade's and the derivative's were stopped. None of them counts. The
partitions' release runs were not repeated, since the partitions of the
five earlier builds have release 1.5's layouts, whose release runs
passed, and the compact build's give the figures of their working-tree
release runs.

6. Continuous Integration
=========================

``.ci/run`` ran in a clean clone of ``0678153`` with an empty ``HOME``
right after the closing run, while two DRC draws (run record DRC Window
Draws, section 8) used four cores. It passed (``ci: PASSED``) in 518 s,
of which ``make ci`` took 512 s: ``ci-bench-ids_slice`` 345 s,
``ci-bench-ids_tile`` 157 s, ``place`` 40 s, ``ci-bench-ids_update`` 96
s, ``ci-lp`` 170 s, ``ci-narrow`` 170 s, ``ci-compact`` 165 s,
``ci-grade`` 182 s, ``ci-early`` 160 s, and the reports, equivalence
and floorplan checks 19 s together, under the job server's three slots.

A second rehearsal, in a clean clone of ``6b18b90`` with an empty
``HOME`` on the idle machine, passed in 651 s, of which ``make ci`` took
645 s. Later commits change only this record.
