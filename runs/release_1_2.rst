.. --------------------------------------------------------------------
.. release_1_2.rst
.. Closing sign-off run of A0 and B1, release 1.2
.. --------------------------------------------------------------------

=====================================
Release 1.2 Closing Run
=====================================

1. Run
======

The closing run of release 1.2 is ``make signoff`` in a clean clone of
commit ``20ba0e0``, with ``build/`` empty at the start and four threads a
tool run. It synthesized and laid out every level of A0, made B1 from
the routed A0 partitions with their A0 wires kept (``b1_change.rst``,
sections 1 and 3), ran the four partition sign-off runs three at a
time, then the two tops, then the project's own checks of both
revisions, each with its demonstration on a wrong input. It took
3,945 s (66 minutes), while the release runs of section 4 and a CI
rehearsal used the machine too, and exited 0 with the last line below.
A first closing run at commit ``1b69d57``, which differs only in the
own check ``b1-vias-demo`` and in how ``scripts/def_branch.py`` is laid
out, gave the same verdicts and figures in 3,493 s.

::

    signoff: every level of A0 and B1 and every check passed

Later commits change nothing that the run builds or checks: only this
record, the run table, ``signoff.csv`` (the figures that the release
runs recorded), the report excerpts, the README and other documents.

Release 1.2 adds to release 1.1 B1 with its touched nets' A0 wires kept
and its branches on M2 and M3, so that B1 changes V1, M2, V2 and M3
alone; the list of masks that B1 may change at each level, which the
XOR enforces; the frozen check on every layer from V3 up; the clock
rule kept in B1's routing session and measured on its final databases;
the tile's flag register by its status port; and the B1 DRC draws. No
file that A0's build reads changed since release 1.0, and every A0
figure below equals release 1.0's (``closing.rst``), but for the count
of passed checks, which leaves out ``lock`` here.

2. Sign-off Runs
================

The following table lists the verdict and main figures of each run
(``build/signoff/LEVEL/report.json``). Setup is the worst slack at SS and
hold at FF, both modes, on the command's own extraction. The clone has
no copy of the locked limits beside it, so its runs list ``lock`` as not
applicable; the release runs of section 4, made in the working tree,
pass it.

=================  ===================  ===========  ===========  ==============  ==============  =========
Level              Verdict              Setup (ps)   Hold (ps)    IR, VDD / VSS   Nets rerouted   Time (s)
=================  ===================  ===========  ===========  ==============  ==============  =========
ids_tile           PASS, 27 passed      +46.9        +13.7        0.76% / 0.41%   no [frozen]     1,164
ids_update         PASS, 27 passed      +27.3        +3.9         0.48% / 0.30%   no [frozen]     855
ids_slice          PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   no [frozen]     1,505
ids_tile_b1        PASS, 28 passed      +31.1        +13.7        0.76% / 0.41%   36, goal 36     1,159
ids_update_b1      PASS, 28 passed      +27.3        +3.9         0.48% / 0.30%   12, goal 12     643
ids_slice_b1       PASS, 28 passed      +88.9        +10.3        1.39% / 1.46%   no [frozen]     1,543
=================  ===================  ===========  ===========  ==============  ==============  =========

Each B1 partition's frozen check passes all 21 items: placement, base
layers, clock tree, pins, pin order and outline unchanged, M1 changed
only on the nets under ``except`` (32 in the tile, 2 in the update
partition), every change a V1 via where a pin joins or leaves a touched
net, and every layer from V3 to V9 unchanged with no exception. The B1
top's levels check passes on both B1 partitions. The tile's B1 setup is
+31.1 ps at a memory write path whose AND3 gate drives a touched net,
``_05863_`` (``b1_change.rst``, section 6); it was +32.1 ps in release
1.1 and +55.7 ps in A0. The logs of the release runs of section 4,
which repeat these checks and add ``lock`` and ``record``, are kept in
``signoff_ids_tile.txt``, ``signoff_ids_update.txt``,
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
``b1-spares``, ``b1-spares-demo``            18 and 0 of 30; a netlist of 106 fails, as it must
``b1-xor``, ``b1-xor-demo``                  0 differences through M1 at every level, masks V1, M2, V2
                                             and M3 differ at every level, all in the list; one cell
                                             moved fails with 88
``b1-xor-masks-demo``                        a wire added on M4 fails, outside the list, as it must
``b1-vias``, ``b1-vias-demo``                60 and 3 V1 differences, each on a pin of its net; a V1 via
                                             laid off every pin fails, as it must
``b1-paths``                                 worst B1 setup through a touched net +22.4 ps (tile,
                                             ``_05863_``) and +31.9 ps (update, ``_03314_``) in the flow
``b1-clock-drc``, ``b1-clock-drc-demo``      no router marker at a clock net and no gap under the clock
                                             rule at either partition; a planted wire fails, as it must
``flat-timing-b1``                           PASS: setup +24.6 ps at SS, hold +10.3 ps at FF
``check-final-*_b1`` and its demo            PASS, as A0 with the taken spares counted as logic (18 from
                                             groups 17, 39, 48, 51, 57, 61, 65 and 72, tile spares 2.55%,
                                             and 0); fails without the change's record
``check-slice-b1``, ``xcheck-b1``            PASS, as A0
``scan-shift-b1``                            PASS at every level, the same chains as A0
===========================================  =============================================================

4. Release Runs
===============

``signoff run --release`` applies the release bars, under which nothing
may be open, and compares the run's figures with ``signoff.csv``. It ran
on each level of both revisions, in the working tree with four threads,
on the same layout as the closing run (the GDS, DEF and netlist files of
the working tree and of the clean clone have equal SHA-256 sums), each
with an output folder of its own (``build/release/LEVEL``). The
following table lists what each said.

=============  ========================  ===============  ==========================================
Level          Verdict                   Record check     Command
=============  ========================  ===============  ==========================================
ids_tile       SIGNOFF PASS, 29 passed   16 of 16         ``signoff run -j 4 signoff/ids_tile.toml
                                                          --release --out build/release/ids_tile``
ids_update     SIGNOFF PASS, 29 passed   16 of 16         likewise, ``signoff/ids_update.toml``
ids_slice      SIGNOFF PASS, 30 passed   18 of 18         likewise, ``signoff/ids_slice.toml``
ids_tile_b1    SIGNOFF PASS, 30 passed   16 of 16         likewise, ``signoff/ids_tile_b1.toml``
ids_update_b1  SIGNOFF PASS, 30 passed   16 of 16         likewise, ``signoff/ids_update_b1.toml``
ids_slice_b1   SIGNOFF PASS, 30 passed   18 of 18         likewise, ``signoff/ids_slice_b1.toml``
=============  ========================  ===============  ==========================================

Each release run passes ``lock`` and ``record`` besides the checks of
section 2; the B1 partitions also pass ``frozen``, which the A0 levels
and the tops do not have. The runs took 540 to 1,814 s, two or three
at a time, beside the closing run.

The first release run of ``ids_slice_b1`` failed two checks: its levels
check found no run of the update partition's own on the B1 stream,
since that partition's release run had not yet ended, and its record
check then found 159.45 mW of power against 182.79 recorded, the top's
power leaving out that partition's. Run again once every partition's
release run had ended, it passed (the row above) in 1,340 s, alone on
the machine.

5. Thin Margins
===============

The following margins stay thin. B1 leaves each as A0 has it.

=========================================  ==================  ===============================================
Margin                                     Figure              Worst place
=========================================  ==================  ===============================================
Update partition hold at FF                +3.9 ps             ``gather_field2[40]`` to ``u_mix.tile_field[2][40]``
Top static drop, VSS                       1.46% of 1.5%       ``u_tile3``, near (249.9, 53.5) um
Top spare share                            2.02% of 2%         37 groups of 42.6 um2 against 2,102 um2 of cells
Slice hold, flat and top                   +10.3 ps            ``u_pair_path.u_beat_fifo.body[2][118]`` to ``[55]``
=========================================  ==================  ===============================================
