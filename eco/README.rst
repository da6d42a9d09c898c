.. --------------------------------------------------------------------
.. README.rst
.. Revision B1 changes, testbench and runs
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Revision B1
=====================================

Revision B1 is the metal-only respin of the frozen A0 slice. It rounds
new dipole components ties to even, where A0 rounds them half away from
zero, and it adds a sticky overflow flag to each tile, set when a j-side
field sum of that tile saturates and read in bit 15 of TILE_STAT0 to
TILE_STAT3. The Lacerta-IDS Slice Specification, section 9, states both
changes, and the Lacerta-IDS Slice Interface, section 3, the flag's
register view. B1 awaits the numerical approval of the force-field team.

A0 stays as it is, so that make rebuilds it. B1 is a pair of patches that
make applies to a copy of the sources in ``build/b1/src``. The layout
change on the routed A0 database, made with spare cells, follows the RTL
of ``b1_rtl.patch`` register for register, and section 4 describes it.

1. Changes
==========

The following table lists the RTL changes.

======================  ==============================================================
File                    Change
======================  ==============================================================
``ids_round.sv``        The increment becomes ``guard & (sticky | lsb)``, with
                        an ``lsb`` input in place of ``sign``.
``ids_update_mix.sv``   ``round_lsb``, a copy of the kept part's least significant
                        bit loaded with it, takes the place of ``round_sign``, so
                        that the kept part's register keeps the loads it has in A0.
``ids_tile_jacc.sv``    ``jside_write`` registers a j-side add in flight, and
                        ``jside_saturated`` the saturation of each component of
                        that write. ``jacc_saturate`` is their OR, one cycle
                        later than the write, because saturation settles late
                        in the accumulate cycle.
``ids_tile.sv``         ``seq_overflow`` becomes a register on the ungated ``clk``:
                        cleared while ``rst_n_q`` is low, else set by
                        ``jacc_saturate``, else held.
======================  ==============================================================

The top samples every tile's ``seq_overflow`` into ``tile_overflow_seen``
and shows it in TILE_STATn already, so its RTL does not change.

The testbench changes are the following.

* The cases come from ``build/b1/src/tests/cases``. An A0 case keeps its
  inputs in its own folder and takes its B1 results from
  ``b1_expect/NAME``, which the reference model writes with its revision
  set to B1. Five A0 cases expect other dipoles under B1.
* ``expect.hex`` of every B1 folder has an eighth line with the tiles'
  flags. The testbench gathers them over the solves since the last core
  reset and checks bit 15 of every TILE_STATn after each solve, so the
  ``overflow`` run expects the flags of tiles 0 and 3 from its first solve
  on.
* The testbench's own dipole rounding (an atom without pairs, the single
  pair of ``bigchange``) rounds ties to even, and its output scaling
  stays half away from zero.
* Two runs are added, which brings the list to twelve.

The following table lists the added runs.

==========  ===========================================  ==================================================
Run         Cases                                        Covers
==========  ===========================================  ==================================================
``ties``    b1_ties                                      halves with odd and even kept parts at both
                                                         signs, at the load and in the mix, the values
                                                         beside them, saturation, and output halves
``flag``    b1_flag_one, b1_ties, b1_flag_several,       flags clear after reset and before the first
            b1_flag_one, b1_ties                         pair, set in tile 2 alone and read before the
                                                         second list, kept over writes to TILE_STATn, a
                                                         ring reset (read in its first frame) and a solve
                                                         without clamps, cleared by a core reset between
                                                         solves, set in tiles 0, 1 and 3 but not by a
                                                         clamping flush in tile 2, and cleared by a core
                                                         reset in mid-solve
==========  ===========================================  ==================================================

2. Files and Targets
====================

The following table lists the files of B1.

==================================  ================================================================
File                                Contents
==================================  ================================================================
``eco/b1_rtl.patch``                RTL changes, a unified diff from the repository root
``eco/b1_bench.patch``              testbench changes, likewise
``eco/b1.mk``                       make include with the targets below
``eco/b1_bench.sh``                 runs of a design description's bench with the simulator
``designs/ids_LEVEL_b1.json``       the A0 design description of each level, with every source,
                                    bench file and data folder in ``build/b1/src`` and the runs
                                    ``ties`` and ``flag`` added
``tests/cases/b1_*``                B1 cases and the B1 results of the A0 cases
==================================  ================================================================

``eco/b1.mk`` is meant to be included by the Makefile after its default
goal. The following table lists its targets.

====================  =====================================================================
Target                What it does
====================  =====================================================================
``b1-src``            copies ``rtl``, ``tb``, ``tests/cases``, ``models`` and ``designs``
                      to ``build/b1/src`` and applies both patches there
``b1-bench``          every run of ``designs/ids_slice_b1.json`` on the patched copy
``b1-bench-demo``     the tie and flag runs on the A0 RTL, which must fail, and the RTL
                      patch on an ``ids_round.sv`` with a changed line, which must not apply
====================  =====================================================================

The copy is remade when the content or the name of a copied file, a patch
or ``eco/b1.mk`` changes. Patch takes no fuzz and reverses nothing, so a
hunk whose context has moved on, or that is applied already, stops the
target with patch's own report. ``b1-bench`` fails when a run fails, that
is when its last verdict is not ``BENCH PASS``, it prints ``BENCH FAIL`` or
the simulator exits with an error.

The patched testbench reads its cases from ``build/b1/src/tests/cases``
relative to the repository root, where both make and the sign-off
command run it.

3. Results
==========

The figures below come from these commands, run from the repository
root before the Makefile included ``eco/b1.mk``, so that ``make -f
tools/tools.mk -f eco/b1.mk TARGET`` then stood for ``make TARGET``. The
sign-off runs (``--only design,bench``) used scratch configurations that
were copies of the A0 ones with ``design`` set to the B1 description,
and they were made with the first RTL patch, which set the flag in the
cycle of the clamp and kept the rounding unit's ``sign`` input. The
whole sign-off runs of ``signoff/ids_LEVEL_b1.toml`` on the final patch
are in ``runs/closing.rst``.

=========================================================  ===============================================
Command                                                    Result
=========================================================  ===============================================
``python3 model/gen_cases.py --out build/b1/cases_check``  every A0 case file equal to the committed one
                                                           (``diff -r`` against ``tests/cases``)
``python3 model/check_model.py``                           25 folders, 0 differences
``make -f tools/tools.mk -f eco/b1.mk b1-bench``           12 passed, 0 failed, 14 s
``make -f tools/tools.mk -f eco/b1.mk b1-bench-demo``      ``ties`` fails with 6 errors, ``flag`` with 26,
                                                           and the changed line stops the RTL patch
``signoff run`` on ``ids_slice_b1``                        design 14 of 14, bench 16 of 16, 12 runs in
                                                           3.1 s of simulation
``signoff run`` on ``ids_tile_b1``, likewise               design 14 of 14, bench 15 of 15, 3.9 s
``signoff run`` on ``ids_update_b1``, likewise             design 14 of 14, bench 15 of 15, 2.8 s
the same on the slice, with coverage and mutants           100% of lines, 99.8% of branches, 86.7% and
                                                           100% of mutants caught
the same on the tile                                       100% and 100%, mutants 90% and 90%
the same on the update partition                           100% and 100%, mutants 90% and 95%
=========================================================  ===============================================

The bench check of each sign-off run built the testbench from
``build/b1/src/tb`` and the RTL from ``build/b1/src/rtl``, and the log of
its ``flag`` run reads the B1 cases, so the sign-off command sees the
patched bench. The twelve runs take 3.1 s of simulation in the slice's
run, against 40 s that the sign-off bench allows, and the workload run
gives 13,370 cycles an iteration, as in A0. Coverage and mutants were run
with ``--only design,bench,coverage,mutants`` on the same configurations.
Mutant figures are of all mutants and of control mutants. The survivors
are those that the testbench notes list for A0, and no mutant was drawn
in the flag's register.

Four wrong B1 RTL copies were tried with ``eco/b1_bench.sh`` on the runs
``overflow``, ``ties``, ``flag`` and ``core_reset``, and each failed at
least one run: a flag that follows ``jacc_saturate`` without holding
(``flag`` and ``overflow``), a flag without reset (all four), a flag set
by any clamp of the jacc unit, the flush included (``flag`` alone), and
the A0 rounding (``ties``, ``flag`` and ``overflow``). These copies are
not kept.

The layout change, its equivalence proofs, spare count and XOR are
recorded in ``runs/b1_change.rst``. Since release 1.2, B1 keeps every A0
wire of the nets that it touches and lays only new branches, on M2 and
M3, so it changes four masks, V1, M2, V2 and M3, at each partition and
so for the chip, and keeps the base layers, M1 and every mask from V3
up (that record, section 5). Release 1.1 changed eight, V1 to M5. The
B1 sign-off configurations leave
out the A0 slice configuration's static crossing on
``u_tile*.seq_overflow``, whose reason was that the output is tied low.
