# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on extracted wires of the routed design
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage routed
read_constraints
free_scan_enable

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $out_dir/routed.spef
}
puts "before repair:"
report_corners

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Each net's pins and their places, so that the nets that repair
# touches can be found afterwards
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set before [net_pins]

remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement

# Wires of the touched nets are taken off and routed again
set touched 0
dict for {name items} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] detailed_route.tcl]
route_in_passes $out_dir/eco_drc.rpt $route_passes

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out_dir/final_legal.rpt

save_stage final
