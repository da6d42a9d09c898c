# ----------------------------------------------------------------------
# ids_update_narrow.tcl
# Update partition layout settings, narrow derivative
# ----------------------------------------------------------------------

# The low-power build's settings, in a tall outline
source [file join [file dirname [info script]] ids_update_lp.tcl]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The low-power build's routed partition holds 7,205 um2 of cells and
# macros. A core of 923 sites by 1040 rows puts it at 51.5 %, the
# tallest that the slice's area bound leaves, since every row that
# crosses the memory column carries the traffic between the strips.
set core_width  49.842
set core_height 280.8

# The four memories in one column (252 um); 28 um of rows cross it at
# its foot, between the field memories, under and over the
# polarizability memory and above the dipole memory. Every channel
# carries wires between the strips: without the foot, global routes
# missed setup by 243 ps. With the dipole memory flush north, the
# records' pins over it had no rows to leave by, and global routing
# overflowed along the north edge. With the polarizability memory
# against the dipole memory, wires between the strips squeezed through
# the gap, and one that the repair after routing took off came back
# 101 um long and missed setup by 44 ps.
set macro_column  1
set field_base    3.24
set field_channel 8.64
set alpha_gap     3.24
set column_top    2.7

# Both field memories facing west put 540 memory pins into the western
# strip, whose vertical tracks overflowed above the summed memory. The
# summed memory faces east with the polarizability memory, so each
# strip serves one field memory.
set column_orients {R0 MY MY R0}

# The column's west edge: the centred place, rounded up to the site
# grid
set column_west 16.578

# Tiles of 137.16 um across a channel of 11.976 um
set tile_pitch 149.136
set pin_scale  [expr {135.0 / 102.6}]

# The column's two middle channels are kept free of logic where they
# cross it, so that their tracks serve the wires between the strips
set column_left  [expr {$core_margin + $column_west - $halo_x}]
set column_right [expr {$column_left + 16.72 + 2 * $halo_x}]
set field_top    [expr {$core_margin + $field_base + 84.0 + $halo_y}]
set summed_top   [expr {$field_top + $field_channel + 84.0}]
set alpha_foot   [expr {$core_margin + $core_height - $column_top - 84.0 - $alpha_gap - $halo_y}]
set channel_blockages [list \
  [list $column_left $field_top $column_right [expr {$field_top + $field_channel - 2 * $halo_y}]] \
  [list $column_left $summed_top $column_right $alpha_foot]]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A cluster of the output multiplexers' eight-input gates east of the
# column left one M2 short under an M3 strap through three calls of the
# detailed router, so these gates are moved out from under the straps,
# as in the tile
set gates_off_straps 1
