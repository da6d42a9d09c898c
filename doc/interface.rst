.. --------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of the slice
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Slice Interface
=====================================

This document states what is seen at the slice's ports and registers. The
arithmetic that gives the dipoles is in the Lacerta-IDS Slice
Specification, section 2.

1. Ports and Protocols
======================

1.1 Top ports
-------------

All ports except the clocks, resets, ring and scan ports are registered at
the boundary. Budgets are counted from the mean clock arrival at the port
registers.

==================  =====  =====  =====  ==============================================
Port                Dir    Width  Edge   Description
==================  =====  =====  =====  ==============================================
``clk``             in     1      west   core clock, 1.0 GHz
``rst_n``           in     1      west   core reset, low, asserted asynchronously
``ring_clk``        in     1      west   ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      west   ring reset, low, asserted asynchronously
``ring_in_valid``   in     1      west   ring word valid, from the previous slice
``ring_in_data``    in     16     west   ring word
``ring_out_valid``  out    1      west   ring word valid, to the next slice
``ring_out_data``   out    16     west   ring word
``scan_en``         in     1      west   scan shift enable
``scan_in``         in     12     west   scan chain inputs
``scan_out``        out    12     west   scan chain outputs
``pair_phase``      out    1      north  a pair list is wanted (section 1.3)
``pair_valid``      in     1      north  pair beat valid
``pair_ready``      out    1      north  pair beat accepted
``pair_data``       in     152    north  two pair records
``atom_valid``      in     1      north  atom record valid
``atom_ready``      out    1      north  atom record accepted
``atom_data``       in     152    north  atom record
``dipole_valid``    out    1      north  dipole record valid
``dipole_ready``    in     1      north  dipole record accepted
``dipole_data``     out    72     north  dipole record
==================  =====  =====  =====  ==============================================

The valid/ready ports transfer a beat in every cycle in which valid and
ready are both high at the rising edge of ``clk``. A source never drops
valid or changes data while valid is high and ready is low.

1.2 Records
-----------

A pair record is 76 bits. A pair beat holds two records, slot 0 in bits
75:0 and slot 1 in bits 151:76; slot 0 comes first in list order.

========  ==========  ===========================================
Bits      Field       Description
========  ==========  ===========================================
7:0       i           first atom
15:8      j           second atom
35:16     vx          scaled displacement, 20 bits signed
55:36     vy
75:56     vz
========  ==========  ===========================================

A slot with i equal to j is a control slot. With vx equal to 1 it marks the
end of the list, and any other control slot is empty (padding, vx of 0 by
convention). Empty slots are dropped and take no place in the rotation.
Slots that follow the end mark in its beat are ignored.

An atom record is 152 bits.

========  ============  ===========================================
Bits      Field         Description
========  ============  ===========================================
7:0       index         atom number
39:8      e0x           permanent field E0', 32 bits signed
71:40     e0y
103:72    e0z
135:104   sqrt_alpha    32 bits unsigned
151:136   w             mixing weight, 16 bits unsigned
========  ============  ===========================================

The record is written at its index. A load ends after 256 records, and the
host must send each index exactly once.

A dipole record is 72 bits. Records leave in atom order. The output phase
ends once the record with last set has transferred, and ``atom_ready``
rises for the next load only after that transfer.

========  ==========  ===========================================
Bits      Field       Description
========  ==========  ===========================================
7:0       index       atom number
28:8      mux         mu, 21 bits signed
49:29     muy
70:50     muz
71        last        set on atom 255
========  ==========  ===========================================

1.3 Pair list protocol
----------------------

``pair_phase`` is a registered output that is high while the slice wants a
pair list. It rises at the start of each pair phase and is low from the
clock edge that accepts the end-of-list beat, or when the core is reset. The
neighbor-list block sends exactly one list for each rising edge, offers no
beat while ``pair_phase`` is low, and drops the rest of a list if
``pair_phase`` falls before its end mark. ``pair_ready`` is only high while
``pair_phase`` is high and all tiles have cleared their banks.

The pair count register is latched at the start of each pair phase. If the
number of real pairs before the end mark differs from it, the sticky error
bit ``ERROR.count`` is set. The pair phase still ends at the mark.

1.4 Ring
--------

The ring carries 16-bit words at ``ring_clk``. Each slice registers the
ring from ``ring_in`` to ``ring_out``, one ring cycle of latency. A frame
is two words on consecutive ring cycles, a header and then a data word.
Words with ``ring_in_valid`` low are idle and are forwarded as idle.

The header word has these fields.

========  ==========  =========================================================
Bits      Field       Description
========  ==========  =========================================================
15        done        0 from the host; set by the slice that takes the frame
14:13     op          0 write, 1 read, 2 fetch, 3 reserved
12:7      hop         hops to go; each slice decrements it while done is 0
6:0       address     register address; replaced by the status when done is set
========  ==========  =========================================================

A slice that receives a frame with done clear and hop equal to zero takes
it. It sets done, writes its status into bits 6:0, and forwards the frame.
Other frames are forwarded with hop decremented (done clear) or unchanged
(done set).

* A write or read frame is queued for the core domain. Its data word is
  forwarded unchanged, and a write's data word carries the data to write.
* A fetch frame is not queued. The slice replaces its data word with the
  data of the last completed read, or with zero if no read has completed
  since the last ring reset. A rejected fetch's data word is forwarded
  unchanged.

The status bits are these.

=====  ======================================================================
Bit    Meaning
=====  ======================================================================
0      busy: an access is queued or in progress after this frame
1      this frame was rejected (queue full, core in reset, or op 3)
2      the ring side sees the core in reset
3      sticky: an access was cut off by a core reset (a fetch reports it in
       its own status, then clears it)
4      sticky: a frame was rejected since the last fetch, this frame
       included (a fetch reports it in its own status, then clears it)
=====  ======================================================================

The queue holds four accesses waiting, besides the one being handed to the
core domain. A slice therefore takes at least four write or read frames
back to back, and five when the first has already entered the handshake.
After that, frames to one slice must be at least 12 ring cycles apart,
header to header, which covers one handshake with the core domain. A frame
that finds the queue full is rejected. Read data is
returned by a later fetch frame, once the status shows the slice not busy.

Accesses cross to the core domain through a four-phase request and
acknowledge handshake with two-flop synchronizers. The request's address
and data are held stable from the request's rise to the acknowledge's
rise, and the read data is held from the acknowledge's rise to the
request's fall. Both signals rest at zero.

1.5 Resets
----------

Each reset is synchronized in the top: asserted asynchronously, released
synchronously by a two-flop synchronizer, then passed through two more
flops without asynchronous reset. The output of those flops drives every
synchronous reset and every clock-gate enable of its domain, so assertion
too reaches them in step with the clock. Each partition registers its
reset input once more, so the partitions enter and leave reset one cycle
after the top's own logic.

The following table states what each reset alone does.

=================  ===============================================================
Reset              Effect
=================  ===============================================================
Core reset         All core registers return to reset values. The kernel
                   tables and the summed-field memory keep their entries,
                   and the tiles clear their field banks. The solve is
                   abandoned and the slice returns to the load phase.
                   ``pair_phase``, ``pair_ready``, ``atom_ready`` and
                   ``dipole_valid`` are low. The ring keeps forwarding, and
                   frames for this slice are rejected with status bits 1
                   and 2 while the ring side sees the reset. An access that
                   the core side had not finished is answered with an error
                   (status bit 3) once the reset ends. Accesses queued
                   behind it on the ring side are performed in order once
                   the ring side sees the reset end.
Ring reset         ``ring_out_valid`` is low, and the queue, the sticky
                   status bits and the last read data are cleared. A frame
                   that meets the reset is lost. The core keeps its
                   registers and finishes the current solve. An access that
                   the core side had already started is finished in the
                   core.
=================  ===============================================================

After either reset the side that was reset waits for the other side's
handshake signal to be low before it starts a new access. A core side
coming out of reset that finds the request high and not yet answered
answers it with an error and performs no access. An answer given before
the reset keeps its error bit and read data until the request falls. If
the request falls while the core side is performing an access (a ring
reset), the core side finishes the access and does not acknowledge it.

The reset state crosses between the domains through synchronizers, so
its report lags by a few cycles. The ring side samples the core's reset
state at every ``ring_clk`` edge through a two-flop synchronizer. A
header is rejected with status bits 1 and 2 if the core was in reset at
the ring edge two edges before the one that samples the header, and the
core is in reset from the second ``clk`` edge after ``rst_n`` falls to
the fourth after it rises. A ring edge that meets either change may see
either state. Frames are therefore rejected from two to three ring
cycles after the core enters reset until one to two ring cycles after it
leaves. A core reset that no ring edge samples goes unseen, and one that
a single ring edge samples rejects a single word slot, which can hold a
data word, so a stream of back-to-back frames can show no rejection. A
fetch rejected this way keeps the sticky bits. Write and read frames
outside the rejection are queued as usual, and one that reaches the core
side during the reset is answered later with status bit 3. A frame
queued just before a core reset begins is answered later with status bit
3, and an access that finished just as the reset began may also be
reported as cut off.

The top counts atom records at its port, so ``atom_ready`` falls after the
256th record of a load. A header word that is not followed by a data word
in the next ring cycle performs no access, and its status and its effect
on status bits 3 and 4 are not defined. A list of more than 65,535 real
pairs always counts as a mismatch.

No port accepts a transfer while the logic behind it is in reset. A source
may offer a transfer from the first cycle after a reset ends. The top's
reset flops release a reset at the fourth edge of its clock after the
reset pin rises, so the top's logic first runs at the fifth edge. The
ready outputs are registered, so ``atom_ready`` is high from the fifth
``clk`` edge after ``rst_n`` rises and first accepts a record at the
sixth. The ring node first runs at the fifth ``ring_clk`` edge after
``ring_rst_n`` rises. Because frames can run back to back, the node then
parses and forwards no word until it has sampled an idle word at the
fourth edge or later. The words before that idle word are dropped
(``ring_out_valid`` stays low for them), and a frame cut by this is lost.
A ring that is idle at the fourth edge is served from the fifth, so a
header may arrive from the fifth ``ring_clk`` edge after ``ring_rst_n``
rises.

2. Registers
============

Registers are 16 bits wide and reached over the ring. Unused bits read
zero. Reads of unmapped addresses return zero, and writes to them or to
read-only registers are ignored. Reset values are zero unless stated.

========  ============  =====  ==============================================================
Address   Name          Type   Description
========  ============  =====  ==============================================================
0x00      ID            RO     0x1D51
0x01      STATUS        RO     [2:0] phase, [3] converged, [4] banks cleared,
                               [5] pair_phase
0x02      ERROR         W1C    [0] count: pair count mismatch (sticky)
0x03      PAIR_COUNT    RW     real pairs in the list
0x04      ITER_LIMIT    RW     [7:0] most iterations in a solve, reset 16
0x05      ITER_COUNT    RO     [7:0] iterations done in the current solve
0x06      TILE_STAT0    RO     tile 0: [0] idle, [1] clear done, [15] overflow,
                               reads 0 in A0 and the tile's sticky flag in B1
                               (section 3)
0x07      TILE_STAT1    RO     tile 1, as TILE_STAT0
0x08      TILE_STAT2    RO     tile 2
0x09      TILE_STAT3    RO     tile 3
0x10      TOL0          RW     tolerance bits 15:0
0x11      TOL1          RW     tolerance bits 31:16
0x12      TOL2          RW     tolerance bits 47:32
0x13      TOL3          RW     [7:0] tolerance bits 55:48
0x14      CONV0         RO     convergence sum of the last completed gather, bits 15:0,
                               changed only when a gather ends
0x15      CONV1         RO     bits 31:16
0x16      CONV2         RO     bits 47:32
0x17      CONV3         RO     [7:0] bits 55:48
0x18      FIELD_SEL     RW     [7:0] atom, [9:8] lane of the summed-field memory: 0 to 2
                               hold E'(a) x, y and z, and 3 holds min(d2, 2^32 - 1)
                               (Lacerta-IDS Slice Specification, sections 2.4 and 2.5)
0x19      FIELD_LO      RO     bits 15:0 of the selected lane
0x1A      FIELD_HI      RO     bits 31:16 of the selected lane
0x20      TABLE_ADDR    RW     [5:0] knot, [6] table (0 g3, 1 g5)
0x21      TABLE_LO      RW     entry bits 15:0, read back as last written (the table
                               entry itself cannot be read)
0x22      TABLE_HI      RW     [11:0] entry bits 27:16, read back likewise; a write
                               stores the entry in all four tiles, then TABLE_ADDR
                               increments (mod 128)
========  ============  =====  ==============================================================

The phase codes are 0 load, 1 pairs, 2 drain, 3 gather and 4 output.
STATUS[3] holds the decision of the last gather (conv <= TOL) and is
cleared when the first pair phase of the next solve starts and by a core
reset. TILE_STATn bits 0 and 1 are the tile's ``seq_idle`` and
``seq_clear_done`` outputs (Lacerta-IDS Slice Specification, section
3.2), registered once in the top, and STATUS[4] is set once all four
tiles' clears are done. After a core reset the clear takes 128 cycles,
and TILE_STATn[1] and STATUS[4] are set at the 134th ``clk`` edge after
``rst_n`` rises.

The iteration limit counts whole iterations; a limit of zero acts as one.
A write to TOL or ITER_LIMIT during a solve takes effect at the next
decision. A table write during a pair phase completes, but whether the
pairs in flight use the old or the new entry is not defined. A FIELD_LO or
FIELD_HI read during a gather returns either the old or the new value of
the atom being walked.

3. Revision B1
==============

Revision B1 is a metal-only respin of A0 that awaits the numerical
approval of the force-field team. Its ports, records, protocols and
register map are those of A0, with two differences. The dipole records
carry dipoles whose load and mix round ties to even (Lacerta-IDS Slice
Specification, section 9.1), and bit 15 of TILE_STAT0 to TILE_STAT3
(0x06 to 0x09) shows each tile's overflow flag.

A tile's flag is set when one of its j-side field sums saturates, as the
specification states in section 9.2, and it stays set until the next core
reset. The following table gives what each event does to it.

==========================================  =================================================
Event                                       Overflow flag
==========================================  =================================================
j-side field sum of the tile saturates      set
i-sum or its flush saturates                unchanged
further saturations, iterations, solves     unchanged
write to TILE_STATn                         unchanged (the register is read-only)
ring reset alone                            unchanged
core reset                                  cleared
core reset and a saturation in one cycle    cleared
==========================================  =================================================

Only a core reset clears the flag, because the flag lives in the tile,
and a clear from the ring would need a new input on the hardened tile,
which a metal-only change cannot add. The flag never changes a dipole,
a field, CONV or ITER_COUNT.

A read shows the flag after the following steps, counted in ``clk``
cycles from cycle W, in which the tile writes the saturated sum to its
field bank. W comes at most 48 cycles after the tile accepts the pair.

=====  ================================================================
Cycle  Step
=====  ================================================================
W      the tile's j-side add saturates
W+1    the tile's registered saturation of that component is set
W+2    the tile's flag is set
W+3    the sequencer's copy of the flag is set, and TILE_STATn shows it
=====  ================================================================

A register read takes its value in the cycle of its request on the
register bus, which comes two cycles after the core side first sees the
ring frame's request through its synchronizer. A read whose request the
core side sees in cycle W+1 or later therefore returns the flag set, and
the data is returned by a later fetch frame as for any read. A read seen
before cycle W+1 may still return it clear. After a core reset the
sequencer's copy is cleared one cycle before the tile's flag and leaves
reset one cycle earlier, so it samples the cleared flag, and TILE_STATn
reads 0 until the next saturation.
