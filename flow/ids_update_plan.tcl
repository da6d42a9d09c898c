# ----------------------------------------------------------------------
# ids_update_plan.tcl
# Update partition macro and pin placement
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

set fields  [macros_of fakeram_256x128]
set dipoles [macros_of fakeram_256x64]
set alpha   [macros_of fakeram7_256x32]
if {[llength $fields] != 2 || [llength $dipoles] != 1 || [llength $alpha] != 1} {
  error "update partition needs 2 field memories, 1 dipole and 1 polarizability memory: $fields $dipoles $alpha"
}
lassign [macro_size fakeram_256x128] field_width field_height
lassign [macro_size fakeram_256x64] dipole_width dipole_height
lassign [macro_size fakeram7_256x32] alpha_width alpha_height

if {$macro_column} {
  # All four memories stand in one column down the middle, in A0's
  # order from south to north: the permanent and summed fields, then
  # the polarizability memory and the dipole memory, each turned as
  # column_orients gives (R0 faces its pins west, MY east), under rows
  # that lead the records' pins off to both strips. The
  # western tiles' reduction takes the strip west of the column and the
  # eastern tiles' the strip east of it. Rows cross the column at its
  # foot, between the field memories, under the polarizability memory
  # and above the dipole memory, where M2 and M4 pass from one strip to
  # the other and the straps join both halves.
  lassign $column_orients permanent_orient summed_orient alpha_orient dipole_orient
  lassign [put_macro [lindex $fields 0] $column_west $field_base $permanent_orient] x y
  set x [expr {$x - $core_margin}]
  set y [expr {$y - $core_margin + $field_height + $field_channel}]
  put_macro [lindex $fields 1] $x $y $summed_orient
  set dipole_y [expr {$core_height - $column_top - $dipole_height}]
  put_macro $dipoles $x $dipole_y $dipole_orient
  # The polarizability memory stands on the side that its pins face
  set alpha_x [expr {$alpha_orient eq "MY" ? $x + $field_width - $alpha_width : $x}]
  put_macro $alpha $alpha_x [expr {$dipole_y - $alpha_gap - $alpha_height}] $alpha_orient
  set north_from 0.5
} else {
  # The field memories stand in a column, flush south, pins west towards
  # the mix logic, with the reduction of the western tiles on that side and
  # of the eastern ones behind the column. The polarizability memory backs
  # onto the lower end of the upper field memory, pins east towards the
  # dipole output, so both strips keep rows wide enough for taps and the
  # way past the dipole memory stays open.
  set side_strip [expr {($core_width - $field_width - $macro_gap - $alpha_width) / 2}]
  set column_x   [expr {$side_strip + $column_shift}]
  lassign [put_macro [lindex $fields 0] $column_x $field_base R0] x y
  set x [expr {$x - $core_margin}]
  set y [expr {$y - $core_margin + $field_height + $field_channel}]
  put_macro [lindex $fields 1] $x $y R0
  put_macro $alpha [expr {$x + $field_width + $macro_gap}] $y MY

  # Dipoles in the north-east corner, pins facing the mix logic above the
  # column. In the north-west corner the memory closed the western strip
  # from above, and the global router could not lead its 870 nets out.
  set dipole_x [expr {floor(($core_width - $dipole_width) / $site_width) * $site_width}]
  put_macro $dipoles $dipole_x [expr {$core_height - $dipole_height}] R0
  set north_from [expr {$dipole_width + $halo_x + 0.5}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Atom and dipole records on the north edge, in the order of the
# slice's own north pins. Pins over a memory are reached on M5, which
# crosses it.
set north_to   [expr {$core_width - 0.5}]
set split      [expr {$north_from + ($north_to - $north_from) * 154.0 / 228.0}]
put_pins [concat atom_valid atom_ready [bits atom_data 152]] north $north_from $split
put_pins [concat dipole_valid dipole_ready [bits dipole_data 72]] north [expr {$split + 0.2}] $north_to

# Pins spread between two positions along an edge that scale with the
# tiles' height, above an offset
proc edge_pins {names edge from to {offset 0.0}} {
  put_pins $names $edge [expr {$offset + $from * $::pin_scale}] [expr {$offset + $to * $::pin_scale}]
}

# Tile fields at the heights of the tiles' own gather pins: tiles 2 and
# 3 level with this partition's south end, tiles 0 and 1 a tile and a
# channel higher
edge_pins [bits gather_field2 96] west 5.0 46.0
edge_pins [bits gather_field3 96] east 5.0 46.0
edge_pins [bits gather_field0 96] west 5.0 46.0 $tile_pitch
edge_pins [bits gather_field1 96] east 5.0 46.0 $tile_pitch

# Broadcast and gather reads leave from the west edge between the two
# western tiles; the slice carries them over this partition to the
# eastern ones. Clock and scan face the channel that brings the clock.
edge_pins [concat bcast_valid [bits bcast_atom 8] [bits bcast_nu 63] gather_valid [bits gather_atom 8]] \
  west 50.0 96.0
edge_pins [concat clk rst_n scan_en [bits scan_in 2] [bits scan_out 2]] west 100.0 106.0

# Register bus and sequencer towards the band
put_pins [concat reg_req reg_we [bits reg_addr 7] [bits reg_wdata 16] reg_ack [bits reg_rdata 16] \
  [bits seq_phase 3] seq_done seq_converged] west [expr {$tile_pitch + 48.0 * $pin_scale}] \
  [expr {$core_height - $dipole_height - $halo_y - 1.0}]
