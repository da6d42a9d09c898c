.. --------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their tests
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below
was shown with a failing case. The plan was then fixed, and each row names
the test or run that covers the fix. Runs named ``test=...`` are runs of
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The single-port dipole memory of the update partition cannot read
       the old nu and write the new one in one cycle, so a one-cycle-an-atom
       walk collides with itself.
     - high
     - The gather walks two cycles an atom. The iteration budget becomes
       about 19,826 cycles at interval 6.
     - Wrapper assertions (one access a cycle), ``test=workload``
       (``FIGURE cycles`` against the bound)
   * - DR-2
     - The field banks have no reset and are cleared only by the gather,
       so the first solve after power-up or a core reset adds stale sums.
     - high
     - Each tile zeroes its banks after every core reset, under the atom
       load, and ``pair_ready`` stays low until that is done.
     - ``test=core_reset`` (reset in mid-pair phase, then a full solve);
       gate-level runs from random start states
   * - DR-3
     - Synchronous resets sit behind clock gates that are off during
       reset, so a gated pipeline keeps its power-up state.
     - high
     - The synchronized reset is ORed into every clock-gate enable. The
       later overflow flag takes a clock leaf that no gate stops.
     - Gate-level runs from random start states; the overflow flag's
       reset test belongs to the metal-only revision
   * - DR-4
     - The kit's models of three macro types OR the write data into the
       array, which hides overwrites.
     - medium
     - The project writes its own model for all five macro types.
     - ``test=workload`` (iteration two overwrites every dipole and summed
       field), ``test=backpressure`` (a second load overwrites every
       memory of the update partition)
   * - DR-5
     - A 32-bit lane cannot hold the squared dipole change, which wraps to
       zero and ends the solve unconverged.
     - medium
     - A 56-bit convergence sum, a saturating lane 3, and the tolerance in
       units of the nu LSB squared.
     - ``test=bigchange`` (ITER_COUNT and CONV against the model)
   * - DR-6
     - Loading the next working set overwrites dipoles that are still
       leaving.
     - medium
     - ``atom_ready`` stays low from the start of output until the last
       dipole is accepted.
     - ``test=backpressure``
   * - DR-7
     - Only a ring count ends the pair list, so a wrong count shifts the
       list window and a mid-phase write can hang the compare.
     - medium
     - An end-of-list slot and a padding code, the count latched at the
       start of each pair phase, and a sticky error bit.
     - ``test=count`` (count minus one and plus one, an odd list, a count
       write during the pair phase)
   * - DR-8
     - A four-phase handshake without a queue cannot take frames back to
       back, and read data is ready only after the frame has passed.
     - medium
     - A queue of four accesses, a stated least spacing of frames, and
       read data returned by a later fetch frame.
     - ``test=ring``
   * - DR-9
     - The partition shapes miss the utilization targets at realistic cell
       areas.
     - medium
     - Tiles of about 101 x 101 um, an update partition of about
       61 x 215 um and a slice of about 288 x 230 um.
     - The floorplan check in CI; utilization after routing
   * - DR-10
     - The top cannot reach 15 um spare coverage with full groups inside
       2% of its cell area.
     - medium
     - The channels alternate full groups with groups that have no flop.
     - The spare-cell check at every level

2. Cases from the Second Reading
================================

A second reading of the plan raised four more cases. Each was settled in
the specification and has a test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Convergence is known only after the gather, so the neighbor-list
       block may start a replay that is not wanted. Its first beat, or a
       list cut by a core reset, would then enter the next solve.
     - high
     - The registered output ``pair_phase``. The neighbor sends one list
       for each rising edge and drops a list when it falls early, and the
       slice takes no beat outside a pair phase.
     - ``test=count`` (a beat offered after the end mark),
       ``test=core_reset``
   * - R2-2
     - With a toggle handshake, resetting one clock domain alone after an
       odd number of accesses makes the other side see a new request.
     - high
     - A four-phase handshake that rests at zero. After either reset the
       reset side waits for the other side's signal to be low, and a core
       side that finds the request high answers it with an error.
     - ``test=core_reset``, ``test=ring_reset``
   * - R2-3
     - An asynchronously asserted reset reaches synchronous-reset flops and
       clock-gate enables inside their setup window.
     - medium
     - Two flops without asynchronous reset follow each reset
       synchronizer and drive every synchronous reset and gate enable.
     - The crossing check of the sign-off command (reset scheme)
   * - R2-4
     - Dealing by room makes saturated field sums depend on gaps in
       ``pair_valid``.
     - medium
     - Dealing in fixed rotation, and a stated order of additions in each
       tile, which the reference model follows.
     - ``test=overflow`` (two stall patterns, same result)

3. Review of the 1.1 GHz Grade
==============================

The plan of the 1.1 GHz grade was reviewed before design work, from
the requirements, the grade's plan and limits and A0's figures as
built, and every budget was computed again. Two findings were shown
with a failing case. The plan and the grade's limits were fixed before
design work, and each row names the check that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The top's static drop exceeds 1.5% on both rails at 1.1 GHz. A0's
       top measured 1.39% (VDD) and 1.46% (VSS) at 182.8 mW, which
       comes to about 1.53% and 1.61% at 1.1 times that power, and its
       M6 and M7 straps are already at the rule deck's widest.
     - high
     - The 3% of each rail is shared as 1.8% at the top and 1.2% in
       each partition in the grade's limits. The partitions are
       expected at about 0.84% (tile) and 0.53% (update).
     - The ``ir`` check of ``make signoff-ids_tile_1100``,
       ``make signoff-ids_update_1100`` and
       ``make signoff-ids_slice_1100``, run by ``make signoff``
   * - GR-2
     - The tile has about 3 um2 of cell area left under its floorplan
       check. 3,961 um2 of cells and 1,720.5 um2 of macros over a core
       of 10,526.8 um2 is 53.97% against 54%, while the tile holds the
       worst paths at 909 ps.
     - high
     - The tile may grow within its die-area goal by narrowing the
       channels, which stay at most 12 um, with the slice outline and
       pins unchanged. Its spares may come down toward 2.0%.
     - The floorplan and spare checks of the routed tile
       (``make check-final-ids_tile_1100``) and the slice's channel
       check (``make check-slice-1100``)

The review also noted that every timing exception written as one core
period must be set again for the grade. The bound on the crossings
between ``clk`` and ``ring_clk``, 1000 ps in A0, is 909 ps in
``constraints/ids_slice_1100_func.sdc`` and
``constraints/ids_slice_1100_shift.sdc``, and the grade's sign-off
timing covers it.

The following were checked and found to close: the clock and
uncertainty limits, the shortfall at the worst path (63.7 ps in flat
timing), the top's port budgets in absolute time, the partitions'
budgets at 909 ps, the skew at the port registers, the memories'
minimum period, memory power at 1.1 times, the update partition's room
for cell area (about 150 um2), the iteration bound in cycles, the room
under the SLVT ceiling and the outline goals.

4. Review of the Low-Power Build
================================

4.1 Plan
--------

The plan of the low-power build was reviewed before design work from
the requirements, the plan and A0's figures as built. Six findings
were shown with a failing case, and the plan and the build's limits
were fixed before design work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - Nothing fixed how power is measured. The partitions' own runs
       make up 177.3 of A0's 182.77 mW, and a flop's clock energy at SS
       is about 0.80 of TT, so a power corner of SS at every level
       gives about 154 mW, and the ``shift`` mode about 49 mW, with no
       design change.
     - high
     - The limits of all three levels lock the ``func`` mode, the TT
       corner and the run ``test=workload``. The build's configurations
       read A0's settings unchanged, so there is no window, the tile's
       activity comes from ``u_tile0`` and the slice has no memory
       figure for its partitions.
     - The ``lock`` and ``power`` checks of each of the build's sign-off
       runs (``make signoff-ids_tile_lp``, ``-ids_update_lp``,
       ``-ids_slice_lp``)
   * - LP-2
     - ``power_mw`` is an average over a run whose length was free. One
       bubble in every 12 pair slots gives 14,437 cycles, passes the
       bench and spreads the same energy over 7.4% more time.
     - high
     - Goals of ``bench_cycles`` at most 13,370 and
       ``bench_pair_interval`` equal to 4 at every level, and an own
       check that compares the ports of A0 and the build cycle by cycle.
     - The ``goals`` check of each sign-off run, ``make lp-ports`` over
       every bench run, and ``make lp-ports-demo`` on a copy with
       ``pair_phase`` one cycle late
   * - LP-3
     - The tile's outline goal allowed a shrink of 0.33 um only, so its
       cells could fall about 225 um2 before the 52% floor.
     - medium
     - The outline goals allow cells down to 10% under A0's, a tile
       shrinks on its outer edge and the update partition on its south
       edge, and the slice's die, pins and channels stay A0's.
     - ``make check-final-ids_tile_lp``, ``check-final-ids_update_lp``
       and ``check-slice-lp``. The build's cells did not fall, so both
       partitions keep A0's outlines (specification, section 11).
   * - LP-4
     - Downsizing judged by the tile's own sign-off can use up the flat
       margin. The multiplier path is +46.9 ps in the tile and +24.6 ps
       flat, so a tile at +15 ps gives about -7 ps flat.
     - medium
     - Flat timing of the slice must pass on every layout whose power
       is claimed, and the tile keeps A0's 45 ps repair margin on the
       carry chains.
     - ``make flat-timing-lp`` at SS and FF in both modes. The build's
       tile keeps A0's repair settings.
   * - LP-5
     - The plan overstated operand holding. Seven multiplier units give
       28 issue slots per interval and 25 are used.
     - low
     - Removed from the levers until the breakdown sizes it.
     - The breakdown (run record A0 Power Breakdown, sections 6 and 7)
   * - LP-6
     - One reviewer fell short of the required review of an
       architecture change.
     - low
     - An RTL change for power is reviewed as an architecture change by
       a reviewer with no part in it, given the requirements and the
       plan.
     - Section 4.2

4.2 Memory Clock Gating
-----------------------

The build's RTL change, a clock gate in every memory wrapper, was
reviewed as a change of the architecture before it was laid out, by a
reviewer with no part in it who worked from the requirements, the
plan, the change and its patch. The reviewer ran the testbench and the
port comparison on the patched RTL, counted accesses and gated clock
edges over the workload, and tried copies with a gate tied open,
without its reset term, without its read term and with the register
file's read port 20 ps behind its write port. Four findings were
shown with a failing case, and each was fixed before the build was
laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LPR-1
     - The clock-tree step held back memory pins on the clock port's
       net only, so each gate drove its memory directly. The gate cell
       gives a 25 fF memory pin a 357 to 385 ps edge at SS against its
       320 ps limit, and 179 to 192 ps of delay against 64 to 107 ps
       for A0's memory buffer. Placed on a leaf, that breaks setup from
       the banks into ``u_jacc`` and hold on about 54 memory inputs a
       tile; hooked near the root, the enable paths miss setup.
     - high
     - The clock-tree step holds each gate that clocks memories alone
       back while the tree is built, moves it beside its memory, joins
       it to the net that feeds the nearest leaf, and puts a memory
       clock buffer between gate and memory. A0, which has no such
       gate, builds the same tree as before.
     - The tree step's log (one line a gate), the ``slack``,
       ``clocks`` and ``electrical`` checks of the build's sign-off
       runs, ``make flat-timing-lp``, and A0's layouts unchanged
       (release record)
   * - LPR-2
     - Separate read and write gates give a register file's two clock
       pins independent edges. The gather reads an odd atom's entry and
       clears it with a full-mask write in the same cycle (256 times a
       bank in the workload) and must read the old word. Neither the
       memory model nor the timing view sees the order of the two
       edges, and with the read port 20 ps late four of four bench runs
       fail.
     - medium
     - One gate per register file, opened by a read or a write, drives
       both clock pins. The predicted slice power rises by about 3 mW.
     - The testbench and ``make lp-ports`` on the patched RTL; the tree
       step's log shows each bank's gate driving two memory pins
       through one buffer
   * - LPR-3
     - The whole saving rests on one figure of the abstract memory
       views, 1.345 pJ a clock edge with no condition on the chip
       enable, the same for every memory size. The plan's premise that
       memory power is fixed at 34.5 mW does not hold, since the
       command adds the views' 111.4 mW to the requirements' figures.
     - medium
     - The build's power figures and their margin to 164.5 mW are
       marked as estimates that rest on the memory views, and the
       memories' part is given apart from the rest. The specification's
       section on the build corrects the premise and the shares.
     - Run record A0 Power Breakdown, section 3, the build's record,
       and the specification, section 11
   * - LPR-4
     - A memory gate stuck open, or one whose enable loses the reset
       term, passes every bench run with identical ports. The whole
       saving is then lost without a functional failure, and such
       mutants survive.
     - low
     - An own check counts each gated memory clock's edges over every
       bench run against the memory's accesses, reset and shift
       cycles, and fails on a gate that is always open. The reset term
       stays a listed survivor, because no port can show it.
     - ``make lp-gates`` over every bench run, and ``make lp-gates-demo``
       on a copy with every memory gate tied open

The following were checked and found sound: the ports in every bench
run, an access in the first cycle after a reset and a reset in
mid-traffic, back-to-back accesses, read data used cycles after the
read while the memory is idle, the four-state check, scan shift and
capture, the rules for new gates (``scan_en`` as test enable and the
synchronized reset in the enable), equivalence and crossings by
reasoning, and the area and power grid. The recomputed saving is
21.4 mW a tile and 10.6 mW in the update partition.

5. Review of the Narrow Derivative
==================================

The plan of the narrow derivative was reviewed before design work from
the requirements, the whole plan, the derivative's draft limits beside
A0's and the low-power build's, and the figures of both as built. The
outline, partition shapes, crossings, power, drop, spares and the
sign-off schedule were recomputed. Five findings and four minor ones
were fixed in the plan and the limits before design work. The
following table gives each finding with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - NR-1
     - Nothing locked held the 240 um north edge. The low-power build's
       layout (302.1 x 233.8 um, 70,631 um2, 93.0 mW) passed every
       draft limit of the derivative.
     - high
     - The slice's limits hold ``die_width_um`` at most 240 and the
       aspect, ``die_height_um / die_width_um``, from 1.0 to 1.4.
     - The ``goals`` check of ``make signoff-ids_slice_narrow``; the
       project's own ``make check-slice-narrow`` measures the north
       edge and aspect too, and ``make check-slice-narrow-demo`` fails
       the low-power slice on both
   * - NR-2
     - A power goal of 97.7 mW allowed 4.7 mW over 93.0 mW, 88% of the
       top's own cells, against about 0.5 mW for the added top wiring.
     - medium
     - At most 95.0 mW at the slice, 0.5 mW for the wiring and 1.5 mW
       for the reshaped partitions.
     - The ``power`` goal of ``make signoff-ids_slice_narrow``, with the
       breakdown against the low-power build (``make
       breakdown-ids_slice_narrow``, run record Narrow Derivative
       Build)
   * - NR-3
     - Fifteen sign-off runs at release 1.4's 19.75 min a run take
       about 4 h 56 min, which leaves no room to repeat a failed run
       within a session.
     - medium
     - ``make signoff`` builds the six builds side by side, each top
       after its own partitions, three runs at a time in order of chain
       length, each build's checks as soon as its runs end, and its
       time on an idle machine is measured.
     - The release run's recorded time: 6,533 s (1 h 49 min) on an idle
       machine in release 1.6, with about 150 s of each slot idle
       (run record Release 1.6 Closing Run, section 1)
   * - NR-4
     - The tile's repair margin assumed a 22 ps flat penalty that
       measures about 40 ps, so a tile repaired to 45 ps reads about
       +5 ps flat.
     - medium
     - The narrow tile repairs to 60 ps on extracted wires, so that its
       own sign-off keeps at least 55 ps, and flat timing runs on the
       first routed narrow levels.
     - ``make flat-timing-narrow`` at SS and FF in both modes, with
       ``FLAT_SOURCE=flow`` on the first routed levels and on the
       sign-off output of every layout whose figures are claimed
   * - NR-5
     - A 14,900 um2 update partition at 52 um wide gives a slice of
       about 72,640 um2, over A0's 72,450 um2 bound.
     - low
     - Update partition 14,000 to 14,800 um2 and tile 10,700 to
       11,390 um2, which fit the slice bound at 240 um.
     - The ``goals`` checks of the three levels, and ``make
       check-final-ids_tile_narrow`` and ``check-final-ids_update_narrow``

The minor findings were the arithmetic for 138 um tiles, partition
minima that allowed a tile at 57.9%, and ``bench_cycles`` held at most
rather than exactly at 13,370, all fixed in the plan and the limits. The
``bench_cycles`` goal of each derivative level now holds exactly 13,370
(``goals`` check of each sign-off run). The reviewer also noted that the
command's ``utilisation_pct`` counts taps, unlike the specification's
utilization (the tile reads 54.1% there and 53.5% in ``make
check-final-ids_tile_narrow``), and that the band's fill rises because
the band is shorter (section 12 of the specification gives it).

6. Review of the Compact Build
==============================

The plan of the compact build was reviewed before design work, with
the low-power build's routed figures beside it. Five findings were
fixed in the plan and the limits. The following table gives each
finding with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The channel widths came from A0's first placement of the top
       (482 um2 in the west channel), while the routed low-power top
       holds 669 um2 there, which would fill 64% of a 4.8 um channel,
       and the update partition's 81 broadcast and gather-read wires
       run about 110 um along it.
     - high
     - Each upright channel is sized from the routed low-power top's
       cells and wires along it, with rows at most about 55% full
       after routing (6.0 and 4.8 um first), and confirmed by a trial
       placement and global route of the compact top.
     - ``make channel-contents-ids_slice_lp`` and
       ``channel-contents-ids_slice_compact`` (west channel 45.4% full
       after routing, east 22.8%), the trials of run record Compact
       Build, section 5, and ``make check-slice-compact``
   * - CR-2
     - The plan's arithmetic missed its own goal (about 66,735 against
       66,700 um2), used A0's hold-buffer counts and counted the band,
       which must take the west channel's ring and west-pin logic, as
       margin.
     - high
     - The goal is derived again with the corrected channels and
       counts (about 66,690 um2) and set at 67,100 um2, and the band is
       not counted as margin.
     - The ``die_area_um2`` goal of ``make signoff-ids_slice_compact``
       (66,945 um2 as built)
   * - CR-3
     - Narrower cross channels save nothing, since the update
       partition sets the height, and they break the straight gather
       crossing, whose pins stand one tile pitch apart.
     - medium
     - The cross channels stay at the tile pitch less the tile's
       height, and both partitions narrow in width only.
     - ``make check-slice-compact`` (cross channels 11.976 um) and
       ``make crossing-times-compact`` (gathers 0.1 ps outside, on
       5 to 6 um of wire)
   * - CR-4
     - The partitions' minima of 10,230 and 13,460 um2 let the goal be
       met by overfilling them (57.2% and 54.8%), and the slice's
       minimum accepted a die with no channels.
     - medium
     - Tile 10,800 to 10,975 um2, update partition 13,850 to
       14,383 um2, slice 64,000 to 67,100 um2.
     - The ``goals`` checks of the three levels, and ``make
       check-final-ids_tile_compact`` and
       ``check-final-ids_update_compact`` (53.5% and 51.6%)
   * - CR-5
     - The narrow derivative's missing VSS strap at x = 34.84 um lies
       inside the memory column's keep-out, where every M3-to-M5
       stack is obstructed, so it cannot be drawn there.
     - low
     - The derivative stays as released, and its integration notes
       state the gap and its drop.
     - The derivative's sign-off drop (VSS 0.38% against 1.5%) and
       the Lacerta-IDS Integration Notes, section 13.4
