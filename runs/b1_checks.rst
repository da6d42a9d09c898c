.. --------------------------------------------------------------------
.. b1_checks.rst
.. Own checks of revision B1
.. --------------------------------------------------------------------

=====================================
Own Checks of Revision B1
=====================================

1. Runs
=======

Revision B1 changes the partitions' metal only, so its top is the A0
top's database, netlist, DEF and wires around the B1 partitions. The
project's own checks of A0 were run on B1 with the same scripts, through
the targets of ``scripts/b1_checks.mk``. Each target reads its inputs
from the B1 folders and writes to ``build/tbx/b1`` or ``build/flat/b1``.
The following table lists the inputs of each target.

=============================  ===============================================================
Target                         Inputs
=============================  ===============================================================
``flat-timing-b1``             with ``FLAT_SOURCE=signoff``, the netlist and SPEF of each B1
                               sign-off run; with ``FLAT_SOURCE=flow``, each B1 partition's
                               ``final.v`` and ``final.spef`` and the top's in ``build/ids_slice``
``scan-shift-b1``              ``build/ids_tile_b1/final.v``, ``build/ids_update_b1/final.v``,
                               and for the slice ``build/ids_slice/final.v`` around both
``xcheck-b1``                  the patched RTL and testbench in ``build/b1/src``
``check-final-ids_tile_b1``    ``build/ids_tile_b1/final.odb`` and the change's record
``check-final-ids_update_b1``  ``build/ids_update_b1/final.odb`` and the change's record
``check-slice-b1``             the top's ``build/ids_slice/final.def``, the B1 partitions'
                               DEFs and abstracts
=============================  ===============================================================

Every target ran with ``make -f tools/tools.mk -f scripts/b1_checks.mk
TARGET`` and ``TOOL_THREADS=4``, one at a time. Flat timing ran with
``FLAT_SOURCE=flow``, since the B1 top's sign-off run had not yet
written its netlist and SPEF. Every target takes under 30 s.

2. Results
==========

The A0 column comes from the same scripts with their default inputs,
run on the current A0 databases into ``build/flat/b1/a0_reference`` and
``build/tbx/b1/a0_reference``. The following table compares both
revisions.

============================  ============================  ============================  ==============================
Check                         A0                            B1                            B1 target
============================  ============================  ============================  ==============================
Flat setup / hold, func SS    +20.6 / +37.2 ps              +20.6 / +37.2 ps              ``flat-timing-b1``, flow
Flat setup / hold, func FF    +267.5 / +10.8 ps             +267.5 / +10.8 ps             ``flat-timing-b1``, flow
Flat setup / hold, shift SS   +498.2 / +37.2 ps             +498.2 / +37.2 ps             ``flat-timing-b1``, flow
Flat setup / hold, shift FF   +497.4 / +10.8 ps             +497.4 / +10.8 ps             ``flat-timing-b1``, flow
Unannotated loaded nets       0                             0                             ``flat-timing-b1``, flow
Tile chains                   2208, 2211 flops, PASS        2208, 2211 flops, PASS        ``scan-shift-b1``
Update chains                 1706, 1695 flops, PASS        1706, 1695 flops, PASS        ``scan-shift-b1``
Slice chains                  12 of 162 to 2546 flops,      12 of 162 to 2546 flops,      ``scan-shift-b1``
                              PASS                          PASS
Four-state run ``stalls``     BENCH PASS                    BENCH PASS                    ``xcheck-b1``
Tile utilization              54.0 %                        54.0 %                        ``check-final-ids_tile_b1``
Tile spares, reach            2.63 %, 9.2 um                2.55 %, 9.2 um                ``check-final-ids_tile_b1``
Update utilization            51.9 %                        51.9 %                        ``check-final-ids_update_b1``
Update spares, reach          2.21 %, 10.4 um               2.21 %, 10.4 um               ``check-final-ids_update_b1``
Channels                      11.964 to 11.976 um           11.964 to 11.976 um           ``check-slice-b1``
SLVT, top / tile / update     3.3 / 6.4 / 9.4 %             3.3 / 6.4 / 9.4 %             ``check-slice-b1``
Top spares, reach             2.02 %, 13.8 um               2.02 %, 13.8 um               ``check-slice-b1``
============================  ============================  ============================  ==============================

Every B1 target passes. The chain traces of all three B1 levels are
equal, file for file, to those of A0, because the change's flops are
spare flops that were stitched into the chains in A0. The A0 slice
column traces the A0 partitions' routed netlists, as the B1 target
does (section 5). The flat slacks across the partition boundaries move
by at most 0.8 ps, and no worst slack moves.

3. Spare Check of a Changed Partition
=====================================

The first run of ``check-final-ids_tile_b1`` failed the spare check
with 31 findings, all on cells that the change took:

::

    FAIL  spare_17_ao/A1 not tied low
    FAIL  spare_39_nand/A not tied low
    FAIL  spare_72_inv0/A not tied low
    spare check of ids_tile: FAIL (31)

The update partition failed with three, on ``spare_20_inv0``,
``spare_26_inv1`` and ``spare_36_inv1``. The check holds every cell
named ``spare_*`` to a tied input, which a cell wired into the logic
cannot meet. The check now takes the change's record
(``CHECK_SPARES_TAKEN``, the ``spare`` lines of ``b1_change.txt``). A
listed cell counts as logic, and its group may lack the kinds that were
taken from it. A listed cell that is not found with its master fails
the check, as does a record without a ``spare`` line. The following
table gives the figures before and after.

========================  ========================  ========================
Figure                    Without the record        With the record
========================  ========================  ========================
Tile findings             31                        0
Tile spare share          2.63 % of 3859.5 um2      2.55 % of 3862.3 um2
Update findings           3                         0
Update spare share        2.21 % of 3212.5 um2      2.21 % of 3212.6 um2
========================  ========================  ========================

``check-final-b1-demo`` runs the spare check on the B1 tile without a
record and with the update partition's record, and both fail with 31
untied spare pins, as they must. A record naming a cell that is not
there (``spare_999_ao``) and an empty record each failed once by hand.

4. Script Settings
==================

Each script keeps its A0 inputs unless a setting is given. The
following table lists the settings that the B1 targets use.

====================  ==============================  ==============================================
Script                Setting                         Effect
====================  ==============================  ==============================================
``flat_timing.sh``    ``FLAT_SUFFIX=_b1``             each level's folder, both sources
``flat_timing.sh``    ``FLAT_NETLIST_ids_slice``,     the top's flow files from ``build/ids_slice``
                      ``FLAT_SPEF_ids_slice``
``scan_shift.sh``     ``SCAN_NETLIST_<partition>``    a partition's netlist below the top
``xcheck_run.sh``     ``XCHECK_DESIGN``               design description of the bench files
``check_slice.tcl``   ``CHECK_VIEW_SUFFIX=_b1``       folder of the partitions' abstracts
``check_spares.tcl``  ``CHECK_SPARES_TAKEN``          record of the cells taken by a change
====================  ==============================  ==============================================

The A0 targets' results do not change. Flat timing (func SS), scan
shift of the slice, the four-state run, the slice check and both
partitions' spare checks were each run with the scripts before and
after these settings were added, on the same inputs, and gave the same
reports and file lists.

5. Not Run
==========

Flat timing on the B1 sign-off runs' netlists and SPEF
(``FLAT_SOURCE=signoff``, the target's default) was not run to a
result. The B1 top's sign-off run had not written
``build/signoff/ids_slice_b1``, and the target failed on it, as it
must:

::

    FAIL  missing or empty input build/signoff/ids_slice_b1/layout/final.v
    flat timing: FAIL: func_SS func_FF shift_SS shift_FF

In its place the script ran by hand on the B1 partitions' sign-off
netlists and SPEF, with the top's netlist and SPEF from A0's sign-off
run of the same top (``FLAT_SUFFIX=_b1``, ``FLAT_NETLIST_ids_slice`` and
``FLAT_SPEF_ids_slice`` set to ``build/signoff/ids_slice``, whose SS and
FF files are equal), into ``build/flat/b1/signoff_a0_top``. The A0
column is the A0 target's script on A0's sign-off runs. The following
table gives both.

============================  ============================  ============================
Session, setup / hold         A0, sign-off files            B1, sign-off files
============================  ============================  ============================
func SS                       +24.6 / +36.5 ps              +24.6 / +36.5 ps
func FF                       +267.9 / +10.3 ps             +267.9 / +10.3 ps
shift SS                      +498.7 / +36.5 ps             +498.7 / +36.5 ps
shift FF                      +497.6 / +10.3 ps             +497.6 / +10.3 ps
============================  ============================  ============================

The update partition's B1 sign-off run was started again after these
sessions, so its files have changed since. ``flat-timing-b1`` with the
B1 top's own sign-off files and the partitions' final ones stays to be
run once those runs have finished.

The A0 target ``scan-shift-ids_slice`` reads the partitions'
``stitched.v``, which predates the spare flops, so its chains through
the partitions are 2170 and 2169 flops in a tile and 1673 and 1672 in
the update partition, against 2208, 2211, 1706 and 1695 in the routed
netlists. The B1 target reads the routed netlists. Both pass.

Static IR drop of B1 is measured by the sign-off runs and is not part
of these checks.
