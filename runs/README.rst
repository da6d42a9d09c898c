.. --------------------------------------------------------------------
.. README.rst
.. Partition layout runs and their figures
.. --------------------------------------------------------------------

=====================================
Partition Layout Runs
=====================================

Each run below decided something in the partition flow, and each has a
record of its own. Slack is at SS with the functional constraints and
ideal clocks, from placement estimates of the wires; no run has a clock
tree or routing yet, so routing overflow and DRC count stand as not run.
Area is standard cells over the core, and utilization adds the macros.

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
====================================  ==========  =========  =========  =========  ========  =========  =====================

The placed pictures of the last two runs are ``ids_tile_placed.png`` and
``ids_update_placed.png``.
