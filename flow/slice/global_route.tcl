# ----------------------------------------------------------------------
# global_route.tcl
# Top global routing and repair on its wires
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage cts
read_constraints
free_scan_enable
pad_dense_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------

# Overflow stops the stage, so detailed routing starts from a clean map
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair:"
report_corners

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "after repair:"
set figures [report_corners]
report_clock_balance $out_dir/grouted_balance.rpt
check_placement -verbose -report_file_name $out_dir/grouted_legal.rpt

# A miss of more than a few picoseconds here is not closed by the
# detailed router, so the flow stops for the paths to be read.
set setup_slack [lindex [lsearch -inline $figures setup_wns_slow_ps*] 1]
if {$setup_slack < -$setup_stop} {
  error "setup misses by $setup_slack ps at SS on global routes, more than $setup_stop ps"
}

save_stage grouted
