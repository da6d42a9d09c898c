# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage global

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  error "no scan ports or no scan flops"
}

# Each chain takes a horizontal slab of equal flop count, walked in an
# even number of bands that turn at the die edges, so that it starts and
# ends on the side of the scan pins.
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pins_east [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2}]
set flops [lsort -real -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set low  [lindex $slab 0 2]
  set high [lindex $slab end 2]
  set bands [expr {max(2, 2 * int(round(($high - $low) / (2 * $scan_band))))}]
  set step  [expr {($high - $low) / $bands + 1e-6}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach flop $slab {
      if {int(([lindex $flop 2] - $low) / $step) == $band} {
        lappend members $flop
      }
    }
    set members [lsort -real -index 1 $members]
    if {($band % 2 == 0) == $pins_east} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  lappend chains $order
}

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low; its tie cell goes once the port is driven
proc drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  set others 0
  foreach iterm [$old getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr others
    }
  }
  if {$others == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
    return
  }

  # A tie net that also feeds logic keeps the port's name, which the
  # netlist would join to the chain's last flop: give it a name of its own
  if {[$old getName] eq $port} {
    $old rename "[string map {[ _ ] {}} $port]_tie"
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  foreach flop [lindex $chains $chain] {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  drive_port "scan_out\[$chain\]" $net
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}

# ----------------------------------------------------------------------
# Gate checks
# ----------------------------------------------------------------------

# Every endpoint timed and every register clocked
read_constraints
set report $out_dir/stitched_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
if {[string trim [read [set file [open $report]]][close $file]] ne ""} {
  error "timing set-up gaps, see $report"
}

# Macros fixed inside the core and apart
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] not fixed inside the core"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies in one piece; cells join the rails once legal
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $out_dir/stitched_grid_$net.rpt
}


save_stage stitched
