.. --------------------------------------------------------------------
.. top_repairs.rst
.. Top RTL repairs and the spare share measure
.. --------------------------------------------------------------------

=====================================
Top Repairs and Spare Share
=====================================

1. Faults
=========

Three faults of the top's RTL showed at the slice's ports. All three lie
in modules of ``ids_slice``, so every build carries them: A0, B1, the
1.1 GHz grade, the low-power build, the narrow derivative and the
compact build. The locked bench holds a test of each inside existing
runs, so it keeps its ten runs.

* Output phase. The sequencer left the output phase on the update
  partition's ``seq_done``, which comes when the last record enters the
  top's four-entry dipole buffer, not when the port accepts it, and the
  atom path raised ``atom_ready`` from the phase alone. With the sink
  holding the last three records, atom records were taken while
  ``dipole_valid`` was high and STATUS read the load phase. The
  sequencer now leaves the output phase once ``seq_done`` has been seen
  there and the buffer is empty, that is after the last record's
  transfer at the port (``records_empty`` from the dipole path).
* Core reset in a read's acknowledge. The bus master cleared
  ``cross_ack``, ``cross_error`` and ``cross_read_data`` as soon as a
  core reset arrived. The ring node's acknowledge synchronizer already
  held the acknowledge and took the cleared data two ring edges later
  as a good read, so a fetch returned 0x0000 with status bit 3 clear.
  An answer that has been given is now held, through a core reset too,
  until its request falls, and the acknowledge falls whenever the
  request is low. A request that is high and not yet answered when the
  core leaves reset is answered with an error, as before.
* Ring reset amid traffic. The ring node framed words by alternation
  alone and restarted at "header" when it left reset, so inside
  back-to-back frames for a later slice it took a data word (0x0003)
  for a write to itself, wrote the next header into PAIR_COUNT and
  went on misframing. The node now parses and forwards no word after
  its reset until it has seen an idle word at its last edge in reset
  or later. A ring idle at that edge is served from the first edge out
  of reset.

The first form of the bus master's repair only held the answer through
the reset. When the request fell in the first cycle after the reset,
the handshake went to idle with ``cross_ack`` still high, and the ring
node waited for it to fall for ever: ``test=core_reset`` stopped at
the read of 0x0042 with the slice busy after 40 fetches. Clearing the
acknowledge on a low request in any state mended it.

2. Bench Runs
=============

Each run below is the bench's run alone
(``eco/b1_bench.sh DESIGN OUT "" RUN``), four threads, on the RTL
named in the column. "Each fix alone" is the RTL of commit ``7d04e75``
with only that fix's files replaced. The B1 columns use B1's patched
copy (``eco/b1_rtl.patch`` on the same RTL) and its bench.

===================  ==========  ===========  ===========  ===========  ==========  ==========  ==========
Run                  A0 before   Output fix   Reset fix    Ring fix     A0 after    B1 before   B1 after
                                 alone        alone        alone
===================  ==========  ===========  ===========  ===========  ==========  ==========  ==========
``backpressure``     FAIL        PASS         FAIL         FAIL         PASS        FAIL        PASS
``core_reset``       FAIL        FAIL         PASS         FAIL         PASS        FAIL        PASS
``ring_reset``       FAIL        FAIL         FAIL         PASS         PASS        FAIL        PASS
Other runs           not run     not run      not run      not run      7 PASS      not run     9 PASS
===================  ==========  ===========  ===========  ===========  ==========  ==========  ==========

The failures before the repairs, first lines:

::

    BENCH FAIL  107713.700 ns STATUS with the last three dipoles waiting (register 01): read 0010, expected 0014 under mask ffff
    BENCH FAIL  107715.500 ns atom record taken before the last dipole was accepted
    BENCH FAIL  302763.700 ns read of ITER_LIMIT (0040) met by a core reset 32.2 ns after its data word: fetch returned 0000 with status bit 3 clear
    BENCH FAIL   38543.700 ns data word 0003 of frame 0090 for another slice left without its header
    BENCH FAIL   38543.700 ns frame 0090 for another slice left with header 0090, expected 0010

``test=core_reset`` failed at the six reset times from 32.2 to 37.2 ns
after the data word, and the other two runs stopped after 25 errors.
The low-power build's port comparison (``make lp-ports``) then found
its ports identical with A0's in every cycle of all ten runs, and the
four-state run (``make xcheck``) saw no unknown control output. The
slice's bench, coverage and mutant items of the sign-off command passed
on the repaired RTL: 100% of lines, 90% of mutants caught, the same
three survivors as before (``tb/README.rst``).

3. Spare Share
==============

Requirement 4 asks for spares of 2% of each level's cell area. The
partition check (``scripts/check_spares.tcl``) and the slice check
(``scripts/check_slice.tcl``) divided the spare area by the area of the
other cells. Both now divide by the whole cell area, spares included,
with taps, fillers, decaps and the partitions left out, as the sign-off
command's ``cell_area_um2``.

A0's top of release 1.5 was laid out again from commit ``7d04e75`` in
a scratch clone (its DEF and GDS have release 1.5's SHA-256 sums) and
held to the new checks. Both fail, as they must:

::

    FAIL  spares 42.6 um2 in 37 groups, 1.98 % of 2144.7 um2 of cells, spares included
    slice check: FAIL (1)

The 2,144.7 um2 equal the top's ``cell_area_um2`` in its sign-off run.
The old measure read 2.02% of 2,102.2 um2 on the same layout. The top's
spare budget is taken of its cells at the spare stage, and the tree,
repair and hold buffers grow them by about a sixth after it, so every
top now sizes its spares to 2.5% there (the compact build's setting,
now the default in ``flow/slice/common.tcl``). The partitions already
took 2.5%.

The following table gives the share of each top after the repairs, from
``make check-slice-BUILD`` on the working tree's layouts of commit
``693f827``.

==================  ==========  =========  =============  ==========  ===========
Top                 Spares      Groups     Cells, spares  Share       Reach
                    (um2)                  included
                                           (um2)
==================  ==========  =========  =============  ==========  ===========
A0 and B1           45.1        39         2,138.4        2.11%       12.6 um
1.1 GHz grade       45.1        39         2,118.0        2.13%       12.9 um
Low-power build     45.1        39         2,148.5        2.10%       12.6 um
Narrow derivative   48.7        43         2,262.0        2.15%       12.1 um
Compact build       45.1        39         2,077.9        2.17%       12.8 um
==================  ==========  =========  =============  ==========  ===========

4. Layouts
==========

The repairs and the spares change only the top, so each build's top
was laid out once more, by a new run from synthesis, and B1 keeps A0's
new top as before. No ECO script or patch was needed. Every partition
of A0, B1, the grade, the low-power build and the derivative has the
DEF and GDS of release 1.5 (equal SHA-256 sums), and the compact
build's partitions give the figures that ``signoff.csv`` held from
their working-tree sign-off runs. The sign-off runs of the new tops
are those of the closing run of release 1.6 (run record Release 1.6
Closing Run), whose layouts equal the working tree's. The following
table gives each top before and after, from the closing runs of
releases 1.5 and 1.6 (the compact build's before from its working-tree
run).

==================  ====================  ====================  ==============  ==============  ==================
Top                 Setup / hold (ps),    Setup / hold (ps),    Power (mW),     Top cells,      Top VSS drop,
                    before                after                 before, after   before, after   before, after
==================  ====================  ====================  ==============  ==============  ==================
A0 and B1           +88.9 / +10.3         +65.4 / +11.8         182.8, 182.7    14,202, 14,417  1.46%, 1.46%
1.1 GHz grade       +40.2 / +10.8         +51.7 / +11.0         199.7, 199.8    13,892, 14,134  1.52%, 1.52%
Low-power build     +43.5 / +8.0          +101.0 / +12.0        93.0, 93.1      13,673, 14,391  0.71%, 0.71%
Narrow derivative   +84.1 / +10.4         +46.5 / +10.1         93.3, 93.3      15,184, 15,999  0.80%, 0.80%
Compact build       +104.7 / +11.3        +78.6 / +5.5          93.0, 93.0      not kept,       0.71%, 1.05%
                                                                                13,525
==================  ====================  ====================  ==============  ==============  ==================

Every top still meets setup and hold at its sign-off. The compact top's
hold fell to +5.5 ps at FF, on ``pair_data[100]`` into the top's pair
register, and its VSS drop rose to 1.05%, at a clock buffer at (109.9,
121.5) um, in the west channel just north of the cross channel. The
low-power top holds 1,583 hold buffers against 1,078, 1,469 of them on
port registers (``make hold-causes-ids_slice_lp``), and the compact top
659 against 749. The extra cells of every top are the added spares, the
framing and answer logic of the repairs, and the hold buffers.

5. Not Run
==========

The repairs were judged by the bench runs above and the sign-off
command's bench, coverage, mutant, equivalence and gate-level items in
each release run. No test drives a core reset that meets a write's
acknowledge, and none releases a ring reset into a frame whose data
word reads as a fetch; both take the same paths as the cases that the
bench drives.
