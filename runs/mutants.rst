.. --------------------------------------------------------------------
.. mutants.rst
.. Surviving mutants and the sharpened bench runs
.. --------------------------------------------------------------------

=====================================
Surviving Mutants
=====================================

1. Starting Point
=================

The mutant check of the sign-off command runs the slice testbench
against one mutant of the RTL at a time. Each level draws 30 mutants
over all its modules and 20 in control logic, and the tile and update
levels place their mutants in ``u_tile0`` and ``u_update`` of the whole
slice. The sign-off runs of ``make signoff-LEVEL`` named 13 survivors,
four at the slice, five in the tile and four in the update partition.
The slice's report read:

::

    PASS  mutants      2 of 2 items passed, 743 s
    all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
    note: survivor 31 (all): rtl/ids_update_mix.sv:137: u_update.u_mix.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_update.u_mix.walk_stage

2. Diagnosis
============

Each survivor was read against the RTL and then made by hand in a copy
of the RTL, outside the repository. The ten runs were repeated on each
copy with a monitor that printed every output of the slice in every core
and ring cycle, and the output was compared with that of the unchanged
RTL.

Eleven of the thirteen survivors change no output of the slice in any
cycle of any run, and reading them shows why no input can do more. Two
register mutants drop an address bit that the top never sends to the
partition, because the top passes only 0x10 to 0x1F to the update
partition and 0x20 to 0x2F to the tiles. The polarizability memory's
enable (at two levels), the tile's gather output register, the
accumulate's pending value, the enable of ``a_j`` and the output unit's
clock enable change a value only in cycles in which nothing downstream
takes it: a partition output while its valid is low, a register loaded
in extra cycles with the value that it already has, or a memory read
that no product keeps. The tile's engine clock gate held open adds edges
on which no engine register changes. The bus master's held answer and
the mix's load accept depend on events that the design never produces: a
tile 0 answer ahead of the other tiles on a read, and a record offered
to the mix while its ready is low. The reasons are given one by one in
the Lacerta-IDS Slice Testbench notes, section 5.2.

The dipole record queue's inverted bypass changes the output timing
only. The first record of each output goes through the queue body, so it
is offered one cycle later and the gap that normally follows it closes.
The monitor showed exactly that in every run. In ``forward``, for
example, the unchanged RTL offered atom 0 at 33,977 ns and left the next
cycle empty, and the mutant offered it at 33,978 ns with no gap, while
every other cycle matched. The specification leaves that latency free,
so no check can be written from it, and the record loss that the
mutation could cause needs a gap in the update partition's stream, which
its credit loop never leaves.

The walk reset of ``ids_update_mix.sv:137`` was the one survivor whose
effect the specification decides. Without the reset of ``walk_stage``
the steps of the walk that a core reset cuts off run on after a short
reset ends, broadcast stale dipoles to the first atoms and write stale
summed fields. The runs missed it, because their resets in the gather
lasted four cycles at the port and the next load began with atom 0 at
half rate, so every stale broadcast came before the load's own write of
the same atom.

3. Fix
======

``core_reset`` gained a third reset in the gather. It lasts one core
cycle at the port and falls 151 cycles after a list of ``small`` ends,
and the next load is offered from before the release without gaps, with
atoms 2, 1 and 0 first. On the mutant the load writes atom 2 one cycle
before the cut-off walk broadcasts its stale dipole over it, and the
solve no longer gives the model's dipoles:

::

    BENCH FAIL  208519.500 ns tests/cases/small dipole 2: expected atom 2 mu (21018, 863, -12854) last 0, got atom 2 mu (20431, 880, -12511) last 0 (7f3c84006e004fcf02)

``ring`` now also writes and reads the partition registers' addresses
with bit 5 or bit 6 added (0x30, 0x33, 0x38 and 0x60 to 0x62), which
must read zero and change no register. This shows the address argument
at the ports. It fails on a copy of the RTL whose top decodes the
partitions without those bits and whose partitions drop them:

::

    BENCH FAIL    8693.700 ns unmapped address 30 (register 30): read 1234, expected 0000 under mask ffff

The bench keeps ten runs. The sign-off bench check
(``signoff run signoff/ids_slice.toml --only bench -j 4``) passed 14 of
14 items twice, with 2.6 and 3.1 s of simulation. The two changed runs
also pass in the four-state simulator (``$(SIM)`` of
``tools/tools.mk``).

4. Results
==========

The following table gives the mutant check's figures. The figures
before come from ``make signoff-LEVEL``, those after from
``signoff run signoff/LEVEL.toml --only mutants -j 4``.

=======  ===============  ===============  ===============  ===============
Level    All, before      All, after       Control, before  Control, after
=======  ===============  ===============  ===============  ===============
slice    86.7% (26/30)    90.0% (27/30)    100% (20/20)     100% (20/20)
tile     90.0% (27/30)    90.0% (27/30)    90% (18/20)      90% (18/20)
update   90.0% (27/30)    90.0% (27/30)    95% (19/20)      95% (19/20)
=======  ===============  ===============  ===============  ===============

The slice's run now reports the walk reset caught:

::

    31,all,caught,test=core_reset,"rtl/ids_update_mix.sv:137: u_update.u_mix.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_update.u_mix.walk_stage"
    all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)

5. Open
=======

Twelve survivors stay listed in the testbench notes: three at the
slice, five in the tile and four in the update partition, the
polarizability memory's enable counting at both the slice and the update
level. Eleven change no output of the slice, so no test at the slice's
ports can catch them. The dipole record queue's bypass changes only the
latency of the first record of each output, which the specification
does not state. The comparison of the outputs covers the ten runs of the
bench alone, and the argument for all other inputs rests on reading the
RTL. No proof was run.
