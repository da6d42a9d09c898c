# ----------------------------------------------------------------------
# ids_tile.tcl
# Tile partition layout settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# From the first synthesis: 21,548 cells, placed with scan and spares
# in about 3,720 um2 (0.173 um2 a cell), plus 1,720 um2 of macros. A core
# of 1900 sites by 380 rows puts the placed partition at 51.6 %, which
# the clock tree and hold buffers take to about 53 %.
set core_width   102.6
set core_height  102.6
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

# Strip between the field banks' pins: at least the narrowest row that
# still gets a tap, and wide enough for the traced j-accumulate logic
set jacc_strip_min 14.0
set jacc_density   0.5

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
