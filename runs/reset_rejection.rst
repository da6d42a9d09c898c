.. --------------------------------------------------------------------
.. reset_rejection.rst
.. Ring-side rejection around a core reset
.. --------------------------------------------------------------------

=====================================
Rejection Around a Core Reset
=====================================

1. Cause
========

Release 1.6's Lacerta-IDS Slice Interface, section 1.5, said that frames
are still rejected with status bit 2 for two to three ring cycles after
a core reset that the ring side has seen, and that a core reset shorter
than one ring cycle may go unseen. With back-to-back fetch frames, a
core reset of more than a ring cycle can reject no frame at all (section
3), and after longer resets the last rejected header can come less than
a ring cycle after ``rst_n`` rises. The slice's behaviour is sound, but
the text promised a window that the logic does not have.

The ring node rejects a header when ``core_in_reset`` is high, and that
signal is the second flop of the synchronizer that samples
``core_rst_n`` on ``ring_clk``. A header sampled at ring edge k is
therefore rejected exactly when ``core_rst_n`` was low at edge k-2.
``core_rst_n`` is low from the second ``clk`` edge after ``rst_n`` falls
to the fourth after it rises (two synchronizer flops and two hold flops).
The rejection is thus a run of word slots, one for each ring edge that
sampled the core in reset, starting two to three ring cycles after the
core enters reset and ending one to two ring cycles after it leaves. A
reset that one ring edge samples rejects one slot, and in a stream of
back-to-back frames that slot can hold a data word.

2. Fix
======

Section 1.5 now states that rule, and status bit 2 reads "the ring side
sees the core in reset". The core reset row of section 1.5's table and
the Lacerta-IDS Slice Integration Notes, section 5, already spoke of
the ring side's view and promise no fixed window, so they are unchanged.
The RTL, constraints and layouts are unchanged.

3. Simulation
=============

The rule was checked in the simulator on A0's RTL of commit
``45d3b57`` with a scratch bench that is not kept in the tree. ``clk``
ran at 1 GHz and ``ring_clk`` at 10.015 ns, fetch frames for the slice
came back to back (a header every second ring cycle), and 60 core resets
of 2 to 70 ns were applied, each width at five phases 0.5 to 8.5 ns
after a ring edge, 20 ring cycles apart. At every header taken, the
bench compared the node's ``reject`` with ``core_rst_n`` at the ring
edge two before:

::

    headers 705, rejected 84, rule mismatches 0

The following table gives, for each reset width over its five phases,
the word slots in the rejection, the headers rejected, and where the
rejection starts and ends in ring cycles after the core enters and
leaves reset.

=============  ===========  ========  =========  ==============  ==============
Reset (ns)     Ring cycles  Slots     Headers    Start after     End after
                                      rejected   core entry      core exit
=============  ===========  ========  =========  ==============  ==============
2.0            0.20         0 to 1    0 to 1     2.25            1.85
8.0            0.80         1         0 to 1     2.22 to 2.96    1.23 to 1.96
10.0           1.00         1 to 2    1          2.04 to 2.79    1.00 to 1.84
11.5           1.15         1 to 2    1          2.01 to 2.77    1.04 to 1.88
12.0           1.20         1 to 2    0 to 1     2.15 to 2.99    1.02 to 1.75
15.0           1.50         1 to 2    0 to 1     2.23 to 2.97    1.13 to 1.86
20.0           2.00         2 to 3    1          2.05 to 2.80    1.02 to 1.85
25.0           2.50         2 to 3    1 to 2     2.04 to 2.79    1.09 to 1.93
30.0           3.00         3 to 4    1 to 2     2.03 to 2.77    1.26 to 1.99
40.0           3.99         4 to 5    2 to 3     2.03 to 2.77    1.25 to 1.99
50.0           4.99         5 to 6    3          2.03 to 2.77    1.26 to 2.00
70.0           6.99         7         3 to 4     2.21 to 2.95    1.02 to 1.77
=============  ===========  ========  =========  ==============  ==============

Resets of 12 and 15 ns (over a ring cycle) rejected no header at two of
the five phases, where the single slot in the window held a data word.
Of the five 2 ns resets, one was sampled by a ring edge and rejected a
header.

4. Not Run
==========

The bench ran on A0's RTL only. B1's, the grade's and the low-power,
narrow and compact builds' copies do not patch the ring node or the
reset synchronizers, so they were not simulated. No gate-level
simulation was run, and no run drove a ring edge into the metastable
window of the synchronizer, which the section 1.5 text covers by saying
that an edge meeting either change may see either state.
