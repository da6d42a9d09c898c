# ----------------------------------------------------------------------
# detailed_route.tcl
# Detailed routing in passes, for every level
# ----------------------------------------------------------------------

# Where a few markers are left at crowded pins, the signal nets that
# they name lose their wires and are routed again around the rest. A
# plain further call keeps those wires and meets the same knot. Returns
# the markers left after the last pass.
proc route_in_passes {report passes} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    file delete $report
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $report -verbose 1
    set text ""
    if {[file exists $report]} {
      set file [open $report]
      set text [read $file]
      close $file
    }
    set markers [regexp -all {violation type} $text]
    puts "detailed route, pass $pass: $markers markers"
    if {$markers == 0 || $pass == $passes} {
      return $markers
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
}
