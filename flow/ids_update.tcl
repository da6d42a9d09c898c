# ----------------------------------------------------------------------
# ids_update.tcl
# Update partition layout settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# From the first synthesis: 15,398 cells, placed with scan and spares
# in about 2,780 um2 (0.181 um2 a cell), plus 3,862 um2 of macros. A core
# of 1130 sites by 794 rows puts the placed partition at 50.8 %, which the
# clock tree and hold buffers take to about 52 %. The height holds the
# field column (168 um) and the dipole memory (42 um) one above the other.
set core_width   61.02
set core_height  214.38
set core_margin  1.08

# Layers: signals from M2 so that M1 stays fixed in a metal-only change
set signal_layers        M2-M5
set clock_layers         M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set power_pin_layer      M5

# Keep-out around every macro, free of rows and cells
set halo_x 1.08
set halo_y 0.54

# Tile die height and one 12 um channel, for the gather pins
set tile_pitch 116.76

# Tap pitch, against the 30 um well-tap rule
set tap_distance 20

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density 0.62

# Height of the bands that a chain walks, turning at each edge
set scan_band 5.4

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The share is taken of the cells at this stage; repair, the clock tree
# and hold buffers add about a tenth to them afterwards, and the groups
# must still make 2 % of the final cell area.
set spare_share  0.025
set spare_reach  15.0
