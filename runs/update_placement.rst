.. --------------------------------------------------------------------
.. update_placement.rst
.. Setup repair and memory orientation in the update partition
.. --------------------------------------------------------------------

=====================================
Update Partition Placement
=====================================

1. Run
======

The first update partition RTL (15,360 logic cells) was placed with the
stage scripts as they stood: timing-driven global placement, design
repair and legalization, timed at SS with the functional constraints and
ideal clocks. The worst path ran from an operand register of the mix
into the high half of a multiplier, through an operand net of 38 fF that
a 21-load inverter carried on:

::

    u_mix.g_component[1].narrow_q[14]$_DFF_P_/QN    88.9   181 ps slew
    rebuffer3978/Y (INVx2_ASAP7_75t_L)             233.6
    ...
    u_mix.g_component[1].u_mult.high_product[28]$_DFF_P_/D
                                                   -194.5   slack (VIOLATED)

2. Setup Repair
===============

Setup repair was added to the placement stage, after design repair. By
default it rebuilds cones of logic, which gained 91 ps but folded the
gate that joins the reset into the mix datapath's clock-gate enable into
new logic; the equivalence check wants that gate kept. With the repair
held to sizing and buffering (``-skip_pin_swap``) the logic keeps its
form, at the cost shown below.

===============================  ==============  ==============  ==============
Figure                           Design repair   Setup repair,   Setup repair,
                                 only            logic rebuilt   logic kept
===============================  ==============  ==============  ==============
Setup WNS at SS                  -194.5 ps       -94.8 ps        -185.8 ps
Setup TNS                        -26,404.6 ps    -2,848.7 ps     -11,482.1 ps
Utilization                      53.0%           53.0%           52.8%
===============================  ==============  ==============  ==============

The flow keeps the logic. The remaining miss sat in the RTL's multiplier
operand path, which its author then re-pipelined; the next RTL placed
with +1.7 ps.

3. Memory Orientation
=====================

The picture of that placement showed most cells west of the field
memories, where the western tiles' fields, the broadcast, the clock and
the register pins are, while the memories' pins faced east. Their data
took the long way round the column. The column was turned to face west,
and the polarizability memory moved behind it, facing east towards the
dipole output pins.

=============================  ==============  ==============
Figure                         Pins east       Pins west
=============================  ==============  ==============
Setup WNS at SS                +1.7 ps         +50.2 ps
Setup TNS                      0               0
Cells                          18,841          17,907
Buffers                        1,026           747
Utilization                    50.8%           50.4%
=============================  ==============  ==============

4. Not Checked
==============

These figures have ideal clocks and placement estimates of the wires;
none has been confirmed behind a clock tree or after routing.
