# ----------------------------------------------------------------------
# ids_tile_compact.tcl
# Tile partition layout settings, compact build
# ----------------------------------------------------------------------

# The low-power build's settings, in a narrower outline
source [file join [file dirname [info script]] ids_tile_lp.tcl]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The tile keeps its height, so the cross channels keep the update
# partition's gather pitch, and narrows by 0.864 um. Core widths step by
# 0.432 um, the least that keeps whole sites and the die width 24 nm
# above a multiple of the 48 nm track pitch, which puts the mirrored
# tiles' pins on the top's tracks. One step narrower (101.304 um) puts
# the last M3 strap at x = 102.33 um, 0.05 um inside the core's east
# edge, where its V2 cuts lack the M2 enclosure of the DRC deck.
set core_width 101.736

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The kit's delay cells give the delay of several buffers in less area.
# They serve hold repair alone; setup repair and synthesis keep them
# barred.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Memory gates join the tree three levels above the leaf instead of one,
# so that each memory is clocked about as early as the flops that feed
# it and its 50 ps hold check is met more in the tree than in buffers
set memory_gate_levels {* 3}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Timed flat inside the slice, the multipliers' carry chains read about
# 40 ps slower than in the tile alone, so setup repair on extracted
# wires keeps 60 ps, as in the narrow derivative's tile
set eco_setup_margin 60
