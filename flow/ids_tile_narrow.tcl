# ----------------------------------------------------------------------
# ids_tile_narrow.tcl
# Tile partition layout settings, narrow derivative
# ----------------------------------------------------------------------

# The low-power build's settings, in a tall outline
source [file join [file dirname [info script]] ids_tile_lp.tcl]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The low-power build's routed tile holds 5,664 um2 of cells and
# macros. A core of 1452 sites by 500 rows puts it at 53.5 %. The width
# is the widest that keeps the slice within 240 um beside a 52 um update
# partition, and it keeps the die width 24 nm above a multiple of the
# 48 nm track pitch, so that the mirrored tiles' north pins stay on
# tracks.
set core_width  78.408
set core_height 135.0

# Pairs over the inner half of the north edge, clear of the third bank;
# the inner edge's pins spread over the taller edge
set pair_pin_span {38.0 74.0}
set pin_scale     [expr {$core_height / 102.6}]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Timed flat inside the slice, the multipliers' carry chains read about
# 40 ps slower than in the tile alone, so setup repair on extracted
# wires keeps 60 ps, for at least 55 ps on those chains after routing.
set eco_setup_margin 60
