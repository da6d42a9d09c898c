# ----------------------------------------------------------------------
# scan_swap.tcl
# Mux-D scan flops in place of plain flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Swap by drive and flavour
# ----------------------------------------------------------------------

# The scan flop has two pins more, so each flop is made anew under its
# own name with CLK, D and QN on the old nets; SI stays open until the
# chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
puts "scan flops: $swapped"
if {[llength $refused] > 0} {
  error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

save_stage scan
