# ----------------------------------------------------------------------
# ids_update_compact.tcl
# Update partition layout settings, compact build
# ----------------------------------------------------------------------

# The low-power build's settings, in a narrower outline
source [file join [file dirname [info script]] ids_update_lp.tcl]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The partition keeps its height, which the memories set, and narrows
set core_width 63.396

# The memory column moves west by half the narrowing, and the keep-out
# between the field memories with it
set column_move [expr {(64.26 - $core_width) / 2}]
set channel_blockages [list [list [expr {15.0 - $column_move}] 100.8 [expr {42.8 - $column_move}] 114.8]]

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

# Memory gates join the tree above the leaf's own net, each as far as
# its lateness behind the flops that feed it asks
set memory_gate_levels {
  u_nu_ram.*        3
  u_summed_ram.*    3
  u_alpha_ram.*     2
  u_permanent_ram.* 2
}
