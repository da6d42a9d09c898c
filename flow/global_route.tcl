# ----------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on its wires
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage cts
read_constraints
load_top_wires
free_scan_enable
pad_dense_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Memory pin edges
# ----------------------------------------------------------------------

# M5 is kept off a strip along each memory's pin edge. A via dropped from
# M5 onto a pin there lands its M4 beside the ends of the memory's supply
# bars and breaks their spacing, so pins are entered on M4 from outside.
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round($pin_edge_strip * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low  1e12
  set high -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set low  [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  set outline [$inst getBBox]
  set x1 [expr {max([$outline xMin], $low - $strip)}]
  set x2 [expr {min([$outline xMax], $high + $strip)}]
  odb::dbObstruction_create $block $m5 $x1 [$outline yMin] $x2 [$outline yMax]
}

# ----------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------

# Overflow stops the stage: detailed routing starts only from a clean map
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
puts "before repair:"
report_corners

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Slew and load are repaired with a margin, since the detailed routes of
# nets that skirt a memory run longer than their global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
clear_straps
global_route -end_incremental

estimate_parasitics -global_routing
puts "after repair:"
set figures [report_corners]
check_placement -verbose -report_file_name $out_dir/grouted_legal.rpt

# A miss of more than a few picoseconds here is not closed by the
# detailed router, so the flow stops for the paths to be read.
set setup_slack [lindex [lsearch -inline $figures setup_wns_slow_ps*] 1]
if {$setup_slack < -$setup_stop} {
  error "setup misses by $setup_slack ps at SS on global routes, more than $setup_stop ps"
}

save_stage grouted
