# ----------------------------------------------------------------------
# route.tcl
# Top detailed routing, antenna check and fillers
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage grouted
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------

# Guides live only in the session, so the global routes are made again
# on the placement that timing was repaired on
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion_final.rpt

# Markers left at crowded pins cost the nets that they name their
# wires, which are then routed again around the rest. A plain second
# call would keep those wires and meet the same knot.
lassign [split $signal_layers -] bottom_layer top_layer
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

# The kit's technology LEF states no antenna rules, so this finds
# nothing today; it stays to catch a changed LEF
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna: $antenna_nets nets"

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out_dir/final_legal.rpt

# Database and DEF come before any extraction, which would drop the
# router's patches
save_stage final
