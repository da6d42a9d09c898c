.. --------------------------------------------------------------------
.. partition_sizes.rst
.. Partition cores from the synthesized netlists
.. --------------------------------------------------------------------

=====================================
Partition Sizes
=====================================

1. Derivation
=============

Utilization counts standard cells and macros over the core. The plan
sized the cores at 0.15 um2 a routed cell. The placed partitions came out
at 0.166 to 0.181 um2 a cell before the clock tree, because the scan
flops (0.365 um2 against 0.292 for the plain flop), the spare groups and
setup repair come on top of the synthesized area. The cores are now
sized from the placed cell area, so that the placed partition stands one
to two points under its target and the clock tree and hold buffers take
it to the target.

The following table gives the derivation at the synthesis that the
current floorplans use.

=============================  ==================  ==================
Figure                         Tile                Update
=============================  ==================  ==================
Synthesized cells              21,548              15,398
Synthesized cell area          3,222 um2           2,288 um2
Placed cell area               about 3,720 um2     about 2,780 um2
Macro area                     1,720.5 um2         3,862.3 um2
Target utilization             53%                 52%
Core                           102.6 x 102.6 um    61.02 x 214.38 um
Die, 1.08 um margin            104.76 x 104.76 um  63.18 x 216.54 um
Placed utilization             51.7%               50.4%
=============================  ==================  ==================

The update partition's height is set by the field memory column (168 um)
and the dipole memory (42 um) standing one above the other, with a band
of rows between them; its width then follows from the area.

2. Runs That Moved the Cores
============================

The tile was first sized at 96.12 um from its first synthesis of 18,868
cells, and placed at 52.5%. The next RTL grew to 21,548 cells and
4,338 registers, and the same core placed it at 58.8%, over the check's
upper bound of 54%. The core was re-derived to 102.6 um. The update
partition was first sized at 58.32 um wide for a placed 53.0%, above its
target; at 61.02 um it places at 50.4%.

=============================  =============  =============  =============
Run                            Tile cells     Core           Placed use
=============================  =============  =============  =============
First tile synthesis           18,868         96.12 um       52.5%
Grown tile RTL, same core      21,548         96.12 um       58.8%
Grown tile RTL, new core       21,548         102.6 um       51.7%
First update synthesis         15,363         58.32 um wide  53.0%
Update, new core               15,398         61.02 um wide  50.4%
=============================  =============  =============  =============

3. Not Checked
==============

The growth from placement to routing is assumed at about a tenth of the
cell area; it will be measured once the partitions are routed. The RTL
is still changing, so the cores must be re-derived at RTL freeze, and
the slice's floorplan follows the partitions' new outlines.
