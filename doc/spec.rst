.. --------------------------------------------------------------------
.. spec.rst
.. Lacerta-IDS slice specification
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Slice Specification
=====================================

1. Overview
===========

The Lacerta-IDS slice solves the induced dipoles of a 256-atom working set
by damped Jacobi iteration. It is one of the 64 slices of the polarizable
force-field accelerator, and it is built in ASAP7 for a 1.0 GHz core clock.
Four pair tiles evaluate Thole-damped dipole field tensors over a pair list
that the neighbor-list block replays every iteration. The update partition
reduces the tiles' fields, mixes new dipoles and broadcasts them. A
daisy-chained register ring on its own clock configures the slice and reads
its status.

The solver works in scaled units. With polarizability alpha, the scaled
dipole is nu = mu / sqrt(alpha), and the scaled displacement of a pair is
v = r_ij / (alpha_i alpha_j)^(1/6), with u^2 = v.v. The scaled tensor is

::

    T'_ij = 3 g5(u^2) v v^T - g3(u^2) I
    E'_i  = sum over pairs of T'_ij nu_j      (and E'_j gets T'_ij nu_i)
    nu_i <- nu_i + w_i (E0'_i + E'_i - nu_i)

g3 and g5 are the damped kernels, held as piecewise-linear tables. The host
supplies v in every pair record and E0' = sqrt(alpha) E0 in every atom
record, so the slice needs no square root or divide. Dipoles leave the
slice unscaled, mu = sqrt(alpha) nu.

1.1 Levels
----------

The following table lists the levels of the design.

============  ===================  ===========================  ==================
Level         Module               Instances                    Planned cells
============  ===================  ===========================  ==================
Top           ``ids_slice``        one                          10,000 of its own
Tile          ``ids_tile``         ``u_tile0`` to ``u_tile3``   24,000 each
Update        ``ids_update``       ``u_update``                 19,000
============  ===================  ===========================  ==================

The tile and update partitions are hardened once and placed as blocks in
the top. The four tiles share one layout; ``u_tile1`` and ``u_tile3`` are
mirrored about the vertical axis.

1.2 Operation
-------------

A solve has a load phase, one or more iterations, and an output phase.
Iterations never overlap.

1. Load. The host streams 256 atom records. Each record sets the atom's
   permanent field E0', its weight w and sqrt(alpha), and sets the
   starting dipole to E0' rounded (section 2.6), so the first iteration
   already uses the direct dipoles. The update partition broadcasts each
   starting dipole to the four tiles' dipole copies.
2. Pairs. ``pair_phase`` rises and the neighbor-list block replays the
   whole pair list in i-major order, closed by an end-of-list slot. The
   top deals the pairs to the tiles in a fixed rotation (section 2.4).
   Each tile sums the field of j's dipole at i in registers while i is
   unchanged, and scatters the field of i's dipole into j's entry of its
   field banks by read-modify-write.
3. Drain. The top waits until every tile has made its last field write.
4. Gather. The update partition walks atoms 0 to 255, two cycles an atom.
   For each atom it reads the four tiles' fields, adds them, mixes the new
   dipole, writes it and the summed field, adds the dipole change to the
   convergence sum, and broadcasts the new dipole to the tiles. Each tile
   clears a bank entry once both of its atoms are read.
5. Decision. The solve ends when the convergence sum is at or under the
   tolerance, or when the iteration limit is reached. Otherwise the next
   iteration starts at step 2.
6. Output. The update partition streams the 256 dipoles out in atom
   order through the top's four-entry dipole buffer. The output phase
   ends once the last dipole has been transferred at the dipole port, and
   ``atom_ready`` stays low until then.

After every core reset each tile writes zero to all 128 entries of its
three field banks. This is hidden under the atom load, and ``pair_ready``
stays low until it is done.

2. Arithmetic
=============

All arithmetic is two's complement fixed point. The shift ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. ``satN(x)``
clamps x to the range of an N-bit signed number. Every other operation is
exact at the width that its operands need.

2.1 Formats
-----------

The following table gives the number formats. The scale is the weight of
one LSB.

==================  =====  ========  =========  ============================
Quantity            Bits   Signed    Scale      Where
==================  =====  ========  =========  ============================
v component         20     yes       2^-14      pair record
u^2                 40     no        2^-28      computed
nu component        21     yes       2^-16      dipole memories
E0', E' component   32     yes       2^-24      atom record, field banks
w                   16     no        2^-15      atom record
sqrt(alpha)         32     no        2^-24      atom record
g3, g5              21     yes       2^-20      interpolated kernel
table value         16     yes       2^-16      table entry
table slope         12     yes       2^-16      table entry, per knot
mu component        21     yes       2^-16      dipole record
convergence sum     56     no        2^-32      nu LSB squared
==================  =====  ========  =========  ============================

2.2 Kernel tables
-----------------

Each tile holds two tables of 64 entries, one for g3 and one for g5. An
entry is 28 bits: bits 27:12 hold the value at the knot and bits 11:0 the
slope, which is the change of value from one knot to the next. Knot k
stands at u^2 = 2k (in the unit of v squared), so the tables cover u^2
below 128.

::

    k = u2[34:29]
    f = u2[28:17]                          (unsigned, 12 bits)
    g = (value << 4) + ((slope * f) >>> 8) (21 bits signed)

A pair with u2 at or above 2^35 lies beyond the tables' reach, and both
kernels are zero for it. The pair is still counted and still flushes the
i-sum as usual.

Note that the 12-bit slope clamps at the first knots of the damped g3
table and at knot 0 of g5, so the interpolation is coarse below u^2 = 6.
The hardware follows the table as written, and the host chooses the
entries.

2.3 Pair field terms
--------------------

For a pair (i, j, v), with nu_i and nu_j read from the tile's dipole copy:

::

    u2   = vx*vx + vy*vy + vz*vz
    p_j  = vx*nu_j.x + vy*nu_j.y + vz*nu_j.z          (43 bits)
    p_i  = vx*nu_i.x + vy*nu_i.y + vz*nu_i.z
    a_j  = sat24(p_j >>> 14)
    a_i  = sat24(p_i >>> 14)
    s_j  = sat24((3 * g5 * a_j) >>> 20)
    s_i  = sat24((3 * g5 * a_i) >>> 20)
    e_i.c = sat32(((s_j * v.c) >>> 6) - ((g3 * nu_j.c) >>> 12))
    e_j.c = sat32(((s_i * v.c) >>> 6) - ((g3 * nu_i.c) >>> 12))

e_i is the field of nu_j at i and e_j the field of nu_i at j. The tensor is
symmetric, so both use the same v. A pair needs 25 multiplications: three
for u2, two for the interpolation, six for the dot products, two for the
scalings (the factor 3 is a shift and an add) and twelve for the field
terms.

2.4 Dealing and accumulation order
----------------------------------

Because the field sums saturate, the order of additions is part of the
function. It is fixed as follows, so that results never depend on stalls.

* The list is in i-major order: the pairs of one i are contiguous, and j
  may be above or below i.
* The real pairs of a list (control slots excluded) are numbered from 0 in
  list order. Pair n goes to tile n mod 4. The distributor waits while
  that tile is busy, and restarts at tile 0 for every list.
* Within a tile, pairs are handled in the order received. The tile keeps
  the current atom i and a 3 x 32-bit i-sum, both cleared at the start of
  a list. For each pair:

  1. If a current i is held and the pair's i differs, the i-sum is added
     into the bank entry of the current i (``bank = sat32(bank + isum)``
     per component), and the i-sum is cleared.
  2. The pair's i becomes the current i.
  3. The j-side field is added into j's entry:
     ``bank[j] = sat32(bank[j] + e_j)``.
  4. The i-side field is added to the i-sum:
     ``isum = sat32(isum + e_i)``.

* At the end-of-list slot each tile adds its i-sum into the current i's
  entry, if it holds one.
* The gathered field of atom a is ``E'(a) = sat32(bank0[a] + bank1[a] +
  bank2[a] + bank3[a])``, with the four-way sum exact before the clamp.

2.5 Mix and convergence
-----------------------

For each atom in the gather, per component c:

::

    r.c    = E0'.c + E'.c - (nu.c << 8)                 (34 bits)
    x.c    = (nu.c << 23) + w * r.c                     (51 bits)
    new.c  = round(x.c, 23)
    d.c    = new.c - nu.c
    d2     = d.x*d.x + d.y*d.y + d.z*d.z                (45 bits)
    conv   = conv + d2                                  (56 bits)

The convergence sum starts at zero for each iteration. The solve has
converged when ``conv <= TOL`` after the gather. The summed-field memory's
lane 3 holds ``min(d2, 2^32 - 1)`` for the atom.

2.6 Rounding
------------

``round(x, k)`` takes a value with k fraction bits to a 21-bit dipole
component. It rounds half away from zero and then saturates:

::

    q      = x >>> k
    guard  = x[k-1]
    sticky = OR of x[k-2:0]
    inc    = guard & (~sign(x) | sticky)
    result = sat21(q + inc)

At load, the starting dipole is ``round(E0'.c << 15, 23)``, which is E0'
rounded to the dipole's scale. The load goes through the same rounding
unit as the mix.

The dipole output is ``mu.c = round(sqrt_alpha * nu.c, 24)`` with the same
rounding rule, in logic of its own. Revision B1 rounds nu alone (load and
mix) ties to even, as section 9.1 states, and keeps the output rounding.

3. Partition interfaces
=======================

Every partition port is driven by a register or goes straight to one, with
no logic between, apart from the tile's pair port decode and the
valid/ready handshakes noted below. All are in the ``clk`` domain.

3.1 Common ports
----------------

The following ports appear on both partitions.

==============  =====  =====  =================================================
Port            Dir    Width  Description
==============  =====  =====  =================================================
``clk``         in     1      core clock
``rst_n``       in     1      synchronous reset, low, from the top's reset flops
``scan_en``     in     1      scan shift enable
``scan_in``     in     2      scan chain inputs
``scan_out``    out    2      scan chain outputs
``reg_req``     in     1      one-cycle request pulse
``reg_we``      in     1      write, held from the request to the acknowledge
``reg_addr``    in     7      address, held likewise
``reg_wdata``   in     16     write data, held likewise
``reg_ack``     out    1      one-cycle acknowledge, within 64 cycles
``reg_rdata``   out    16     read data, valid with the acknowledge
==============  =====  =====  =================================================

The top sends requests for 0x10 to 0x1F to the update partition and for
0x20 to 0x2F to all four tiles, takes read data from tile 0 and waits for
every acknowledge. One request is outstanding at a time.

3.2 Tile
--------

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``pair_valid``      in     1      pair record valid
``pair_ready``      out    1      pair record accepted
``pair_data``       in     76     pair record, or the end-of-list control slot
``bcast_valid``     in     1      dipole broadcast, always accepted
``bcast_atom``      in     8      atom
``bcast_nu``        in     63     nu: x in 20:0, y in 41:21, z in 62:42
``gather_valid``    in     1      gather read
``gather_atom``     in     8      atom to read
``gather_field``    out    96     field: x in 31:0, y in 63:32, z in 95:64
``seq_idle``        out    1      no pair held, in flight or waiting to flush
``seq_clear_done``  out    1      bank clear after reset is complete
``seq_overflow``    out    1      tied low in A0, sticky flag in B1 (9.2)
==================  =====  =====  ===============================================

``gather_field`` is valid exactly three cycles after ``gather_valid``. When
the gather reads an odd atom, the tile writes zero to that atom's bank
entry in all three banks. The tile takes a pair record when ``pair_valid``
and ``pair_ready`` are high. It may hold ``pair_ready`` low for up to
``PAIR_INTERVAL`` cycles after each pair. A pair's last field write is
issued to the banks at most 48 cycles after the cycle in which the pair is
accepted. After a tile reads the i-side dipole it reads it again after any
broadcast, since the next list may start on the same i with a new dipole.
The end-of-list slot takes one pair interval in the tile. The sequencer
never starts a gather while a tile is clearing its banks, and the tile
asserts this.

3.3 Update partition
--------------------

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``atom_valid``      in     1      atom record valid, from the top's port register
``atom_ready``      out    1      atom record accepted
``atom_data``       in     152    atom record
``dipole_valid``    out    1      dipole record valid, to the top's port register
``dipole_ready``    in     1      dipole record accepted
``dipole_data``     out    72     dipole record
``bcast_valid``     out    1      dipole broadcast to the tiles
``bcast_atom``      out    8
``bcast_nu``        out    63
``gather_valid``    out    1      gather read to the tiles
``gather_atom``     out    8
``gather_field0``   in     96     field from tile 0, three cycles after the read
``gather_field1``   in     96     tile 1
``gather_field2``   in     96     tile 2
``gather_field3``   in     96     tile 3
``seq_phase``       in     3      phase code from the top's sequencer
``seq_done``        out    1      one-cycle pulse: load, gather or output complete
``seq_converged``   out    1      conv <= TOL, valid from the gather's seq_done
==================  =====  =====  ===============================================

The update partition accepts atom records only in the load phase, walks
the gather when the phase becomes gather, and streams dipoles when the
phase becomes output. It pulses ``seq_done`` once at the end of each of
these, after its last memory write, its last broadcast and the entry of
its last record into the top's dipole buffer.

3.4 Sequencer
-------------

The top's sequencer steps the phases as follows.

==========  ==================================================================  ==========
From        Condition                                                           To
==========  ==================================================================  ==========
load        update's ``seq_done`` (256 atoms loaded)                            pairs
pairs       end-of-list slot accepted and dealt to all tiles                    drain
drain       distributor empty and every tile's ``seq_idle``                     gather
gather      update's ``seq_done``; converged or limit reached                   output
gather      update's ``seq_done``; otherwise                                    pairs
output      update's ``seq_done`` seen in the output phase and the dipole       load
            buffer empty (the 256th record transferred at the dipole port)
==========  ==================================================================  ==========

The iteration count is cleared on entering the first pair phase of a solve
and incremented at each gather's ``seq_done``.

3.5 Memories and cell wrappers
------------------------------

Every macro, clock gate and synchronizer sits behind a wrapper, and the
partitions instantiate only the wrappers. The following table lists the
memory wrappers.

======================  ======================  ======  ===============================
Wrapper                 Macro                   Ports   Used for
======================  ======================  ======  ===============================
``ids_ram_256x64``      ``fakeram_256x64``      1RW     dipoles, tile dipole copy
``ids_ram_256x128``     ``fakeram_256x128``     1RW     permanent field, summed field
``ids_ram_256x32``      ``fakeram7_256x32``     1RW     sqrt(alpha)
``ids_ram_64x28``       ``fakeram7_64x28``      1RW     kernel tables g3 and g5
``ids_regfile_128x64``  ``fakeregfile_128x64``  1R1W    field banks x, y and z
======================  ======================  ======  ===============================

A single-port wrapper has the ports ``clk``, ``read``, ``write``, ``addr``,
``wdata`` and ``rdata``. Read data appears in the cycle after ``read`` and
holds until the next access, since a write also returns the entry's old
value. A write replaces the whole word. The wrapper
asserts that ``read`` and ``write`` are never high together.

The register-file wrapper has ``clk``, ``read``, ``raddr``, ``rdata``,
``write``, ``waddr``, ``wdata`` and ``wmask``. Both ports run on ``clk``.
A write changes only the bits whose mask bit is set. A read and a write to
the same entry in one cycle return the entry's old value. Once out of
reset, the wrapper asserts that neither port sees an unknown request.

The cell wrappers are ``ids_clock_gate`` (``clk``, ``enable``,
``test_enable``, ``gclk``; the kit's integrated clock gate),
``ids_sync`` (a two-flop synchronizer with parameter ``WIDTH``) and
``ids_reset_sync`` (the reset chain of section 1.5 of the interface
document, with ports ``clk``, ``rst_n_in`` and ``rst_n_out``).

4. Clocks and Modes
===================

The slice has two clocks, both entering at the west edge. They are
asynchronous to each other.

==============  ==========  ==========  ==========================================
Clock           ``func``    ``shift``   Domain
==============  ==========  ==========  ==========================================
``clk``         1.0 ns      10 ns       tiles, update partition, most of the top
``ring_clk``    10 ns       10 ns       ring node and the ring side of the bridge
==============  ==========  ==========  ==========================================

In the ``shift`` mode ``scan_en`` is held at 1 by case analysis. Timing is
signed off at the kit's slow corner (SS, 0.63 V, 100 C) for setup and at
the slow and fast corners for hold, with 5% on-chip variation early and
late, 10% on the macros, whose Liberty views are typical only, a setup
uncertainty of 3% of the period and a hold uncertainty of 10 ps.

Each partition has its own clock tree from its ``clk`` pin. The top's tree
runs from the west pin to the five partition clock pins and the top's own
registers, balanced against the partitions' insertion delay.

Clock gates (the kit's integrated gate, behind ``ids_clock_gate``) stop the
pair engine of a tile that has nothing in flight, and the mix datapath of
the update partition outside the load and gather phases. The test enable
of every gate is ``scan_en``, and the synchronized reset is ORed into every
gate enable. The update partition's multipliers, which the mix and the
output scaling share, have their own gate that also runs in the output
phase, and the output path has a third.

Scan uses mux-D flops, swapped in after the floorplan and stitched by
location after a first global placement. Each partition has two chains
and the top one for each clock domain, twelve in all. The top brings every
partition's chains out unchanged.

The low-power build clocks each memory through a gate of its own,
which joins the partition's tree one level above the leaf nearest the
memory. Every memory is then clocked 30 to 80 ps at SS later than the
flops that feed it, and its inputs' hold check of 50 ps is met with
buffers. The compact build (section 13) joins the gates higher in the
tree, so that each memory is clocked about as early as those flops, and
no earlier than its hold check allows. The following table gives, for
each memory of the compact partitions, the levels above the leaf at
which its gate joins, its clock's lead over the mean of the flops that
feed it (negative where it lags) against the low-power build's, and its
worst slacks on the routed layout (``make route-ids_tile_compact``,
``make route-ids_update_compact``), read with ``scripts/memory_slacks.tcl``.
Setup is at SS and hold at FF, in picoseconds. The tile's banks write
and read through one gate, so the read-modify-write path from a bank's
output to its own input keeps its timing whatever the lead.

============================  ======  ================  ================  ========  =======  =========  ========
Memory                        Levels  Lead SS / FF,     Lead SS / FF,     Setup in  Hold in  Setup out  Hold out
                                      low-power build   compact build
============================  ======  ================  ================  ========  =======  =========  ========
Tile, ``g_bank[0]``           3       -80.2 / -38.5     -13.2 / +0.1      119.3     33.4     119.3      195.0
Tile, ``g_bank[1]``           3       -71.7 / -32.7     -7.9 / +3.8       143.0     29.2     143.0      186.5
Tile, ``g_bank[2]``           3       -79.6 / -38.1     -7.7 / +2.1       61.8      32.2     61.8       200.4
Tile, ``u_dipole``            3       -57.4 / -27.0     +34.0 / +22.3     291.8     24.4     637.9      161.1
Tile, ``u_g3_table``          3       -58.4 / -27.8     +30.6 / +20.2     320.2     34.1     649.5      152.6
Tile, ``u_g5_table``          3       -60.0 / -28.7     +28.8 / +19.3     298.5     32.2     642.3      154.2
Update, ``u_nu_ram``          3       -66.1 / -33.2     +4.8 / +6.8       366.7     28.6     474.6      200.4
Update, ``u_summed_ram``      3       -49.6 / -30.9     +15.1 / +13.1     468.6     27.2     515.4      180.8
Update, ``u_alpha_ram``       2       -34.4 / -11.9     -54.9 / -26.4     250.7     55.7     267.3      236.9
Update, ``u_permanent_ram``   2       -29.8 / -4.6      -7.2 / -0.4       232.5     33.9     570.2      173.5
============================  ======  ================  ================  ========  =======  =========  ========

Every lead stays under the 50 ps hold check, so no memory input
loses hold to the lead. Each memory's input paths had at least 55 ps
of setup at SS before the change, and the input setup that remains is
at least 61.8 ps. The polarizability memory (``u_alpha_ram``) came out
later, not earlier: the net two levels up lies farther from it, and its
longer wire outweighs the buffer it skips. The scan shift simulation of
the compact partitions (``make scan-shift-compact``) still shows every
memory clock running in every shift cycle.

5. Floorplan
============

The slice is a rectangle of 302.1 x 233.8 um (aspect 1.29), derived in
section 8. The
neighbor-list block abuts the north edge, so the pair, atom and dipole
pins sit there in the order that the Lacerta-IDS Integration Notes give.
Clock, reset, ring and scan pins sit on the west edge.

::

    north edge: pair, atom and dipole pins
    +--------------------------------------------------------------+
    | band: port registers, distributor, sequencer (about 15 um)   |
    +-------------+----+----------------+----+---------------------+
    | u_tile0  R0 | ch | u_update       | ch | u_tile1  MY         |
    | 103 x 103   |    | 64 x 214       |    | 103 x 103           |
    +-------------+    |                |    +---------------------+
    | channel     |    |                |    | channel             |
    +-------------+    |                |    +---------------------+
    | u_tile2  R0 |    |                |    | u_tile3  MY         |
    +-------------+----+----------------+----+---------------------+
    west edge: clk, ring_clk, resets, ring, scan

The update partition is the hub, so it takes the centre column with its
atom and dipole pins on its north edge. The tiles face it across channels
of at most 12 um. ``u_tile1`` and ``u_tile3`` are mirrored, so one abstract
serves all four tiles, with the gather, broadcast, register and clock pins
on the tile's inner edge and the pair pins on its north edge. Pairs for
``u_tile2`` and ``u_tile3`` run from the band over ``u_tile0`` and
``u_tile1`` on M6 and M7, where the partitions have no wiring. The top's
own cells sit in the band and the channels.

In each tile the three field banks sit together with their pin edges
facing the j-accumulate logic. In the update partition the two
256 x 128 macros stand in a column with the reduction logic between them
and the gather pins.

Partitions route on M1 to M5 and the top on M1 to M7. Signal routing
starts at M2, so a metal-only change touches nothing through M1.
Partition power uses M1 and M2 rails with M3 and M5 straps, and pins on
M5. The top lays an M6 and M7 mesh, joins the partitions' M5 pins from
M6, and is fed at points on M7.

6. Budgets
==========

6.1 Cycles
----------

The following table gives the cycle budget of one iteration at the
planned interval of six.

==========================================================  ===========
Step                                                        Cycles
==========================================================  ===========
Pairs, 3,200 a tile at one every 6 cycles                   19,200
Distributor fill and pipeline drain                         60
Gather, mix and broadcast, two cycles an atom, and latency  546
Phase turnaround                                            20
Total, against the bound of 21,000                          19,826
==========================================================  ===========

The 1,174 cycles left (5.6%) cover the distributor's waits. For interval N
the bound is 1,500 + 3,250 N cycles.

6.2 Area and shapes
-------------------

Cell area is estimated at 0.15 um2 a routed cell (0.125 before scan, the
clock tree and repair), and utilization counts standard cells and macros
over the core. The following table derives the partition shapes.

==============  ========  ===========  ===========  ======  ==============
Partition       Cells     Cell area    Macro area   Util.   Core
==============  ========  ===========  ===========  ======  ==============
Tile            24,000    3,600 um2    1,720 um2    53%     about 101 x 101
Update          19,000    2,850 um2    3,862 um2    52%     about 61 x 215
==============  ========  ===========  ===========  ======  ==============

Two 101 um tiles, the 61 um update column and two 12 um channels give a
width of about 287 um. The update column, about 216 um tall, and a band of
about 15 um give a height of about 231 um.

6.3 Static IR drop
------------------

The requirement allows 3% of static drop on each rail. The drops of the
levels add, so the top takes 1.5% and each partition 1.5%. Macro power is
counted at 1.5 mW for each 256 x 64 macro, 3 mW for each 256 x 128 macro
and 1 mW for each other macro.

7. Parameters
=============

``PAIR_INTERVAL`` (package ``ids_pkg``) is the number of cycles between
pairs in one tile, 4 to 8. The tile shares ceil(25 / N) multipliers over
that many cycles, plus two small ones for the table interpolation. The
bound on one iteration for interval N is 1,500 + 3,250 N cycles.

The interval was set after the first synthesis of the tile, which gave
the following cell counts at the slow corner.

==========  ========  ==============  ======================
Interval    Cells     Multipliers     Bound (cycles)
==========  ========  ==============  ======================
4           21,558    7               14,500
6           19,223    5               21,000
8           17,499    4               27,500
==========  ========  ==============  ======================

Interval 4 comes nearest the tile's estimate of 24,000 cells, so the
slice is built at interval 4. Its cycle budget is then 12,800 cycles of
pairs plus the same 626 cycles of fill, gather and turnaround as in
section 6.1, 13,426 in all against the bound of 14,500.

8. Implementation and RTL Freeze
================================

The RTL is frozen as of the commit that added this section. Every level
was synthesized from it, taken to GDS and signed off with it, and a
later change to it needs a reason from a report, a review finding or a
failing test.

The following table takes the routed areas of each partition from its
sign-off run (``make signoff-ids_tile``, ``make signoff-ids_update``)
and derives the outline that the target utilization gives, with the
bound that sign-off holds the die area to.

=================================  ======================  ======================
Figure                             ``ids_tile``            ``ids_update``
=================================  ======================  ======================
Cell area, routed                  3,954.9 um2             3,290.6 um2
Macro area                         1,720.5 um2             3,862.3 um2
Cells and macros                   5,675.4 um2             7,152.9 um2
Target utilization                 53%                     52%
Core area at the target            10,708 um2              13,756 um2
Core at the target                 103.48 x 103.48 um      64.16 x 214.38 um
Die at the target                  105.64 x 105.64 um      66.32 x 216.54 um
Die area at the target             11,160 um2              14,362 um2
Die area, one point either side    10,958 to 11,370 um2    14,100 to 14,634 um2
Bound on ``die_area_um2``          10,940 to 11,390 um2    14,080 to 14,660 um2
Core as built                      102.6 x 102.6 um        64.26 x 214.38 um
Utilization as built               53.9%                   51.9%
Die as built                       104.76 x 104.76 um      66.42 x 216.54 um
Die area as built                  10,975 um2              14,383 um2
=================================  ======================  ======================

Cell area counts every standard cell but taps, fillers and decaps, and
utilization adds the macros over the core. The tile's core is square,
so its side is the square root of the core area. The update partition's
core height is set by its column of two field memories and the dipole
memory, so only its width follows the utilization (13,756 / 214.38 =
64.16 um). Each die adds a margin of 1.08 um between core and die on
every side. One point either side is 54% and 52% for the tile, and 53%
and 51% for the update partition.

Each bound is the die area at the target with 2% either side, rounded
outward to 10 um2. The 2% stands for one point of utilization, which
moves the core area by 1.9%, and the die areas at one point either side
lie inside. The bounds follow exactly from the cores at the target
rounded to 0.1 um (103.5 um square, 64.2 um wide), which give dies of
11,164 and 14,370 um2. The unrounded cores of the table give bounds
that differ from these by at most 10 um2.

The slice has no utilization target of its own, so its outline follows
from the partitions' dies. The slice floorplan sets each partition's
corner on the 48 nm pitch of the M4 and M5 tracks, so that every
partition pin lands on a track, and makes each channel the widest gap
on that pitch within 12 um. The partitions stand 1.104 um from the
west and south edges, which is the core margin of 1.08 um rounded up to
the track pitch, and the core is rounded up to whole sites and rows.
The width is then two tile dies, the update die, two channels and the
margins. The height is the update die, the band of 15 um above it for
the port registers and the margins. The tile
column (two tile dies and a channel, 221.5 um as built) ends 10.1 um
under the core's top edge, and the west pins sit beside that strip. The
following table derives the die as built (``floorplan.rpt`` of
``make floorplan-ids_slice``) and with both partitions at the target.

=======================================  ==================  ==================
Figure (um)                              As built            At the target
=======================================  ==================  ==================
West margin                              1.104               1.104
Tile dies                                2 x 104.760         2 x 105.641
Update die, width                        66.420              66.324
Channels, west and east                  11.976, 11.964      11.959, 11.964
East margin, with the site rounding      1.092               1.117
Width                                    302.076             303.750
South margin                             1.104               1.104
Update die, height                       216.54              216.54
Band, with the row rounding              15.096              15.096
North margin                             1.08                1.08
Height                                   233.82              233.82
Die area                                 70,631 um2          71,023 um2
=======================================  ==================  ==================

The bound on the slice's ``die_area_um2`` is 2% either side of
71,023 um2, rounded outward to 10 um2, which gives 69,600 to
72,450 um2. With both partitions one point either side of their targets
the die would be 70,290 to 71,780 um2. As built the core is
299.916 x 231.66 um. The top's own cells (2,138 um2 in
``make signoff-ids_slice``) fill 43% of the band and at most 26% of a
channel (``make route-ids_slice``).

Each level's sign-off run holds its die area to these bounds in its
goals check, and the die areas of 10,975, 14,383 and 70,631 um2 pass
there (``make signoff``, run record Release 1.6 Closing Run, section 2).

9. Metal-only Revision B1
=========================

Revision B1 is the metal-only respin of A0 for the next stepping. It
changes two things: new dipole components round ties to even, and each
tile keeps a sticky overflow flag that the ring reads. No port, memory or
register address changes, and no cell is added or moved. B1 awaits the
numerical approval of the force-field team, so A0 stays the built and
frozen revision, and B1 is kept as a change on a copy of its RTL, as the
Lacerta-IDS Revision B1 notes describe.

9.1 Rounding
------------

B1 changes only the rounding unit that load and mix share (section 2.6).
The output scaling ``mu.c = round(sqrt_alpha * nu.c, 24)`` rounds half
away from zero in both revisions. With ``q = x >>> k``, ``guard = x[k-1]``
and ``sticky`` the OR of ``x[k-2:0]``, the increment is the following.

==========  ================================  ===================================
Revision    Rule                              Increment
==========  ================================  ===================================
A0          half away from zero               ``guard & (~sign(x) | sticky)``
B1          half to even                      ``guard & (sticky | q[0])``
==========  ================================  ===================================

In both revisions the result is ``sat21(q + inc)``. In B1 the unit takes
q[0] from a register of its own (``round_lsb``), loaded with the kept
part in place of A0's sign register, so that the first stage of the
increment's carry chain keeps the loads it has in A0. The two rules
differ only on an exact half (guard set, sticky clear), and there only
when the kept part q is even and x is positive, or q is odd and x is
negative. The following table gives examples in units of the dipole LSB,
where a value written 2.5+ or 2.5- lies one step of x (2^-k LSB) above or
below the half.

==============  ===========  =====  ======  ============  ============
x               q            guard  sticky  A0            B1
==============  ===========  =====  ======  ============  ============
+2.5            2            1      0       3             2
+3.5            3            1      0       4             4
-2.5            -3           1      0       -3            -2
-3.5            -4           1      0       -4            -4
+0.5            0            1      0       1             0
-0.5            -1           1      0       -1            0
+2.5+           2            1      1       3             3
+2.5-           2            0      1       2             2
-2.5+           -3           1      1       -2            -2
-2.5-           -3           0      1       -3            -3
+1,048,574.5    1,048,574    1      0       1,048,575     1,048,574
+1,048,575.5    1,048,575    1      0       1,048,575     1,048,575
==============  ===========  =====  ======  ============  ============

The last row saturates in both revisions. At load a half arises when the
low eight bits of an E0' component are 0x80. In the mix it arises when
``x.c`` of section 2.5 has its 23 fraction bits at exactly 2^22.

9.2 Overflow flag
-----------------

A0 saturates the j-side sum of section 2.4 (step 3) silently, and the
tile's ``seq_overflow`` output is tied low. In B1 it is a register of the
tile on the ungated ``clk``, with the following next state.

=======================================  ==================
Condition                                Next state
=======================================  ==================
tile's registered core reset low         0
otherwise, a j-side add clamps           1
otherwise                                held
=======================================  ==================

A j-side add clamps when any of its three components saturates, in the
cycle in which the tile writes the clamped sum to its field bank. The
saturation of each component is registered in that cycle, because it
settles late in the accumulate cycle, and the flag takes the OR of the
three in the next one, so it reads 1 two cycles after the write. The
order of the adds is that of section 2.4, so a flag is set by the first
clamp of the tile's own pair stream, and it stays set when later adds
bring the entry back inside the range. The i-sum and its flush into the
banks never set it. A core reset wins over a clamp that reaches the flag
in the same cycle, and the flag is then clear.

The flag is cleared by a core reset alone. The register that shows it
(TILE_STATn, in the top) could only clear it through a new tile input,
and a metal-only change cannot add a pin to the hardened tile. A ring
reset leaves it as it is, like every other core register. The flag has
no load but the top's status register, so dipoles, fields, convergence
sums and iteration counts are the same with it as without it. The
register view and the latency of a read are stated in the Lacerta-IDS
Slice Interface, section 3.

10. The 1.1 GHz Grade
=====================

The 1.1 GHz grade is a faster build of A0 for the same place in the
chip. It is made from A0's RTL and passes A0's testbench, and it keeps
A0's outlines, macro placement and pin positions, so that it can take
A0's place without a change to the chip. It is synthesized and laid
out for a core period of 909 ps. A0 and B1 stay as released.

10.1 Levels
-----------

The following table lists the grade's levels. Each builds the same
module as the A0 level beside it, with constraints, limits and a
sign-off run of its own.

===================  ==============  ==============  ==================================
Level                Module          A0 level        Sign-off run
===================  ==============  ==============  ==================================
``ids_tile_1100``    ``ids_tile``    ``ids_tile``    ``make signoff-ids_tile_1100``
``ids_update_1100``  ``ids_update``  ``ids_update``  ``make signoff-ids_update_1100``
``ids_slice_1100``   ``ids_slice``   ``ids_slice``   ``make signoff-ids_slice_1100``
===================  ==============  ==============  ==================================

The top of the grade instantiates the grade's partitions, four tiles
and one update partition, as A0's top does.

10.2 Clocks and Modes
---------------------

The grade keeps the clocks, modes and corners of section 4 and
shortens the core period. The following table gives the clocks.

==============  ==========  ==========  ======================  ==========
Clock           ``func``    ``shift``   Setup uncertainty       Hold
                                                                uncertainty
==============  ==========  ==========  ======================  ==========
``clk``         909 ps      10 ns       27.3 ps (300 ps in      10 ps
                                        ``shift``)
``ring_clk``    10 ns       10 ns       300 ps                  10 ps
==============  ==========  ==========  ======================  ==========

The setup uncertainty stays at 3% of the period. Setup is signed off
at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast
corners, with 5% on-chip variation and, as in A0, a derate of 0.90
early and 1.10 late on the memories' cell delays, whose Liberty views
are typical only. ``ring_clk`` stays asynchronous to ``clk``. The
crossings between the two clocks are bounded by one core period, which
is 909 ps in the grade where A0 has 1000 ps.

10.3 Port Budgets
-----------------

The top's port budgets stay in absolute time, because the launch and
capture delays of the neighbor-list block do not scale with this
slice's clock. Only the scan ports on ``clk`` follow the period, at
40% of it. The following table compares the top's budgets in ``func``
with A0's.

=====================  ============  ==========  ============
Interface              Clock         A0 (ps)     Grade (ps)
=====================  ============  ==========  ============
Pairs                  ``clk``       400         400
Atom load              ``clk``       450         450
Dipoles                ``clk``       500         500
Ring                   ``ring_clk``  4,000       4,000
Scan chains 0 to 10    ``clk``       400         364
Scan chain 11          ``ring_clk``  4,000       4,000
=====================  ============  ==========  ============

In ``shift`` every scan port takes 4,000 ps, as in A0. The partitions'
budgets are derived again at 909 ps in the Lacerta-IDS Partition Port
Budgets, section 5.

10.4 Where the Period Comes From
--------------------------------

The grade adds no pipeline stage to A0, so the shorter period has to
be found in the implementation. The period is 91 ps shorter than A0's
and the setup uncertainty 2.7 ps smaller, so every path loses 88.3 ps
of slack. The following table lists A0's worst setup paths at 1.0 GHz
and their slack when timed at 909 ps.

==============================================  ========  ==============  ============
Path                                            Level     1.0 GHz (ps)    909 ps (ps)
==============================================  ========  ==============  ============
Multiplier ``u_dot`` into ``p[40]``             Tile      +24.6           -63.7
Mix multiplier and broadcast output             Update    +27.3           -61.0
Memory read-modify-write                        Tile      +55.7           -32.6
Dipole buffer count from ``dipole_ready``       Top       +65.4           -22.9
==============================================  ========  ==============  ============

The first row is the worst path of flat timing across the slice. SLVT
cells make up 2.9% of the top's cells, 6.4% of the tile's and 9.4% of
the update partition's in A0, against the ceiling of 35%. The grade
therefore swaps the threshold of the critical cones first, then sizes
cells, and then improves placement and uses useful skew. An RTL change
is made only when the paths show these steps to be insufficient. It
would be a patch on a copy of the RTL, as B1's changes are, and would
be reviewed as a change of the architecture.

10.5 Power and Static IR Drop
-----------------------------

The grade's sign-off runs the power workload at the period of its
constraints, so memory power is counted at 1.1 times the figures of
section 6.3. The following table gives the figures for each macro.

===================================  ==========  ============
Macro                                A0 (mW)     Grade (mW)
===================================  ==========  ============
256 x 64 (``fakeram_256x64``)        1.5         1.65
256 x 128 (``fakeram_256x128``)      3.0         3.3
Each other macro                     1.0         1.1
===================================  ==========  ============

A0 shares the 3% of static drop on each rail as 1.5% at the top and
1.5% in each partition (section 6.3). At 1.1 times A0's power the top
would reach about 1.53% on VDD and 1.61% on VSS. Its M6 and M7 straps
are already at the widest that the rule deck allows, and a denser M6
pitch left routing markers at the partition edges in A0's closure. The
partitions have room to spare, so the grade shares the 3% as the
following table gives.

======================  ==========  ============  ==============================
Level                   A0 share    Grade share   Expected at 1.1 times A0 power
======================  ==========  ============  ==============================
Top                     1.5%        1.8%          1.53% (VDD), 1.61% (VSS)
Tile                    1.5%        1.2%          0.84%
Update partition        1.5%        1.2%          0.53%
Top and one partition   3%          3%
======================  ==========  ============  ==============================

The expected drops scale A0's measured drops, and the partitions'
figures are those of the worse rail. They rest on the memories'
typical views and the power figures above, so they are estimates.

10.6 Floorplan
--------------

The grade keeps A0's floorplan and its rules. The following table
lists them.

===================================  ==================================================
Rule                                 Value in the grade
===================================  ==================================================
Slice outline, pins and pin order    as A0 (section 8)
Macro placement in each partition    as A0
Utilization                          53% in the tile, 52% in the update partition
Channels between partitions          at most 12 um
Routing layers                       M1 to M5 in the partitions, M1 to M7 at the top
Spare cells                          2% of cell area at each level, with a group within
                                     15 um of every placeable point
SLVT                                 at most 35% of the cells at each level
Die area, tile                       10,940 to 11,390 um2
Die area, update partition           14,080 to 14,660 um2
Die area, slice                      69,600 to 72,450 um2
===================================  ==================================================

One change is allowed, in the tile. A0's tile holds 3,961 um2 of cells
and 1,720.5 um2 of macros in a core of 10,526.8 um2, which is 53.97%
against the 54% that its floorplan check allows. Laid out at 909 ps in
A0's core, the routed tile reached 4,052 um2 of cells and 54.8%. The
grade's tile core is therefore 2.592 um (48 sites, 54 tracks) wider, on
its east edge, which faces the update partition. Its die is 107.352 by
104.76 um (11,246 um2, within the limits' 10,940 to 11,390 um2), and
its memories and north pins keep A0's places. The side channels of the
slice narrow from 11.976 um (west) and 11.964 um (east) to 9.384 um and 9.372 um, so
the slice's die, the update partition and every top pin keep A0's
places. The tile's spares keep A0's share of the cells at placement.

The update partition keeps its outline and memories. At 909 ps its
placer filled the 14 um channel between the two field memories with
logic, and global routes overflowed there, so the grade keeps that
channel free of logic (run record 1.1 GHz Grade Closure, section 3).

11. The Low-Power Build
=======================

The low-power build is a drop-in for A0 in the chip's next full-mask
revision. It has A0's function, clocks, constraints, slice die and
pins, and its slice must draw at most 164.5 mW on the workload at TT,
10% under A0's 182.7 mW. It differs from A0 by a clock gate in every
memory wrapper and by two settings of the clock tree. A0, B1 and the
1.1 GHz grade stay as released.

11.1 Levels
-----------

The following table lists the build's levels. Each builds the same
module as the A0 level beside it, with limits and a sign-off run of its
own.

=================  ==============  ==============  ==================================
Level              Module          A0 level        Sign-off run
=================  ==============  ==============  ==================================
``ids_tile_lp``    ``ids_tile``    ``ids_tile``    ``make signoff-ids_tile_lp``
``ids_update_lp``  ``ids_update``  ``ids_update``  ``make signoff-ids_update_lp``
``ids_slice_lp``   ``ids_slice``   ``ids_slice``   ``make signoff-ids_slice_lp``
=================  ==============  ==============  ==================================

11.2 How Power Is Measured
--------------------------

Power is measured exactly as A0's is, and the limits of all three
levels lock it: the ``func`` mode, the TT corner and the run
``test=workload`` over its whole length with no window. A tile's
activity comes from ``u_tile0``, the memories count with the figures of
section 6.3 besides their views' own power, and the slice counts each
partition with the figure of that partition's own run. The build must
be cycle-exact with A0 at every port in every bench run, so that the
average is not lowered by a longer run. The limits hold the workload at
13,370 cycles and the pair interval at 4 at every level, and the
project's own port comparison (``make lp-ports``) holds every port of
the slice to A0's at every edge of both clocks in every bench run.

11.3 Where the Power Goes
-------------------------

The breakdown of A0's sign-off power runs (run record A0 Power
Breakdown) comes first. Each memory view gives its clock pin 1.345 pJ
on each edge whatever the chip enable does, so a memory draws 2.69 mW a
clock pin at 1 GHz, accessed or not. Since A0 clocks every memory in
every cycle, the memories' views account for 111.4 mW of the slice's
182.7 mW, on top of the 34.5 mW of section 6.3. Logic, registers and
clock trees draw only 36.8 mW (7.0 mW a tile, 3.55 mW in the update
partition and 5.38 mW at the top), so the 18.2 mW to be saved cannot
come from them alone, and the memories' clock is the lever. The tile's
memories work in 10% to 12% of the cycles and the update partition's
in 1% to 2.5%.

The planning shares of 34.5 mW a tile, 21.2 mW in the update partition
and 4.9 mW at the top assumed that the memories' power was fixed. They
are replaced by the build's own figures in section 11.6.

11.4 Changes
------------

The build's RTL is A0's with one patch (``eco/lp_rtl.patch``), which
make applies to a copy, as it does for B1. It was reviewed as a change
of the architecture before it was laid out (Lacerta-IDS Design Review,
section 4.2). The following table lists the changes.

================================  ==================================================
Change                            Where
================================  ==================================================
A clock gate in each memory       ``ids_ram_256x64``, ``ids_ram_256x128``,
wrapper, opened by a read, a      ``ids_ram_256x32``, ``ids_ram_64x28`` and
write, the partition's            ``ids_regfile_128x64``, with ``rst_n`` and
synchronized reset or             ``scan_en`` ports, connected in ``ids_tile`` and
``scan_en`` (test enable)         ``ids_update`` (6 gates a tile, 4 in the update
                                  partition)
One gate for both ports of a      ``ids_regfile_128x64``, because a read and a
register file                     full-mask write of one entry in the same cycle
                                  must return the old word
Memory gates held back while the  ``flow/cts.tcl``: each gate is placed beside its
tree is built, then joined one    memory and drives it through a memory clock
level above the nearest leaf      buffer, so the memory is clocked about when A0
                                  clocks it
The tile's leaves set to A0's     ``flow/ids_tile_lp.tcl``: up to 64 registers on a
shape                             BUFx12 leaf
The update partition's field      ``flow/ids_update_lp.tcl``, as in the 1.1 GHz
channel kept free of logic        grade
================================  ==================================================

A memory's state changes only on a clock edge with its enable high, and
the gate is open on every such edge, so the ports see A0's values in
every cycle. The gates are open throughout reset and shift, as A0's
clock is. The constraints are A0's files, read unchanged at every
level, and the build's sign-off configurations take A0's settings.
Registers that load once per pair interval keep their hold
multiplexers. Gating them behind gates of their own was sized at about
5 mW for the slice and took 9.8% of the tile's cell area away, so the
tile would have had to shrink, and the build does without it.

11.5 Floorplan
--------------

The build keeps A0's floorplan: the slice die and pins, the channels,
every partition's outline and memory placement, the layers, the spare
rules and the SLVT ceiling. Its cells did not fall, since the gates add
cells and no multiplexer goes, so no partition shrinks. The tile's
cells come to 3,940 um2 against A0's 3,961 um2 (53.8%, against 52% to
54%) and the update partition's to 3,345 um2 against 3,284 um2 (52.3%,
against 51% to 53%).

11.6 Power
----------

The following table gives each level's power on the workload from the
build's sign-off runs against A0's. The figures rest on the memories'
abstract views, whose clock energy is the same for every size and
ignores the chip enable, so they are estimates, and the saving in
silicon depends on the real memories' clock energy while they are not
accessed.

=====================  ==========  ==========  ==============================
Level                  A0 (mW)     Build (mW)  Memories' views, A0 / build
=====================  ==========  ==========  ==============================
Tile (each of four)    38.50       18.76       25.03 / 5.36
Update partition       23.33       12.66       11.28 / 0.67
Top's own cells        5.38        5.42
Slice                  182.73      93.10       111.4 / 22.1
=====================  ==========  ==========  ==============================

The slice draws 93.1 mW, 71.4 mW under the goal. The register files
are clocked in 22.6% of the cycles, since either port opens their gate,
and the other memories in 0.8% to 12.4%. Logic, registers and clock
trees draw what they draw in A0, within 0.2 mW a level. The static drop
falls with the power, to 0.73% at the top (A0: 1.46%), 0.42% in a tile
and 0.37% in the update partition, against 1.5% each.

11.7 Timing
-----------

Every level is signed off at A0's clocks, budgets, uncertainty and
on-chip variation. The tile keeps A0's 45 ps repair margin on the
multiplier carry chains, and flat timing of the build's slice passes at
SS and FF in both modes (``make flat-timing-lp``). The following table
gives the worst slacks against A0's.

==================  ===================  ===================
Level               A0 setup / hold      Build setup / hold
==================  ===================  ===================
Tile                +46.9 / +13.7 ps     +45.9 / +12.6 ps
Update partition    +27.3 / +3.9 ps      +26.6 / +17.2 ps
Top                 +65.4 / +11.8 ps     +101.0 / +12.0 ps
Slice, flat         +24.6 / +11.8 ps     +13.9 / +12.0 ps
==================  ===================  ===================

The flat setup figure is ``u_tile0``'s multiplier carry chain into
``u_engine.u_dot.g_unit[2].u_mult.p[40]``, A0's worst flat path too,
which the flat session reads 32 ps slower than the tile's own
sign-off.

12. The Narrow Derivative
=========================

The narrow derivative is the low-power build in a slice whose north
edge is at most 240 um, for a chip that places its slices at a 240 um
pitch under a neighbor-list and electrostatics block of that pitch. It
has the build's RTL, constraints, clocks and settings, A0's 446 top
pins in A0's order, and A0's bound on the slice's die area, so that the
narrower outline costs no area. A0, B1, the 1.1 GHz grade and the
low-power build stay as released.

12.1 Levels
-----------

The following table lists the derivative's levels. Each builds the
same module as the low-power level beside it, from the same patched
copy of A0's RTL.

=====================  ==============  =================  ======================================
Level                  Module          Low-power level    Sign-off run
=====================  ==============  =================  ======================================
``ids_tile_narrow``    ``ids_tile``    ``ids_tile_lp``    ``make signoff-ids_tile_narrow``
``ids_update_narrow``  ``ids_update``  ``ids_update_lp``  ``make signoff-ids_update_narrow``
``ids_slice_narrow``   ``ids_slice``   ``ids_slice_lp``   ``make signoff-ids_slice_narrow``
=====================  ==============  =================  ======================================

Power is measured as the low-power build's is (section 11.2), and the
limits hold the slice to 95.0 mW, which leaves 1.9 mW over the build's
93.1 mW for the longer top wiring and the reshaped partitions. The
workload stays at exactly 13,370 cycles with a pair interval of 4.

12.2 Outline
------------

The slice keeps A0's topology: the update partition in the centre
column, two tiles stacked on each side across channels of at most
12 um, the east tiles mirrored, and the band of port registers above
the update partition. Both partitions are reshaped tall at about the
low-power build's utilization. The tile's width is the widest that
leaves the slice within 240 um beside an update partition of about
52 um, and it is 24 nm above a multiple of the 48 nm track pitch, so
that the north pins of the mirrored tiles stay on tracks. The update
partition takes the height that the slice's area bound leaves, since
the wires between its two strips cross its memory column only where
rows cross it (section 12.3). The following table derives both
partitions from the low-power build's routed cells and macros.

=================================  ======================  ======================
Figure                             ``ids_tile_narrow``     ``ids_update_narrow``
=================================  ======================  ======================
Cells and macros, low-power build  5,664 um2               7,205 um2
Target utilization                 53%                     52%
Core, sites by rows                1,452 by 500            923 by 1,040
Core                               78.408 x 135.0 um       49.842 x 280.8 um
Core area                          10,585 um2              13,996 um2
Utilization at the build's cells   53.5%                   51.5%
Die                                80.568 x 137.16 um      52.002 x 282.96 um
Die area                           11,051 um2              14,714 um2
Bound on ``die_area_um2``          10,700 to 11,390 um2    14,000 to 14,800 um2
=================================  ======================  ======================

The slice floorplan places the partitions as it does A0's (section 8):
corners on the 48 nm track pitch, channels the widest gap on that pitch
within 12 um, and the core rounded up to whole sites and rows. The
following table derives the slice's die as built (``floorplan.rpt`` of
``make floorplan-ids_slice_narrow``) beside A0's.

=======================================  ==================  ==================
Figure (um)                              A0                  Derivative
=======================================  ==================  ==================
West margin                              1.104               1.104
Tile dies                                2 x 104.760         2 x 80.568
Update die, width                        66.420              52.002
Channels, west and east                  11.976, 11.964      11.976, 11.982
East margin, with the site rounding      1.092               1.128
Width                                    302.076             239.328
South margin                             1.104               1.104
Update die, height                       216.54              282.96
Band, with the row rounding              15.096              15.096
North margin                             1.08                1.08
Height                                   233.82              300.24
Die area                                 70,631 um2          71,856 um2
Aspect, height over width                0.774               1.255
=======================================  ==================  ==================

The tile column (two tile dies and the 11.976 um channel, 286.3 um)
ends 11.8 um under the core's top edge, and the 63 west pins sit beside
that strip. The die lies within A0's bound of 69,600 to 72,450 um2 and
the slot's 240 um, with its aspect inside 1.0 to 1.4.

12.3 Partition Interiors
------------------------

The tile keeps the low-power build's arrangement from the same
floorplan script: two field banks stacked on the west edge and the
third across the j-accumulate strip, all flush north, and the dipole
copy with its two tables in the south, under the third bank. The pair
pins lie on the north edge between 39.08 and 75.08 um from its west
corner, clear of the third bank. The inner edge's pins keep A0's order, at
positions scaled by the tile's height (135.0 / 102.6).

The update partition stands its four memories in one column down the
middle: the permanent field memory at the foot, the summed field
memory above it, then the polarizability and dipole memories. The
permanent and dipole memories face their pins west and the summed and
polarizability memories east, so each 15.5 um strip serves one field
memory. Rows cross the column at its foot (3.24 um), between the field
memories (8.64 um), under and over the polarizability memory (10.98 and
3.24 um) and above the dipole memory (2.7 um), and the placer keeps
logic out of the two middle channels where they cross the column. The
gather pins face the tiles' own at the same heights, and the atom and
dipole pins spread over the whole north edge. Run record Narrow
Derivative Build gives the attempts that led to this arrangement.

12.4 Power
----------

The following table gives each level's power on the workload from the
derivative's sign-off runs against the low-power build's. Like the
build's, the figures rest on the memories' abstract views, so they are
estimates.

=====================  ===============  ==============  ===================
Level                  Low-power (mW)   Narrow (mW)     Static drop,
                                                        VDD / VSS
=====================  ===============  ==============  ===================
Tile (each of four)    18.755           18.770          0.30% / 0.21%
Update partition       12.659           12.786          0.19% / 0.38%
Top's own cells        5.42             5.40            0.95% / 0.80%
Slice                  93.096           93.266
=====================  ===============  ==============  ===================

The slice draws 93.3 mW against the goal of 95.0 mW, 0.17 mW over the
build. The top's own cells draw 0.02 mW less, with a clock tree of 174
cells against 178. The update partition's clock tree takes 0.12 mW more
(210 cells against 194), since its registers spread along two strips of
280 um. The drop at the top rises from 0.73% to 0.95% on VDD, and
every level stays under its 1.5%. The update partition's VSS drop is
twice its VDD drop. One of its M5 VSS straps, beside the memory column,
is not drawn (run record Narrow Derivative Build, section 3.2).

12.5 Timing
-----------

Every level is signed off at A0's clocks, budgets, uncertainty and
on-chip variation. The narrow tile repairs setup to 60 ps on extracted
wires, so that its multiplier carry chains keep at least 55 ps in its
own sign-off. The port budgets stay A0's, as the Lacerta-IDS Partition
Port Budgets, section 6, derives from the narrow top's crossings. The
following table gives the worst slacks against the build's, setup at SS
and hold at FF, in both modes.

==================  ===================  ===================
Level               Low-power            Narrow
==================  ===================  ===================
Tile                +45.9 / +12.6 ps     +64.1 / +13.6 ps
Update partition    +26.6 / +17.2 ps     +28.8 / +17.7 ps
Top                 +101.0 / +12.0 ps    +46.5 / +10.1 ps
Slice, flat         +13.9 / +12.0 ps     +28.3 / +10.1 ps
==================  ===================  ===================

The flat setup figure is inside the update partition, at
``u_mix.g_component[0].sum_high[31]``, which its own sign-off reads
within 0.5 ps. The tile's carry chain into
``u_engine.u_dot.g_unit[2].u_mult.p[40]`` reads +33.3 ps flat, 31 ps
under the tile's own +64.1 ps (``make flat-timing-narrow``).

13. The Compact Build
=====================

The compact build is the low-power build in a die 5% smaller, for the
chip's next full-mask revision. Its upright channels are sized to what
sits in them and runs along them, and its hold repair is read by cause:
the memories are clocked earlier in the tree and the kit's delay cells
take the rest. It has the build's RTL, constraints, clocks and
settings, and A0's 446 top pins in A0's order and sides. A0, B1, the
1.1 GHz grade, the low-power build and the narrow derivative stay as
released.

13.1 Levels
-----------

The following table lists the compact build's levels. Each builds the
same module as the low-power level beside it, from the same patched
copy of A0's RTL, so the low-power build's port comparison and memory
gate count cover it.

======================  ==============  =================  =======================================
Level                   Module          Low-power level    Sign-off run
======================  ==============  =================  =======================================
``ids_tile_compact``    ``ids_tile``    ``ids_tile_lp``    ``make signoff-ids_tile_compact``
``ids_update_compact``  ``ids_update``  ``ids_update_lp``  ``make signoff-ids_update_compact``
``ids_slice_compact``   ``ids_slice``   ``ids_slice_lp``   ``make signoff-ids_slice_compact``
======================  ==============  =================  =======================================

The limits hold the slice's die to 64,000 to 67,100 um2, its width over
its height to 1.0 to 1.4 and its power to 94.0 mW, about 1% over the
low-power build's 93.1 mW. They hold the tile's die to 10,800 to
10,975 um2 and the update partition's to 13,850 to 14,383 um2, no
larger than the low-power build's and no smaller than one point over
the utilization target with half the hold buffers gone. Power is
measured as the low-power build's is (section 11.2), and the workload
stays at exactly 13,370 cycles with a pair interval of 4.

13.2 Upright Channels
---------------------

Each upright channel is sized from the routed low-power top, whose
channels are 12 um wide. The following table gives what sits in each
one and runs along it (``scripts/channel_contents.tcl`` on the routed
database of ``make route-ids_slice_lp``). Cell areas leave out fillers
and decaps, and the fill is the cells over the channel's row area.

==============================================  ===================  ===================
Contents of the low-power top                   West channel         East channel
==============================================  ===================  ===================
Rows, inside 1.08 um keep-outs                  9.77 um, 2,128 um2   9.72 um, 2,117 um2
Well taps                                       46.2 um2             46.2 um2
Spare groups                                    10.0 um2             10.0 um2
Cells tied to a partition edge                  77.1 um2             28.8 um2
Ring node and west-pin logic                    81.7 um2             0.9 um2
Clock tree                                      6.9 um2              4.7 um2
Hold buffers                                    4.2 um2              0.9 um2
Other logic                                     309.0 um2            203.0 um2
Cells in all, fill                              535.0 um2, 25.1%     294.5 um2, 13.9%
Wires along it, over 80 um (buffered)           147                  24
Busiest cut: along-wires on M3, M5, M7          24, 52, 32           16, 17, 12
Width for the cells at 55% fill                 6.69 um              4.72 um
Width for the along-wires on M7                 3.58 um              1.49 um
==============================================  ===================  ===================

The cells set the width and the wires need less. The 147 connections
along the west channel are the broadcast and gather reads that leave
the update partition's west edge beside ``u_tile2`` for the tiles (79
of them, repeated every 30 to 50 um), the register bus (25), the clock,
reset and scan trunks and 34 of the top's own wires. The ring node
(161 cells) is tied to no partition edge, so it moves to the band west
of the update partition, and the west channel's cells fall to about
453 um2, which at 55% fill need 3.8 um of rows, 6.0 um with the
keep-outs. The first floorplan
therefore takes 6.0 um in the west and 4.8 um in the east, as the
architecture plan gives (Lacerta-IDS Architecture Plan, section 11),
each the widest gap on the 48 nm track pitch within that width: 5.976
and 4.764 um.

The trial placement and global route of the compact top showed two
things that the low-power build's keep-outs did not allow for. With
1.08 um keep-outs the east channel's rows are 2.5 um long, and an M3
strap crosses each of them, so the legalizer found no place for a
1.35 um scan flop. The keep-out beside a partition's side is 0.54 um in
the compact top, so its rows are 4.9 and 3.7 um long. A spare group is
5.1 um long, longer than those rows, so a group in a channel is split
over neighbouring rows. Run record Compact Build gives the trials and
their figures.

The routed compact top fills 42.3% of the west channel's rows and
22.1% of the east channel's (``make route-ids_slice_compact``), with
no global routing overflow and no detailed routing marker. The most
crowded place is in the west channel at y = 170 um, beside the update
partition's register bus pins, where the global routes take 113% of
what detailed routing can fill, over 0.1% of the die.

13.3 North Pin Field and Scatter Region
---------------------------------------

The north edge takes 383 pins between 8 and 230 um from the west edge,
and the band under it registers every record and scatters it over the
channels to the five partitions. Learned Steiner tree construction,
such as that of "NeuralSteiner: Learning Steiner Tree for
Overflow-avoiding Global Routing in Chip Design", places the Steiner
and corner points of each net from a congestion map so that global
routes avoid overflow. The design does not use it. The router's own
global routing, with its congestion iterations and a share of every
layer's capacity held back, gives the compact top a congestion-free
global route (no overflowing gcell edge after its iterations), since
the floorplan already spreads the demand. The north pins stand in the
neighbor-list block's order at A0's places, each group over the logic
that takes it first, the port registers stand at the pins, and the
pairs for the southern tiles cross the northern tiles on M6 and M7,
where the partitions have no wiring. A learned router would also need
a trained model and a router that takes its points, and neither is
part of the team's flow.

13.4 Hold Repair by Cause
-------------------------

The low-power build's hold buffers were read by cause before any
change (``scripts/hold_causes.tcl`` on the routed low-power levels).
Each chain of hold buffers behind one driver counts under the cause of
its load with the least hold slack. The following table gives them
against the compact build's, as buffers and um2.

==========================  ==================  ==================  ==================
Cause                       Tile                Update partition    Top
==========================  ==================  ==================  ==================
Memory inputs               634 / 19            1,410 / 411         (none)
Partition input ports       371 / 232           2,116 / 1,254       (none)
Top port registers          (none)              (none)              1,469 / 574
Scan inputs and the rest    689 / 581           1,118 / 1,261       114 / 85
All, low-power build        1,694, 140.9 um2    4,644, 393.4 um2    1,583, 141.7 um2
All, compact build          832, 55.9 um2       2,926, 192.6 um2    659, 45.8 um2
==========================  ==================  ==================  ==================

Two changes took them out. Each memory is clocked earlier, as
section 4 describes, which leaves the tile's memories 19 buffers of
634. Hold repair takes the kit's delay cells (``HB1xp67`` to
``HB4xp67``, RVT) and no other buffer, so one cell gives the delay of
several buffers in less area. The flow's hold repair bars every other
buffer while it runs and bars the delay cells again afterwards, so
setup repair and synthesis never take them, and it sizes no cell down
to make room for them. Hold repair inside setup repair still uses
ordinary buffers, which account for the 13 to 38 that remain at each
level. The partitions' input ports keep A0's budgets, whose minimum
input delay of zero asks the most of the buffers that remain.

13.5 Outline
------------

The partitions keep their heights and narrow in width only, so the
cross channels keep the update partition's gather pitch (116.76 um)
less the tile's height and every gather crosses its channel straight.
The following table derives both partitions from their routed cells
and macros.

=================================  ======================  ======================
Figure                             ``ids_tile_compact``    ``ids_update_compact``
=================================  ======================  ======================
Cells and macros, low-power build  5,664 um2               7,205 um2
Cells and macros, compact build    5,581 um2               7,012 um2
Target utilization                 53%                     52%
Core, sites by rows                1,884 by 380            1,174 by 794
Core                               101.736 x 102.6 um      63.396 x 214.38 um
Core area                          10,438 um2              13,591 um2
Utilization as built               53.5%                   51.6%
Die                                103.896 x 104.76 um     65.556 x 216.54 um
Die area                           10,884 um2              14,196 um2
Bound on ``die_area_um2``          10,800 to 10,975 um2    13,850 to 14,383 um2
=================================  ======================  ======================

The tile's core widths step by 0.432 um, the least step that keeps whole
sites and puts the die width 24 nm above a multiple of the 48 nm track
pitch, where the mirrored tiles' pins land on the top's tracks. One step
narrower (101.304 um) put the partition's last M3 strap 0.05 um inside
the core's edge, where its V2 cuts lack the deck's M2 enclosure. The
update partition narrowed by 1.404 um overflowed its global routes
where the wires between its two strips cross the memory column, so it
narrows by 0.864 um (run record Compact Build). The following table
derives the slice's die (``floorplan.rpt`` of
``make floorplan-ids_slice_compact``) beside the low-power build's.

=======================================  ==================  ==================
Figure (um)                              Low-power build     Compact build
=======================================  ==================  ==================
West margin                              1.104               1.104
Tile dies                                2 x 104.760         2 x 103.896
Update die, width                        66.420              65.556
Channels, west and east                  11.976, 11.964      5.976, 4.764
East margin, with the site rounding      1.092               1.116
Width                                    302.076             286.308
South margin                             1.104               1.104
Update die, height                       216.54              216.54
Band, with the row rounding              15.096              15.096
North margin                             1.08                1.08
Height                                   233.82              233.82
Die area                                 70,631 um2          66,945 um2
Aspect, width over height                1.292               1.224
=======================================  ==================  ==================

The die is 5.2% under the low-power build's and 156 um2 under the
goal of 67,100 um2. The architecture plan's arithmetic gave about
66,690 um2, with the update partition 1.5 um narrower.

13.6 Power and Timing
---------------------

Every level is signed off at A0's clocks, budgets, uncertainty and
on-chip variation, and the port budgets stay A0's, as the Lacerta-IDS
Partition Port Budgets, section 7, derives from the compact top's
crossings. The tile repairs setup to 60 ps on extracted wires, as the
narrow derivative's does, so that its multiplier carry chains keep the
40 ps that flat timing takes from them. The following table gives each
level's power on the workload and its worst slacks, setup at SS and
hold at FF in both modes, from the compact build's sign-off runs beside
the low-power build's. Like the build's, the power rests on the
memories' abstract views, so it is an estimate.

====================  ===================  ===================  ===================
Level                 Power, low-power /   Setup / hold,        Setup / hold,
                      compact (mW)         low-power            compact
====================  ===================  ===================  ===================
Tile (each of four)   18.755 / 18.712      +45.9 / +12.6 ps     +58.2 / +14.1 ps
Update partition      12.659 / 12.708      +26.6 / +17.2 ps     +28.8 / +17.6 ps
Top's own cells       5.42 / 5.45          +101.0 / +12.0 ps    +78.6 / +5.5 ps
Slice, flat timing    93.096 / 93.008      +13.9 / +12.0 ps     +35.1 / +5.5 ps
====================  ===================  ===================  ===================

The slice draws 93.01 mW against the goal of 94.0 mW. The static drop
reads 0.78% on VDD and 1.05% on VSS at the top, 0.50% and 0.23% in a
tile and 0.33% and 0.35% in the update partition, each against its
1.5%. The flat setup figure is the carry chain into ``u_tile3``'s
``u_engine.u_dot.g_unit[0].u_mult.p[40]``, about 23 ps under the tile's
own sign-off (``make flat-timing-compact``).
