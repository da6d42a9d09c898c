# ----------------------------------------------------------------------
# report.tcl
# Slice timing, cells and band and channel use
# ----------------------------------------------------------------------

set stage placed
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}

# From the clock tree on, hold is judged at FF as well
if {$stage in {cts grouted final}} {
  set corners {slow fast}
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] common.tcl]

load_stage $stage
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Wires as far as the stage has them: the global routes are made again,
# since the database keeps no guides
switch $stage {
  grouted {
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  final {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/final.spef
    foreach corner $corners {
      read_spef -corner $corner $out_dir/final.spef
    }
  }
  default {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set timing $out_dir/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set slack_figures [report_corners]
if {[info exists ::clock_tree_built]} {
  report_clock_balance $out_dir/${stage}_balance.rpt
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Band: above the lower of the north tiles and the update partition.
# Upright channels: beside the update partition. Cross channels: between
# the tiles of one side.
set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ids_tile   { lappend tiles $inst }
    ids_update { set update $inst }
  }
}
set update_box [$update getBBox]
set tile_top 0
set west_inner 0
set east_inner [[$block getDieArea] xMax]
foreach tile $tiles {
  set box [$tile getBBox]
  set tile_top [expr {max($tile_top, [$box yMax])}]
  if {[$box xMax] <= [$update_box xMin]} {
    set west_inner [expr {max($west_inner, [$box xMax])}]
  } else {
    set east_inner [expr {min($east_inner, [$box xMin])}]
  }
}
set band_bottom [expr {min($tile_top, [$update_box yMax])}]

proc region_of {x y} {
  if {$y >= $::band_bottom} { return band }
  if {$x >= $::west_inner && $x <= [$::update_box xMin]} { return west_channel }
  if {$x >= [$::update_box xMax] && $x <= $::east_inner} { return east_channel }
  if {$x < $::west_inner} { return west_cross }
  return east_cross
}
set regions {band west_channel east_channel west_cross east_cross}

set row_area [dict create]
foreach region $regions {
  dict set row_area $region 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set row_area $region [expr {[dict get $row_area $region] + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set counts [dict create cells 0 flops 0 buffers 0 spares 0 taps 0 fillers 0 blocks 0 slvt 0 lvt 0 rvt 0]
set cell_area  [dict create]
foreach region $regions {
  dict set cell_area $region 0.0
}
set total_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts blocks
    continue
  }
  if {$name in $filler_cells} {
    dict incr counts fillers
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set box  [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set total_area [expr {$total_area + $area}]
  if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  switch -glob $name {
    *_SL    { dict incr counts slvt }
    *_L     { dict incr counts lvt }
    default { dict incr counts rvt }
  }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary $out_dir/${stage}_summary.txt
set file [open $summary w]
puts $file [format "%-24s %s" level $level]
puts $file [format "%-24s %s" stage $stage]
puts $file [join $slack_figures \n]
foreach key {cells flops buffers spares taps fillers blocks} {
  puts $file [format "%-24s %d" $key [dict get $counts $key]]
}
foreach key {slvt lvt} {
  puts $file [format "%-24s %.1f" ${key}_pct [expr {100.0 * [dict get $counts $key] / [dict get $counts cells]}]]
}
puts $file [format "%-24s %.1f" cell_area_um2 $total_area]
puts $file [format "%-24s %.1f" tap_area_um2 $tap_area]
foreach region $regions {
  set rows  [dict get $row_area $region]
  set cells [dict get $cell_area $region]
  puts $file [format "%-24s %.1f of %.1f um2, %.1f%%" ${region}_use $cells $rows [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
close $file
puts [read [set file [open $summary]]][close $file]
