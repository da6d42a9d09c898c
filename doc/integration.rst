.. --------------------------------------------------------------------
.. integration.rst
.. Notes for placing the slice in the chip
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Integration Notes
=====================================

1. Placement in the Chip
========================

The slice is a hard block of about 288 x 230 um, placed 64 times. The
neighbor-list and electrostatics block abuts its north edge, and all wide
interfaces sit on that edge in the order below. The slices of one ring are
chained through their west-edge ring pins. A ring frame addresses a slice
by its hop count from the host, so no strap pins are needed.

2. North Pin Order
==================

The north edge carries the pair, atom and dipole interfaces, west to east,
each bus with ascending bit numbers from west to east. The neighbor-list
block places its pins in the same order. The following table gives the
groups and their spans.

=====  ==================================================  ==============
Order  Pins                                                Span (x, um)
=====  ==================================================  ==============
1      ``pair_phase``, ``pair_valid``, ``pair_ready``      8 to 10
2      ``pair_data[0]`` to ``pair_data[151]``              10 to 110
3      ``atom_valid``, ``atom_ready``                      116 to 118
4      ``atom_data[0]`` to ``atom_data[151]``              118 to 172
5      ``dipole_valid``, ``dipole_ready``                  178 to 180
6      ``dipole_data[0]`` to ``dipole_data[71]``           180 to 230
=====  ==================================================  ==============

The atom group stands over the update partition, and the dipole group
just east of it over the inner part of ``u_tile1``. The pair group stands
over the distributor in the west part of the band. The spans are targets for the pin placement script and are confirmed
by the layout of each release.

3. West Pins
============

The west edge carries, north to south: ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``,
``ring_out_valid``, ``ring_out_data[15:0]``, ``scan_en``,
``scan_in[11:0]`` and ``scan_out[11:0]``. Each bus runs with its highest
bit northmost.

4. Neighbor-List Block
======================

The neighbor-list block must follow the pair list protocol of the
Lacerta-IDS Slice Interface, section 1.3. It sends exactly one pair list
for each rising edge of ``pair_phase``, offers no beat while
``pair_phase`` is low, and drops the rest of a list if ``pair_phase``
falls before the list's end mark. A list must end with an end-of-list
slot, and the host must program the pair count before each solve.

5. Clocks and Resets
====================

``clk`` and ``ring_clk`` are independent. Each reset may be asserted at
any time, asynchronously, and must be held for at least two cycles of its
own clock. A core reset abandons the current solve, and the host reloads
the working set afterwards. A ring reset leaves the solve running.

6. Power
========

The slice is fed at points on its M7 mesh at the pitch of the chip's
grid above it. The static drop inside the slice is held to 1.5% at the
top level and 1.5% in each partition, so the chip grid must hold its own
share of the 3% budget outside the slice's M7.
