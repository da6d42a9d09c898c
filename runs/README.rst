.. --------------------------------------------------------------------
.. README.rst
.. Layout runs and their figures
.. --------------------------------------------------------------------

=====================================
Layout Runs
=====================================

Each run below decided something in the layout flow, and each has a
record of its own. Setup slack is at SS with the functional constraints.
Up to placement, clocks are ideal, wires are placement estimates and
hold is at SS. From the clock tree on, clocks are propagated, hold is at
FF, and routed figures rest on extracted wires. Overflow counts gcell
edges short of free tracks, and DRC counts the router's markers. Area
is standard cells over the core, and utilization adds the macros.

The following table lists the runs in order.

====================================  ==========  =========  =========  =========  ========  =========  =====================
Run                                   Level       Stage      WNS (ps)   TNS (ps)   Hold      Overflow,  Area (um2),
                                                                                   (ps)      DRC        utilization
====================================  ==========  =========  =========  =========  ========  =========  =====================
Partition Power Grid, first grid      tile stub   floorplan  not run    not run    not run   not run    grid stopped
Partition Power Grid, final grid      tile stub   placed     +28.7      0          -8.7      not run    3,597 / 52.8%
Tile Floorplan, guide region          tile        placed     +38.2      0          -9.8      not run    3,126 / 52.5%
Tile Floorplan, no region             tile        placed     +30.8      0          -10.2     not run    3,126 / 52.5%
Update Placement, design repair       update      placed     -194.5     -26,404.6  -11.0     not run    2,769 / 53.0%
Update Placement, logic rebuilt       update      placed     -94.8      -2,848.7   -11.1     not run    2,763 / 53.0%
Update Placement, logic kept          update      placed     -185.8     -11,482.1  -10.9     not run    cells not kept / 52.8%
Partition Sizes, grown tile RTL       tile        placed     +29.4      0          -11.0     not run    3,716 / 58.8%
Update Placement, pins east           update      placed     +1.7       0          -8.4      not run    2,782 / 50.8%
Update Placement, pins west           update      placed     +50.2      0          -8.5      not run    2,728 / 50.4%
Partition Placement                   tile        placed     +34.2      0          -9.7      not run    3,726 / 51.7%
Partition Placement                   update      placed     -12.8      -12.8      -8.7      not run    2,727 / 50.4%
Tile Routing, abutted memories        tile        routed     +17.1      0          +12.0     0, 4       3,948 / 53.8%
Tile Routing, final                   tile        routed     +17.3      0          +6.9      0, 0       3,952 / 53.9%
Update Routing, unbroken column       update      global     not run    not run    not run   12,170     not saved
Update Routing, two channels          update      routed     +13.0      0          +1.3      0, 0       3,231 / 54.2%
Update Routing, port buffers          update      global     -185.6     -1,987.8   +15.1     0          not saved
Update Routing, column west           update      routed     -16.6      -53.2      +10.4     0, 0       3,289 / 54.7%
Sign-off Pass, tile                   tile        signoff    +27.8 s    0          +13.6 s   0, 0       3,954 / 53.9%
Sign-off Pass, update unbounded tree  update      signoff    +10.4      0          -16.0 s   0, 0       3,266 / 51.7%
Sign-off Pass, update                 update      signoff    +11.2 s    0          +14.2 s   0, 0       3,291 / 51.9%
Sign-off Pass, top first grid         top         signoff    +103.3     0          +8.4      0, 0       2,128 / band 43%
Sign-off Pass, top final grid         top         signoff    +72.7 s    0          +9.2 s    0, 0       2,137 / band 43%
Memory Landings, top DRC              top         signoff    not run    not run    not run   0, 0       M4.W.3 clear
Memory Landings, update hold at 5     update      signoff    +28.3 s    0          -1.6 s    0, 0       3,248 / 51.9%
Memory Landings, update hold at 15    update      signoff    +27.3 s    0          +3.9 s    0, 0       3,284 / 51.9%
B1 Change, tile in one cycle          tile B1     routed     -108.7     -108.7     +14.4     0, 0       3,961 / 54.0%
B1 Change, tile registered            tile B1     routed     +28.7      0          +14.4     0, 0       3,961 / 54.0%
B1 Change, update from LSB's QN       update B1   routed     -46.3      -457.5     +17.9     0, 0       3,248 / 51.9%
B1 Change, update freed register      update B1   routed     +4.40      0          +17.9     0, 0       3,248 / 51.9%
Closing, tile                         tile        signoff    +46.9 s    0          +13.7 s   0, 0       3,961 / 54.0%
Closing, update                       update      signoff    +27.3 s    0          +3.9 s    0, 0       3,284 / 51.9%
Closing, top                          top         signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
Closing, tile B1                      tile B1     signoff    +37.3 s    0          +13.7 s   0, 0       3,961 / 54.0%
Closing, update B1                    update B1   signoff    +28.0 s    0          +3.8 s    0, 0       3,284 / 51.9%
Closing, top B1                       top B1      signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
B1 Alone, flag inverter by buffer     tile B1     routed     +17.8      0          +14.4     0, 0       3,961 / 54.0%
B1 Alone, three flag inverters        tile B1     routed     -75.6      not kept   +14.4     0, 0       3,961 / 54.0%
B1 Alone, flag inverter half way      tile B1     routed     +17.6      0          +14.4     0, 0       3,961 / 54.0%
B1 Alone, update                      update B1   routed     +4.34      0          +17.9     0, 0       3,284 / 51.9%
Release 1.1, tile                     tile        signoff    +46.9 s    0          +13.7 s   0, 0       3,961 / 54.0%
Release 1.1, update                   update      signoff    +27.3 s    0          +3.9 s    0, 0       3,284 / 51.9%
Release 1.1, top                      top         signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
Release 1.1, tile B1                  tile B1     signoff    +32.1 s    0          +13.7 s   0, 0       3,961 / 54.0%
Release 1.1, update B1                update B1   signoff    +28.0 s    0          +3.9 s    0, 0       3,284 / 51.9%
Release 1.1, top B1                   top B1      signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
B1 Kept Wires, flag flop by change    tile B1     routed     -65.9      -65.9      +14.4     0, 0       3,961 / 54.0%
B1 Kept Wires, flag flop by port      tile B1     routed     +22.4      0          +14.4     0, 0       3,961 / 54.0%
B1 Kept Wires, update                 update B1   routed     +4.35      0          +17.9     0, 0       3,284 / 51.9%
Release 1.2, tile                     tile        signoff    +46.9 s    0          +13.7 s   0, 0       3,961 / 54.0%
Release 1.2, update                   update      signoff    +27.3 s    0          +3.9 s    0, 0       3,284 / 51.9%
Release 1.2, top                      top         signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
Release 1.2, tile B1                  tile B1     signoff    +31.1 s    0          +13.7 s   0, 0       3,961 / 54.0%
Release 1.2, update B1                update B1   signoff    +27.3 s    0          +3.9 s    0, 0       3,284 / 51.9%
Release 1.2, top B1                   top B1      signoff    +88.9 s    0          +10.3 s   0, 0       2,145 / band 42%
Grade, tile in A0's core              tile G      routed     +34.0      0          +11.9     0, 0       4,052 / 54.8%
Grade, tile 2.592 um wider            tile G      routed     +44.9      0          +14.4     0, 0       4,050 / 53.5%
Grade, update with A0's settings      update G    global     not run    not run    not run   141        not saved
Grade, update at density 0.35         update G    global     -87.1      -974.9     +15.0     0          not saved
Grade, update channel kept free       update G    global     +4.1       0          +15.1     0          not saved
Grade, update final                   update G    routed     +22.5      0          +17.9     0, 0       3,367 / 52.5%
Grade, top                            top G       routed     +34.9      0          +11.9     0, 0       2,112 / band 45%
Grade sign-off, tile                  tile G      signoff    +49.7 s    0          +13.9 s   0, 0       4,050 / 53.5%
Grade sign-off, update                update G    signoff    +30.9 s    0          +17.5 s   0, 0       3,367 / 52.5%
Grade sign-off, top                   top G       signoff    +40.2 s    0          +10.8 s   0, 0       2,112 / band 45%
Low-power, update gates on leaves     update L    global     -173.9     -40,677.0  -268.9    0          not saved
Low-power, update channel kept free   update L    routed     +29.9      0          +18.0     0, 0       3,388 / 52.6%
Low-power, tile gates on leaves       tile L      routed     +44.8      0          +14.4     0, 0       3,997 / 54.3%
Low-power, tile leaves and hookup     tile L      routed     +45.2      0          +12.8     0, 0       3,940 / 53.8%
Low-power, update gate hookup         update L    routed     +17.1      0          +17.8     0, 0       3,345 / 52.3%
Low-power, top                        top L       routed     +39.4      0          +9.5      0, 0       2,101 / band 42%
Low-power sign-off, tile              tile L      signoff    +45.9 s    0          +12.6 s   0, 0       3,940 / 53.8%
Low-power sign-off, update            update L    signoff    +26.6 s    0          +17.2 s   0, 0       3,345 / 52.3%
Narrow, update plan column            update N    global     not run    not run    not run   632        not saved
Narrow, update middle channels        update N    routed     -44.1      -44.1      +15.8     0, 0       3,327 / 51.4%
Narrow, update gap under dipoles      update N    global     +1.1       0          +15.1     0          not saved
Narrow, update gates off straps       update N    routed     +22.2      0          +17.8     0, 0       3,321 / 51.3%
Narrow, tile                          tile N      routed     +60.0      0          +14.2     0, 0       3,938 / 53.5%
Narrow, top                           top N       routed     +83.8      0          +11.0     0, 0       2,213 / band 45%
Narrow sign-off, tile                 tile N      signoff    +64.1 s    0          +13.6 s   0, 0       3,938 / 53.5%
Narrow sign-off, update               update N    signoff    +28.8 s    0          +17.7 s   0, 0       3,321 / 51.3%
Narrow sign-off, top                  top N       signoff    +84.1 s    0          +10.4 s   0, 0       2,213 / band 45%
Release 1.5, tile N                   tile N      signoff    +64.1 s    0          +13.6 s   0, 0       3,938 / 53.5%
Release 1.5, update N                 update N    signoff    +28.8 s    0          +17.7 s   0, 0       3,321 / 51.3%
Release 1.5, top N                    top N       signoff    +84.1 s    0          +10.4 s   0, 0       2,213 / band 45%
Compact, tile hold cells              tile C      routed     +44.7      0          +11.6     0, 0       3,889 / 53.7%
Compact, tile gates three levels up   tile C      routed     +58.9      0          +13.0     0, 0       3,877 / 53.9%
Compact, tile one step wider          tile C      routed     +60.0      0          +14.3     0, 0       3,860 / 53.5%
Compact, update at 62.856 um          update C    global     -207.4     -1,729.3   +15.1     439        not saved
Compact, update gates up, 62.856 um   update C    global     -152.8     -4,973.3   +15.1     530        not saved
Compact, update at 63.396 um          update C    routed     +30.6      0          +17.9     4, 0       3,150 / 51.6%
Compact, top, ring node in band       top C       routed     +98.9      0          +10.4     0, 0       2,073 / band 36%
Compact, top, straps moved            top C       routed     +100.5     0          +11.9     0, 0       2,086 / band 34%
Compact sign-off, tile                tile C      signoff    +58.2 s    0          +14.1 s   0, 0       3,860 / 53.5%
Compact sign-off, update              update C    signoff    +28.8 s    0          +17.6 s   0, 0       3,150 / 51.6%
Compact sign-off, top                 top C       signoff    +104.7 s   0          +11.3 s   0, 0       2,086 / band 34%
Release 1.6, top                      top         signoff    +65.4 s    0          +11.8 s   0, 0       2,138 / band 43%
Release 1.6, top B1                   top B1      signoff    +65.4 s    0          +11.8 s   0, 0       2,138 / band 43%
Release 1.6, top G                    top G       signoff    +51.7 s    0          +11.0 s   0, 0       2,118 / band 44%
Release 1.6, top L                    top L       signoff    +101.0 s   0          +12.0 s   0, 0       2,149 / band 43%
Release 1.6, top N                    top N       signoff    +46.5 s    0          +10.1 s   0, 0       2,262 / band 47%
Release 1.6, top C                    top C       signoff    +78.6 s    0          +5.5 s    0, 0       2,078 / band 35%
====================================  ==========  =========  =========  =========  ========  =========  =====================

Rows named Sign-off Pass come from ``signoff_pass.rst``, Memory Landings
from ``memory_landings.rst``, B1 Change and B1 Alone from
``b1_change.rst`` (release 1.1's record for B1 Alone), B1 Kept Wires
from ``b1_change.rst``, Closing from ``closing.rst`` (release 1.0),
Release 1.1 from ``release_1_1.rst``, Release 1.2 from
``release_1_2.rst``, and Grade and Grade sign-off from
``grade_1100.rst`` (level G is the 1.1 GHz grade, whose figures the
closing run of ``release_1_3.rst`` repeats), and Low-power from
``lp_build.rst`` (level L is the low-power build), and Narrow and
Narrow sign-off from ``narrow_build.rst`` (level N is the narrow
derivative), and Compact and Compact sign-off from ``compact_build.rst``
(level C is the compact build), Release 1.5 from ``release_1_5.rst``, and
Release 1.6 from ``release_1_6.rst``, whose closing run repeats every
partition's figures and holds the tops that ``top_repairs.rst`` laid
out again; the DRC window draws are in ``drc_draws.rst``. Their setup
and hold figures are the router's on extracted wires, except those
marked s, which are sign-off's. The top's area is that of its own
cells, with the share of the band that they fill. The simulation behind
the core reset rule of the Lacerta-IDS Slice Interface, section 1.5, is
recorded in ``reset_rejection.rst``.

The placed pictures of the partitions are ``ids_tile_placed.png`` and
``ids_update_placed.png``, and the routed slice is ``ids_slice_routed.png``;
the narrow derivative's and the compact build's are the same names with
``_narrow`` and ``_compact``, with the placed slice in
``ids_slice_narrow_placed.png`` and ``ids_slice_compact_placed.png``. The sign-off run of the final tile is kept in
``signoff_ids_tile.txt``, and that of the update partition's routed
layout in ``signoff_ids_update.txt``.
