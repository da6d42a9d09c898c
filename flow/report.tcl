# ----------------------------------------------------------------------
# report.tcl
# Timing, area and cell reports of a stage
# ----------------------------------------------------------------------

# Behind the tree both corners are timed, with the tree's own delays
set stage $::env(FLOW_STAGE)
if {$stage in {cts grouted final}} {
  set corners {slow fast}
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] common.tcl]

load_stage $stage
read_constraints

# Wires as the stage has them
switch $stage {
  grouted {
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  final {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/final.spef
    read_spef $out_dir/final.spef
  }
  default {
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set timing $out_dir/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set counts [dict create cells 0 flops 0 slvt 0 lvt 0 rvt 0 buffers 0 spares 0 taps 0 fillers 0 macros 0]
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$name in $filler_cells} {
    dict incr counts fillers
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  switch -glob $name {
    *_SL    { dict incr counts slvt }
    *_L     { dict incr counts lvt }
    default { dict incr counts rvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary $out_dir/${stage}_summary.txt
set file [open $summary w]
puts $file [format "%-22s %s" level $level]
puts $file [format "%-22s %s" stage $stage]
if {[llength $corners] > 1} {
  puts $file [join [report_corners] \n]
} else {
  puts $file [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
  puts $file [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
  puts $file [format "%-22s %.1f" hold_wns_ps  [sta::worst_slack -min]]
}
foreach key {cells flops buffers spares taps fillers macros} {
  puts $file [format "%-22s %d" $key [dict get $counts $key]]
}
puts $file [format "%-22s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $file [format "%-22s %.1f" lvt_pct  [expr {100.0 * [dict get $counts lvt] / [dict get $counts cells]}]]
puts $file [format "%-22s %.1f" cell_area_um2  $cell_area]
puts $file [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $file [format "%-22s %.1f" tap_area_um2   $tap_area]
puts $file [format "%-22s %.1f" core_area_um2  $core_area]
puts $file [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file
puts [read [set file [open $summary]]][close $file]
