# ----------------------------------------------------------------------
# b1_route.tcl
# Route B1's branches alone, every other wire held in place
# ----------------------------------------------------------------------

# Reads the session DEF of scripts/def_branch.py hold, in which every
# wire is special wiring, A0's kept wires of the touched nets too. The
# router leaves special wiring alone, so only the branch nets and the
# nets that the change creates get wires, and only on the layers that
# B1 may change. A database read from the DEF is used, not the change's
# own, since the router must see the held wires as fixed shapes.

source [file join [file dirname [info script]] common.tcl]

read_def $out_dir/b1_held.def
source $platform/setRC.tcl
set block [ord::get_db_block]

# Branch layers of the change
set signal_layers $::env(B1_ROUTE_LAYERS)
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/b1_congestion.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# A branch net (NET__b1_N) and the held A0 wire of NET are one net once
# spliced, and the held clock wires are widened copies, so markers
# between a branch and its own net, or among held wires alone, belong
# to this session only. They are listed and left to the router's check
# of the final database (b1_final.tcl). Every other marker counts, and
# its routed nets are routed again in the next pass.
proc final_name {name} {
  regsub {__b1_[0-9]+$} $name "" name
  return $name
}

proc session_markers {report} {
  set counted {}
  set session {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    set routed {}
    set names {}
    set others 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source all name]} {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend routed $name
        }
        lappend names [final_name $name]
      } else {
        incr others
      }
    }
    set one_net [expr {$others == 0 && [llength [lsort -unique $names]] <= 1}]
    if {[llength $routed] > 0 && !$one_net} {
      lappend counted [list $type $sources]
    } else {
      lappend session [list $type $sources]
    }
  }
  return [list $counted $session]
}

set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set report $out_dir/b1_drc.rpt
  file delete $report
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report -verbose 1
  if {[file exists $report]} {
    lassign [session_markers $report] counted session
  } else {
    set counted {}
    set session {}
  }
  puts "b1 route, pass $pass: [llength $counted] markers, [llength $session] of the session alone"
  if {[llength $counted] == 0 || $pass == $passes} {
    break
  }
  set nets {}
  foreach marker $counted {
    foreach source [lindex $marker 1] {
      if {[regexp {^net:(.*)$} $source all name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "b1 route: [llength $nets] nets routed again"
}

set record [open $out_dir/b1_session_markers.txt w]
foreach marker $session {
  puts $record "session: [lindex $marker 0]: [lindex $marker 1]"
}
foreach marker $counted {
  puts $record "counted: [lindex $marker 0]: [lindex $marker 1]"
}
close $record
if {[llength $counted] > 0} {
  error "b1: [llength $counted] routing markers left"
}

write_def $out_dir/b1_routed.def
