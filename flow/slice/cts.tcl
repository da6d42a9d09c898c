# ----------------------------------------------------------------------
# cts.tcl
# Top clock trees, repair at SS and FF
# ----------------------------------------------------------------------

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_stage placed
read_constraints
pad_dense_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# One tree for each clock from its west pin. The partitions' clock pins
# are sinks of the clk tree, and the builder reads their insertion delay
# from the views, so it feeds each pin early by that much against the
# top's own registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Repair against the trees
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
read_constraints
free_scan_enable

estimate_parasitics -placement
puts "as built:"
report_corners
report_clock_balance $out_dir/cts_balance_built.rpt

# ----------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------

# The builder lands a partition pin up to a few tens of picoseconds off
# the middle of that partition's insertion range. A pin that comes more
# than the allowance early at SS gets buffers in front of it, one at a
# time, beside the pin in the channel.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  for {set count 1} {$count <= $balance_buffers_max} {incr count} {
    set pin_time [clock_arrival [get_pins $name/clk] slow]
    lassign [view_insertion [[$inst getMaster] getName] slow] early late
    set offset [expr {$pin_time + ($early + $late) / 2.0 - $register_mean(clk,slow)}]
    if {$offset > -$balance_allowance} {
      break
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {[[$inst getBBox] xMin] < $x - 1 ? 1 : -1}]
    set x [expr {$x / double($dbu) + $side * $balance_reach}]
    set y [expr {$y / double($dbu)}]
    insert_buffer -buffer_cell $balance_buffer_cell -load_pins [get_pins $name/clk] \
      -location [list $x $y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    puts [format "clock: %s was %.1f ps early at SS, buffer %d added" $name [expr {-$offset}] $count]
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_balance $out_dir/cts_balance_pins.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

puts "before repair:"
report_corners

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose -report_file_name $out_dir/cts_legal.rpt

estimate_parasitics -placement
puts "after repair:"
report_corners
report_clock_balance $out_dir/cts_balance.rpt
report_clock_skew -include_internal_latency -digits 1

save_stage cts
