.. --------------------------------------------------------------------
.. drc_draws.rst
.. Further draws of the sampled DRC windows
.. --------------------------------------------------------------------

=====================================
DRC Window Draws
=====================================

1. Runs
=======

The sign-off command runs the kit's DRC deck on a random sample of 10 um
windows: 36 windows or a fifth of the die, whichever is more. A whole
sign-off run draws them with its default seed. On the final A0 layout of
each level (the commit that added this record, the same layout as the
closing run's), the deck was run twice more with other seeds, each with
an output folder of its own:

::

    signoff run -j 2 signoff/ids_tile.toml   --only drc --seed 2 --out build/drcseed/ids_tile_2
    signoff run -j 2 signoff/ids_tile.toml   --only drc --seed 3 --out build/drcseed/ids_tile_3
    signoff run -j 2 signoff/ids_update.toml --only drc --seed 2 --out build/drcseed/ids_update_2
    signoff run -j 2 signoff/ids_update.toml --only drc --seed 3 --out build/drcseed/ids_update_3
    signoff run -j 3 signoff/ids_slice.toml  --only drc --seed 2 --out build/drcseed/ids_slice_2
    signoff run -j 3 signoff/ids_slice.toml  --only drc --seed 3 --out build/drcseed/ids_slice_3

2. Results
==========

The following table lists each draw, with the default draw of the whole
sign-off runs (``make signoff-LEVEL``) beside the two further ones. The
stock markers lie in rules that the kit's own stock blocks break too,
which the command counts and does not judge.

============  =======  =================  =======  ===============  ========
Level         Seed     Windows checked    Result   Stock markers    Time
============  =======  =================  =======  ===============  ========
ids_tile      default  36 of 121          PASS     4,275 (5 rules)  647 s
ids_tile      2        36 of 121          PASS     4,758 (5 rules)  578 s
ids_tile      3        36 of 121          PASS     4,821 (5 rules)  580 s
ids_update    default  36 of 154          PASS     3,397 (6 rules)  475 s
ids_update    2        36 of 154          PASS     3,232 (6 rules)  490 s
ids_update    3        36 of 154          PASS     3,421 (5 rules)  490 s
ids_slice     default  149 of 744         PASS     77,225 (12)      1,183 s
ids_slice     2        149 of 744         PASS     77,335 (14)      1,453 s
ids_slice     3        149 of 744         PASS     77,072 (12)      1,527 s
============  =======  =================  =======  ===============  ========

No draw found a marker outside the stock rules, so nothing needed a fix.
Each draw picks its windows at random, and the overlap between draws was
not computed, so at most 108 of the tile's 121 windows, 108 of the update
partition's 154 and 447 of the slice's 744 have been checked, and the
rest are not.

3. Revision B1
==============

B1 of release 1.2 differs from A0 in V1, M2, V2 and M3 inside the
partitions (``b1_change.rst``). On the B1 layout of commit ``e086edf``,
the layout of release 1.2's closing run, the deck ran with seeds 2 and
3 at every B1 level, each run with an output folder of its own, while
another run or two used the machine:

::

    signoff run -j 2 signoff/ids_tile_b1.toml   --only drc --seed 2 --out build/drcseed/ids_tile_b1_2
    signoff run -j 2 signoff/ids_tile_b1.toml   --only drc --seed 3 --out build/drcseed/ids_tile_b1_3
    signoff run -j 2 signoff/ids_update_b1.toml --only drc --seed 2 --out build/drcseed/ids_update_b1_2
    signoff run -j 2 signoff/ids_update_b1.toml --only drc --seed 3 --out build/drcseed/ids_update_b1_3
    signoff run -j 3 signoff/ids_slice_b1.toml  --only drc --seed 2 --out build/drcseed/ids_slice_b1_2
    signoff run -j 3 signoff/ids_slice_b1.toml  --only drc --seed 3 --out build/drcseed/ids_slice_b1_3

The following table lists each B1 draw, with the default draw of the
closing run's whole sign-off runs (``release_1_2.rst``).

==============  =======  =================  =======  ===============  ========
Level           Seed     Windows checked    Result   Stock markers    Time
==============  =======  =================  =======  ===============  ========
ids_tile_b1     default  36 of 121          PASS     4,275 (5 rules)  934 s
ids_tile_b1     2        36 of 121          PASS     4,758 (5 rules)  803 s
ids_tile_b1     3        36 of 121          PASS     4,821 (5 rules)  799 s
ids_update_b1   default  36 of 154          PASS     3,397 (6 rules)  538 s
ids_update_b1   2        36 of 154          PASS     3,232 (6 rules)  661 s
ids_update_b1   3        36 of 154          PASS     3,421 (5 rules)  657 s
ids_slice_b1    default  149 of 744         PASS     77,225 (12)      1,327 s
ids_slice_b1    2        149 of 744         PASS     77,335 (14)      1,645 s
ids_slice_b1    3        149 of 744         PASS     77,072 (12)      1,707 s
==============  =======  =================  =======  ===============  ========

No B1 draw found a marker outside the stock rules. Each B1 draw gave the
same count of stock markers as the A0 draw with the same seed, so the
seed most likely picks the same windows in both revisions, and B1's
draws leave the same windows unchecked as A0's.

4. The 1.1 GHz Grade
====================

The grade's levels have layouts of their own (``grade_1100.rst``). On
the grade's layout of commit ``58302b3``, the layout of release 1.3's
closing run (equal SHA-256 sums of every partition's DEF and GDS), the
deck ran with seeds 2 and 3 at every grade level, each run with an
output folder of its own, while two or three other runs used the
machine:

::

    signoff run -j 2 signoff/ids_tile_1100.toml   --only drc --seed 2 --out build/drcseed/ids_tile_1100_2
    signoff run -j 2 signoff/ids_tile_1100.toml   --only drc --seed 3 --out build/drcseed/ids_tile_1100_3
    signoff run -j 2 signoff/ids_update_1100.toml --only drc --seed 2 --out build/drcseed/ids_update_1100_2
    signoff run -j 2 signoff/ids_update_1100.toml --only drc --seed 3 --out build/drcseed/ids_update_1100_3
    signoff run -j 3 signoff/ids_slice_1100.toml  --only drc --seed 2 --out build/drcseed/ids_slice_1100_2
    signoff run -j 3 signoff/ids_slice_1100.toml  --only drc --seed 3 --out build/drcseed/ids_slice_1100_3

The following table lists each draw, with the default draw of the
grade's whole sign-off runs in the working tree (``make
signoff-LEVEL``) beside them.

================  =======  =================  =======  ===============  ========
Level             Seed     Windows checked    Result   Stock markers    Time
================  =======  =================  =======  ===============  ========
ids_tile_1100     default  36 of 121          PASS     4,277 (5 rules)  754 s
ids_tile_1100     2        36 of 121          PASS     4,903 (5 rules)  680 s
ids_tile_1100     3        36 of 121          PASS     4,941 (5 rules)  681 s
ids_update_1100   default  36 of 154          PASS     3,076 (5 rules)  618 s
ids_update_1100   2        36 of 154          PASS     2,778 (6 rules)  537 s
ids_update_1100   3        36 of 154          PASS     3,288 (6 rules)  544 s
ids_slice_1100    default  149 of 744         PASS     76,751 (11)      1,606 s
ids_slice_1100    2        149 of 744         PASS     76,011 (13)      1,883 s
ids_slice_1100    3        149 of 744         PASS     76,639 (11)      1,980 s
================  =======  =================  =======  ===============  ========

No draw of the grade found a marker outside the stock rules. As in A0,
the overlap between draws was not computed, so the windows that no draw
reached are not known, and at most 108 of a tile's 121 windows, 108 of
the update partition's 154 and 447 of the slice's 744 have been checked.

5. The Low-Power Build
======================

On the build's layouts of commit ``a7e1557``, the layouts of release
1.4's closing run, the deck ran with seeds 2 and 3 at every level of
the build, each run with an output folder of its own, while the
closing run and other runs used the machine:

::

    signoff run -j 2 signoff/ids_tile_lp.toml   --only drc --seed 2 --out build/drcseed/ids_tile_lp_2
    signoff run -j 2 signoff/ids_tile_lp.toml   --only drc --seed 3 --out build/drcseed/ids_tile_lp_3
    signoff run -j 2 signoff/ids_update_lp.toml --only drc --seed 2 --out build/drcseed/ids_update_lp_2
    signoff run -j 2 signoff/ids_update_lp.toml --only drc --seed 3 --out build/drcseed/ids_update_lp_3
    signoff run -j 3 signoff/ids_slice_lp.toml  --only drc --seed 2 --out build/drcseed/ids_slice_lp_2
    signoff run -j 3 signoff/ids_slice_lp.toml  --only drc --seed 3 --out build/drcseed/ids_slice_lp_3

The following table lists each draw, with the default draw of the
build's whole sign-off runs in the working tree (``make
signoff-LEVEL``) beside them. The times are those of loaded runs.

================  =======  =================  =======  ===============  ========
Level             Seed     Windows checked    Result   Stock markers    Time
================  =======  =================  =======  ===============  ========
ids_tile_lp       default  36 of 121          PASS     4,467 (5 rules)  in run
ids_tile_lp       2        36 of 121          PASS     4,775 (5 rules)  2,596 s
ids_tile_lp       3        36 of 121          PASS     4,758 (5 rules)  2,597 s
ids_update_lp     default  36 of 154          PASS     3,132 (5 rules)  in run
ids_update_lp     2        36 of 154          PASS     3,003 (5 rules)  2,345 s
ids_update_lp     3        36 of 154          PASS     3,056 (6 rules)  2,413 s
ids_slice_lp      default  149 of 744         PASS     76,663 (12)      in run
ids_slice_lp      2        149 of 744         PASS     77,106 (14)      3,797 s
ids_slice_lp      3        149 of 744         PASS     77,591 (12)      3,856 s
================  =======  =================  =======  ===============  ========

No draw of the build found a marker outside the stock rules. The
overlap between draws was not computed, so at most 108 of a tile's 121
windows, 108 of the update partition's 154 and 447 of the
slice's 744 have been checked.

6. The Narrow Derivative
========================

On the derivative's layouts of commit ``75b2015``, the layouts of its
sign-off runs (``runs/narrow_build.rst``), the deck ran with seeds 2 and
3 at every level, each run with an output folder of its own, while other
sign-off runs used the machine:

::

    signoff run -j 2 signoff/ids_tile_narrow.toml   --only drc --seed 2 --out build/drcseed/ids_tile_narrow_2
    signoff run -j 2 signoff/ids_tile_narrow.toml   --only drc --seed 3 --out build/drcseed/ids_tile_narrow_3
    signoff run -j 2 signoff/ids_update_narrow.toml --only drc --seed 2 --out build/drcseed/ids_update_narrow_2
    signoff run -j 2 signoff/ids_update_narrow.toml --only drc --seed 3 --out build/drcseed/ids_update_narrow_3
    signoff run -j 3 signoff/ids_slice_narrow.toml  --only drc --seed 2 --out build/drcseed/ids_slice_narrow_2
    signoff run -j 3 signoff/ids_slice_narrow.toml  --only drc --seed 3 --out build/drcseed/ids_slice_narrow_3

The following table lists each draw, with the default draw of the
derivative's whole sign-off runs in the working tree (``make
signoff-LEVEL``) beside them. The times are those of loaded runs.

==================  =======  =================  =======  ===============  ========
Level               Seed     Windows checked    Result   Stock markers    Time
==================  =======  =================  =======  ===============  ========
ids_tile_narrow     default  36 of 126          PASS     4,264 (6 rules)  in run
ids_tile_narrow     2        36 of 126          PASS     4,115 (6 rules)  1,267 s
ids_tile_narrow     3        36 of 126          PASS     4,644 (5 rules)  1,249 s
ids_update_narrow   default  36 of 174          PASS     2,923 (5 rules)  in run
ids_update_narrow   2        36 of 174          PASS     3,311 (5 rules)  1,052 s
ids_update_narrow   3        36 of 174          PASS     2,586 (5 rules)  1,044 s
ids_slice_narrow    default  149 of 744         PASS     72,751 (14)      in run
ids_slice_narrow    2        149 of 744         PASS     72,811 (14)      2,756 s
ids_slice_narrow    3        149 of 744         PASS     75,109 (14)      2,994 s
==================  =======  =================  =======  ===============  ========

No draw of the derivative found a marker outside the stock rules. The
overlap between draws was not computed, so at most 108 of a tile's 126
windows, 108 of the update partition's 174 and 447 of the slice's 744
have been checked.

7. The Compact Build
====================

On the compact build's layouts of commit ``94fa2a3``, the layouts of
its sign-off runs (``runs/compact_build.rst``), the deck ran with seeds
2 and 3 at every level, each run with an output folder of its own,
while other sign-off runs used the machine:

::

    signoff run -j 2 signoff/ids_tile_compact.toml   --only drc --seed 2 --out build/drcseed/ids_tile_compact_2
    signoff run -j 2 signoff/ids_tile_compact.toml   --only drc --seed 3 --out build/drcseed/ids_tile_compact_3
    signoff run -j 2 signoff/ids_update_compact.toml --only drc --seed 2 --out build/drcseed/ids_update_compact_2
    signoff run -j 2 signoff/ids_update_compact.toml --only drc --seed 3 --out build/drcseed/ids_update_compact_3
    signoff run -j 3 signoff/ids_slice_compact.toml  --only drc --seed 2 --out build/drcseed/ids_slice_compact_2
    signoff run -j 3 signoff/ids_slice_compact.toml  --only drc --seed 3 --out build/drcseed/ids_slice_compact_3

The following table lists each draw, with the default draw of the
build's whole sign-off runs in the working tree (``make
signoff-LEVEL``) beside them. The times are those of loaded runs.

==================  =======  =================  =======  ===============  ========
Level               Seed     Windows checked    Result   Stock markers    Time
==================  =======  =================  =======  ===============  ========
ids_tile_compact    default  36 of 121          PASS     4,459 (5 rules)  in run
ids_tile_compact    2        36 of 121          PASS     4,598 (6 rules)  1,410 s
ids_tile_compact    3        36 of 121          PASS     4,780 (6 rules)  1,426 s
ids_update_compact  default  36 of 154          PASS     2,996 (5 rules)  in run
ids_update_compact  2        36 of 154          PASS     2,920 (5 rules)  1,156 s
ids_update_compact  3        36 of 154          PASS     3,228 (5 rules)  1,195 s
ids_slice_compact   default  140 of 696         PASS     74,944 (11)      in run
ids_slice_compact   2        140 of 696         PASS     73,685 (13)      3,188 s
ids_slice_compact   3        140 of 696         PASS     73,631 (11)      3,195 s
==================  =======  =================  =======  ===============  ========

No draw of these layouts found a marker outside the stock rules. Two
earlier layouts did, in their default draws: the tile one step
narrower (36 markers of ``V2.M2.EN.1`` at its last M3 strap) and the
top before its M3 straps moved (384 of the same rule at the ends of
the channels' rows), as the run record Compact Build, sections 3 and
5.1, describes. The overlap between draws was not computed, so at most
108 of a tile's 121 windows, 108 of the update partition's 154 and 420
of the slice's 696 have been checked.

8. The Tops of Release 1.6
==========================

Every top of release 1.6 is a new layout (run record Top Repairs and
Spare Share), so its earlier draws no longer apply, while every
partition keeps its layout and its draws above. On the working tree's
tops, whose DEF and GDS have the sums of the closing run of release 1.6,
the deck ran again with other seeds, each run with an output folder of
its own, while the closing run's release runs and other draws used the
machine:

::

    signoff run -j 2 signoff/ids_slice.toml         --only drc --seed 2 --out build/drcseed/ids_slice_2
    signoff run -j 2 signoff/ids_slice.toml         --only drc --seed 3 --out build/drcseed/ids_slice_3
    signoff run -j 3 signoff/ids_slice_compact.toml --only drc --seed 2 --out build/drcseed/ids_slice_compact_2
    signoff run -j 3 signoff/ids_slice_lp.toml      --only drc --seed 2 --out build/drcseed/ids_slice_lp_2
    signoff run -j 3 signoff/ids_slice_narrow.toml  --only drc --seed 2 --out build/drcseed/ids_slice_narrow_2
    signoff run -j 3 signoff/ids_slice_1100.toml    --only drc --seed 2 --out build/drcseed/ids_slice_1100_2

and seed 3 likewise on the compact, low-power, narrow and grade tops
(``--seed 3``, ``build/drcseed/LEVEL_3``).

The following table lists each draw, with the default draw of the
closing run's sign-off runs beside them. B1's top is A0's, so A0's
draws serve both. The times are those of loaded runs.

==================  =======  =================  =======  ===============  ========
Level               Seed     Windows checked    Result   Stock markers    Time
==================  =======  =================  =======  ===============  ========
ids_slice           default  149 of 744         PASS     76,801 (12)      in run
ids_slice           2        149 of 744         PASS     77,935 (14)      2,747 s
ids_slice           3        149 of 744         PASS     76,599 (12)      2,776 s
ids_slice_compact   default  140 of 696         PASS     75,042 (12)      in run
ids_slice_compact   2        140 of 696         PASS     73,718 (14)      1,931 s
ids_slice_compact   3        140 of 696         PASS     73,925 (12)      2,047 s
ids_slice_lp        default  149 of 744         PASS     76,942 (12)      in run
ids_slice_lp        2        149 of 744         PASS     77,731 (14)      1,313 s
ids_slice_lp        3        149 of 744         PASS     77,456 (12)      2,237 s
ids_slice_narrow    default  149 of 744         PASS     73,242 (13)      in run
ids_slice_narrow    2        149 of 744         PASS     73,192 (13)      1,286 s
ids_slice_narrow    3        149 of 744         PASS     75,515 (13)      2,153 s
ids_slice_1100      default  149 of 744         PASS     77,070 (12)      in run
ids_slice_1100      2        149 of 744         PASS     76,256 (14)      1,330 s
ids_slice_1100      3        149 of 744         PASS     77,333 (12)      2,208 s
==================  =======  =================  =======  ===============  ========

No draw found a marker outside the stock rules. The compact top's GDS
was written again, byte for byte the same, while its seed-2 draw ran,
since a make in the working tree remade the compact levels after a
change to the bench notes, which the patched copies hash. The overlap
between draws was not computed, so at most 447 of each 744-window top's
windows and 420 of the compact top's 696 have been checked, and the rest
are not.
