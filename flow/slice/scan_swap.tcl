# ----------------------------------------------------------------------
# scan_swap.tcl
# Mux-D scan flops for the top's own flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Each plain flop is made anew as a scan flop of the same drive and
# threshold, under its own name, with CLK, D and QN on the old nets. SI
# stays open until the chains are stitched. The reset synchronizers'
# DFFASRHQN flops have no scan twin and stay out of the chains.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend kept [list [$inst getName] $master]
  }
}
global_connect

puts "scan flops: $swapped"
puts "flops left out: [llength $kept]"
foreach flop $kept {
  lassign $flop name master
  puts "  $name ($master)"
  if {![string match DFFASRHQN* $master]} {
    error "flop without a scan twin: $name ($master)"
  }
}

save_stage scan
