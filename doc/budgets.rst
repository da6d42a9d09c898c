.. --------------------------------------------------------------------
.. budgets.rst
.. Partition port budgets from the top floorplan
.. --------------------------------------------------------------------

=====================================
Lacerta-IDS Partition Port Budgets
=====================================

1. Budget Model
===============

Every port of the tile and update partitions is driven by a register or
goes straight to one, so a path between two levels is split at the
partition pin. The budget of a port is the time that the path spends
outside the partition, counted from the mean clock arrival at the
partition's registers. It is written as the port's input or output delay
in the partition constraints. The time left inside is the 1000 ps period
less the 30 ps setup uncertainty and the budget.

The outside time is derived at the slow corner (SS, 0.63 V, 100 C) from
the top floorplan: tiles face the update partition across channels of at
most 12 um, the update partition's atom and dipole pins face the top's
north band, and the pair wires to ``u_tile2`` and ``u_tile3`` run about
120 um on M6 and M7 from that band.

2. Path Components
==================

The following table gives the delay of each part of the outside path, as
timed with the kit's SS Liberty. The register is a DFFHQNx1 driving
4.5 fF and the port buffers are BUFx4 cells. The M7 wire is 12.5 ohm and
0.147 fF per um, so 120 um adds 1.5 kohm and 18 fF to its BUFx4 driver.
The insertion mismatch allows for the top's clock tree reaching its own
registers at a different time from the partition's tree.

==================================  =============  =============  =============
Component (ps)                      Channel        Pair route     North band
==================================  =============  =============  =============
Register clock to output            100            100            100
Port buffers on both sides          60             60             60
Wire                                10             105            10
Insertion mismatch between levels   100            100            100
Sum with 5% late derate             284            383            284
==================================  =============  =============  =============

3. Budgets by Interface
=======================

The following table lists the budget of each port group and the time
that it leaves on both sides. Registered ports take 55% of the period
outside. The pair ports take 60% because of the long route over the
upper tiles. The update partition's atom and dipole handshakes take 45%,
because their top registers sit in the band against the partition edge
and ``dipole_ready`` fans out to the whole output skid buffer inside.

============  ==========================================  ============  ===========  ===========
Partition     Ports                                       Budget (ps)   Margin (ps)  Inside (ps)
============  ==========================================  ============  ===========  ===========
Tile          ``pair_*``                                  600           217          370
Tile          ``bcast_*``, ``gather_*``                   550           266          420
Tile          ``reg_*``, ``rst_n``, ``seq_*``             550           266          420
Update        ``atom_*``, ``dipole_*``                    450           166          520
Update        ``bcast_*``, ``gather_*``                   550           266          420
Update        ``reg_*``, ``rst_n``, ``seq_*``             550           266          420
Both          ``scan_in``, ``scan_out`` (functional)      550           266          420
============  ==========================================  ============  ===========  ===========

Minimum delays are zero on every port, so hold at a partition pin is met
against the mean clock arrival, as at the top.

4. Scan Shift
=============

In shift mode ``clk`` has a period of 10 ns and ``scan_en`` is held at 1.
The scan ports take 4000 ps outside (40% of the shift period). Functional
ports keep the budgets of section 3 in picoseconds, so every endpoint
stays constrained while the chains shift.

5. The 1.1 GHz Grade
====================

The 1.1 GHz grade runs ``clk`` at 909 ps with a setup uncertainty of
27.3 ps on A0's floorplan, so the outside paths of section 2 are
unchanged, at 284 ps across a channel or from the north band and
383 ps on the pair route. Each port group keeps the share of the
period that section 3 gives it, rounded to the picosecond. That is 60%
on the pair ports, 45% on the update partition's atom and dipole ports
and 55% on every other port. The time inside is 909 ps less 27.3 ps and the budget, and
the margin is the budget less the outside time. The following table
gives the grade's budgets beside A0's, all in picoseconds.

============  ==========================================  =========  ==========  ==========  ==========
Partition     Ports                                       A0         Grade       Grade       Grade
                                                          budget     budget      margin      inside
============  ==========================================  =========  ==========  ==========  ==========
Tile          ``pair_*``                                  600        545         162         336.7
Tile          ``bcast_*``, ``gather_*``                   550        500         216         381.7
Tile          ``reg_*``, ``rst_n``, ``seq_*``             550        500         216         381.7
Update        ``atom_*``, ``dipole_*``                    450        409         125         472.7
Update        ``bcast_*``, ``gather_*``                   550        500         216         381.7
Update        ``reg_*``, ``rst_n``, ``seq_*``             550        500         216         381.7
Both          ``scan_in``, ``scan_out`` (functional)      550        500         216         381.7
============  ==========================================  =========  ==========  ==========  ==========

The smallest margin is 125 ps, on the update partition's atom and
dipole ports. Minimum delays stay at zero on every port.

In shift mode ``clk`` keeps its period of 10 ns, and the scan ports
take 4000 ps outside as in section 4. The functional ports keep the
grade's budgets in picoseconds. At the top, the scan ports of chains 0
to 10 on ``clk`` take 40% of the period in the functional mode, which
is 364 ps where A0 has 400 ps. The top's other budgets stay A0's in
picoseconds, as the Lacerta-IDS Slice Specification, section 10.3,
explains.

6. The Narrow Derivative
========================

The narrow derivative's partitions are reshaped tall, so every crossing
at the top changes length. The budgets are derived again from the
routed narrow top, where each outside time is measured rather than
estimated: ``make crossing-times-narrow`` times the worst path into each
port group at SS on the top's extracted wires with the partitions'
timing views, from the clock arrival at the launching register (or from
the arrival at the driving partition's pin, where a partition drives
the group) to the receiving pin. That figure holds the register's clock
to output, the port buffers, the top's repeaters and the wire, with the
5% late derate. The insertion mismatch of section 2, 100 ps, comes on
top. The following table gives the figures of the low-power build's
top (``make crossing-times-lp``), which has A0's floorplan, beside the
derivative's, both from the layouts of release 1.6, in picoseconds.

================  ==================  ==================  ========  ===========
Group             Outside, A0 plan    Outside, narrow     Budget    Narrow
                  (distance)          (distance)                    margin
================  ==================  ==================  ========  ===========
pairs, u_tile0    120.6 (23 um)       106.4 (36 um)       600       393.6
pairs, u_tile2    318.1 (145 um)      254.5 (105 um)      600       245.5
pairs, u_tile3    317.2 (152 um)      419.7 (200 um)      600       80.3
atoms, u_update   155.3 (23 um)       169.0 (57 um)       450       181.0
registers, tile   270.4 (148 um)      459.9 (202 um)      550       -9.9
gather, channel   0.3 (12 um)         0.3 (12 um)         550       449.7
broadcast, west   56.3 (17 um)        57.4 (18 um)        550       392.6
broadcast, east   32.2 (83 um)        110.2 (69 um)       550       339.8
================  ==================  ==================  ========  ===========

The distance is the Manhattan distance from the launching pin to the
receiving pin, and the margin is the budget less the outside time and
the 100 ps mismatch. The register bus to ``u_tile3`` is the longest
crossing (202 um from the band to the tile's inner edge). With the full
100 ps of mismatch counted it is 9.9 ps over its budget, which is a
miss of the budget model. The top's sign-off (``make
signoff-ids_slice_narrow``), which times the path from the built clock
arrivals through the tile's timing views, meets setup with at least
+46.5 ps on every path, and flat timing (``make flat-timing-narrow``)
with +28.3 ps, so the derivative keeps A0's budgets of section 3 at both
partitions and reads A0's partition constraints unchanged. Every other
margin is positive. The scan ports keep their 4000 ps in shift mode.

7. The Compact Build
====================

The compact build's partitions are 0.864 um narrower than A0's and its
upright channels are 5.976 um on the west and 4.764 um on the east, so
every crossing at the top changes length again. The budgets are derived
again from the routed compact top, whose outside times
``make crossing-times-compact`` measures as section 6 describes. The
following table gives the outside times of the low-power build's top,
which has A0's floorplan, and of the narrow derivative from section 6
beside the compact build's, in picoseconds. The compact margin is the
budget less the outside time and the 100 ps mismatch of section 2.

================  ==================  ==================  ==================  ========  ===========
Group             Outside, A0 plan    Outside, narrow     Outside, compact    Budget    Compact
                  (distance)          (distance)          (distance)                    margin
================  ==================  ==================  ==================  ========  ===========
pairs, u_tile0    120.6 (23 um)       106.4 (36 um)       282.2 (111 um)      600       217.8
pairs, u_tile2    318.1 (145 um)      254.5 (105 um)      68.5 (25 um)        600       431.5
pairs, u_tile3    317.2 (152 um)      419.7 (200 um)      96.3 (51 um)        600       403.7
atoms, u_update   155.3 (23 um)       169.0 (57 um)       155.5 (19 um)       450       194.5
registers, tile   270.4 (148 um)      459.9 (202 um)      455.5 (215 um)      550       -5.5
gather, channel   0.3 (12 um)         0.3 (12 um)         0.1 (5 to 6 um)     550       449.9
broadcast, west   56.3 (17 um)        57.4 (18 um)        69.8 (9 um)         550       380.2
broadcast, east   32.2 (83 um)        110.2 (69 um)       85.6 (78 um)        550       364.4
================  ==================  ==================  ==================  ========  ===========

The register bus to ``u_tile3`` is again the longest crossing, 215 um
from its launching register to the tile's inner edge. With the full
100 ps of mismatch counted it is 5.5 ps over its budget, a miss of the
budget model. The top's sign-off (``make signoff-ids_slice_compact``),
which times the path from the built clock arrivals through the tile's
timing views, meets setup with at least +78.6 ps on every path, and flat
timing (``make flat-timing-compact``) with +35.1 ps, so the compact
build keeps A0's budgets of section 3 at both partitions and reads A0's
partition constraints unchanged. Every other margin is positive. The
register bus has no room for a longer route, so its crossing must be
measured again after any change to the compact top's floorplan or
routing. The scan ports keep their 4000 ps in shift mode.

The gather buses cross 5 to 6 um of channel and spend 0.1 ps outside.
Their hold is checked at the update partition's pins against the
minimum delay of zero. In A0 the worst gather input had +3.9 ps of
hold at FF (``gather_field2[40]``, ``make signoff-ids_update``). In the
compact update partition's own run (``make signoff-ids_update_compact``)
the worst gather input has +35.2 ps at FF in both modes
(``gather_field2[72]``) and the worst gather output +42.6 ps
(``gather_atom[1]``), while the partition as a whole has +17.6 ps, on
a scan path inside the mix unit.
