# ----------------------------------------------------------------------
# report.tcl
# Timing, area and cell reports of a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing at SS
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

set counts [dict create cells 0 flops 0 slvt 0 lvt 0 rvt 0 buffers 0 spares 0 taps 0 macros 0]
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
puts $file [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-22s %.1f" hold_wns_ps  [sta::worst_slack -min]]
foreach key {cells flops buffers spares taps macros} {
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
