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

# Stacked memories stand this far apart. Abutted, the supply bars
# along their edges break the M4 spacing rule.
set macro_gap 0.54

# Strip between the field banks' pins: at least the narrowest row that
# still gets a tap, and wide enough for the traced j-accumulate logic
set jacc_strip_min 14.0
set jacc_density   0.5

# Tap pitch, against the 30 um well-tap rule
set tap_distance 20

# Pins: the pairs' span on the north edge, and the scale of the inner
# edge's pin positions, which follow the tile's height
set pair_pin_span {46.0 92.0}
set pin_scale     1.0

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density 0.62

# Eight-input gates whose pins crowd one narrow cell. Next to each
# other or under an M3 strap the router shorts their wires on M2, so
# two sites are kept free on both sides.
set padded_cells {AO331x* AO332x* OA331x* OA332x*}

# Padding alone left one to nine such shorts in the tile, all beside
# an M3 strap, so these gates are also moved out from under the straps.
set gates_off_straps 1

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

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

set clock_root_cell    BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_memory_cell  BUFx4_ASAP7_75t_L

# Slew aim of the tree at SS, against the 60 ps limit on clock pins at
# TT, where the tile's pins read 33 ps
set clock_slew 80

# Hold repair on extracted wires after routing aims this far past zero
set eco_hold_margin 5

# Setup repair on extracted wires keeps this margin. Timed flat inside
# the slice, the carry chains of the multipliers read up to 42 ps slower
# than in the tile alone, because the timer counts the inputs of their
# majority gates as switching together there.
set eco_setup_margin 45

# Hold is aimed past zero at FF, since timing inside the slice reads a
# few picoseconds worse than the partition alone
set hold_margin  15
set setup_margin 5

# Outputs cross the top on wires of up to about 150 um of M4 and M5,
# 30 fF with the receiving pin. Their drivers are sized for that load
# and a sharp edge here, because the SDC's own load is that of a buffer
# beside the pin.
set top_wire_load  30
set top_wire_slew  100

# Width of the strip over each memory's pin edge that M5 keeps off
set pin_edge_strip 0.3

# Detailed routing calls at most, while markers are left
set route_passes 2

# Global routing capacity kept back on each layer
set routing_adjustment 0.25

# Share of the slew and load limits kept free on global routes
set slew_margin 10

# Global routing stops before detailed routing on a larger setup miss
set setup_stop 10

# Fillers in every threshold flavour, so that each gap takes the
# implant of its neighbours
set filler_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}
