# ----------------------------------------------------------------------
# route.tcl
# Detailed routing, antenna check and filler cells
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage grouted
read_constraints

# ----------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------

# Global routes again from the last stage's placement, so that they are
# the routes that timing was repaired on
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion_final.rpt

# Where a few markers are left at crowded pins, the signal nets that
# they name lose their wires and are routed again around the rest. A
# plain further call keeps those wires and meets the same knot.
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set drc_report $out_dir/route_drc.rpt
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  file delete $drc_report
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
  set text ""
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set text [read $file]
    close $file
  }
  set markers [regexp -all {violation type} $text]
  puts "detailed route, pass $pass: $markers markers"
  if {$markers == 0 || $pass == $route_passes} {
    break
  }

  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route: [llength $nets] nets routed again"
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this check finds
# nothing by construction; it stays to catch a changed LEF.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna: $antenna_nets nets"

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out_dir/final_legal.rpt

# The database is saved before extraction, which drops the router's
# patches; the repair stage reads the extracted wires from SPEF
save_stage routed
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
