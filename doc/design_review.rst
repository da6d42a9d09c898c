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
