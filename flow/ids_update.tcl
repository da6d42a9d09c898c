# ----------------------------------------------------------------------
# ids_update.tcl
# Update partition layout settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# From the first synthesis: 15,398 cells, placed with scan and spares
# in about 2,780 um2 (0.181 um2 a cell), plus 3,862 um2 of macros. Port,
# repair and hold buffers took the routed cells to 3,289 um2, so a core
# of 1190 sites by 794 rows puts the routed partition at about 52 %. The
# height holds the field column (168 um) and the dipole memory (42 um)
# one above the other.
set core_width   64.26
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

# The field column stands 4.32 um west of the middle, so that the pins
# of the dipole memory in the north-east corner face 14 um of rows. It is
# split by channels at its foot and between the field memories, in which
# M2 and M4 cross it. Unbroken, it left about 1,000 nets to leave the
# western strip northwards over 750 tracks, and global routing overflowed.
set column_shift  -4.32
set field_base    15.12
set field_channel 15.12

# Stacked memories stand this far apart. Abutted, the supply bars
# along their edges break the M4 spacing rule.
set macro_gap 0.54

# Tile die height and one 12 um channel, for the gather pins
set tile_pitch 116.76

# Scale of the edge pins' positions, which follow the tiles' height
set pin_scale 1.0

# Memories beside each other as above; a narrow outline stacks all
# four in one column (macro_column 1)
set macro_column 0
set column_top   0.0
set column_orients {R0 R0 MY R0}
set alpha_gap      0.54

# Tap pitch, against the 30 um well-tap rule
set tap_distance 20

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

# Lower than the tile's, so that the logic spreads along both strips and
# into the column's channels rather than packing beside the gather pins
set place_density 0.45

# Eight-input gates whose pins crowd one narrow cell. Next to each
# other or under an M3 strap the router shorts their wires on M2, so
# two sites are kept free on both sides.
set padded_cells {AO331x* AO332x* OA331x* OA332x*}

# The update partition routes clean with padding alone; moving these
# gates from under the straps cost it 60 ps of setup on global routes.
set gates_off_straps 0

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
# TT, where four of the update partition's pins read 60.5 ps
set clock_slew 80

# The tree builder spends skew on setup unless bounded. Unbounded, a
# leaf east of the field column hung on a branch west of it, and its
# routed detour clocked bcast_atom[5] 52 ps after the port registers'
# mean, over the 50 ps port skew limit, and missed hold by 16 ps.
set clock_max_skew 25

# Hold and setup repair on extracted wires aim this far past zero. The
# sign-off run references the gather ports to a port register of its own
# choosing, whose tree arrival lay 13 ps off the flow's mean, so hold at
# those ports is aimed 15 ps past zero.
set eco_hold_margin  15
set eco_setup_margin 5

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

# Global routing capacity kept back on each layer, less than in the
# tile, since the strips beside the field column need nearly every track
set routing_adjustment 0.10

# Share of the slew and load limits kept free on global routes
set slew_margin 20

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
