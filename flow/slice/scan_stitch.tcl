# ----------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains by clock, stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage spares

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chain of each clock domain of the top's own flops
set chain_of_clock {clk 10 ring_clk 11}

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

# The port behind a net, through buffers and inverters
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The flop behind a data input, through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_of_clock $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict set domain_of $inst $clock
}

# First stages of synchronizers: flops fed from a flop of the other
# domain. A chain must not end on one, since its output may be
# metastable in the capture cycle.
set first_stages [dict create]
foreach inst [dict keys $domain_of] {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain_of $source]
      && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "synchronizer first stages: [lsort [lmap inst [dict keys $first_stages] {$inst getName}]]"

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Two walks leave the scan pins together, each taking the nearest flop
# left in turn, and meet far out. The chain runs out along one and back
# along the other, so both of its ends lie near the west pins.
proc nearest {x y remaining} {
  set best ""
  set best_distance 1e18
  dict for {inst place} $remaining {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc chain_order {members x y} {
  set remaining [dict create]
  foreach member $members {
    lassign $member inst px py
    dict set remaining $inst [list $px $py]
  }
  set out  {}
  set back {}
  set ends [list [list $x $y] [list $x $y]]
  set turn 0
  while {[dict size $remaining] > 0} {
    lassign [lindex $ends $turn] ex ey
    set inst [nearest $ex $ey $remaining]
    lset ends $turn [dict get $remaining $inst]
    dict unset remaining $inst
    if {$turn == 0} {
      lappend out $inst
    } else {
      lappend back $inst
    }
    set turn [expr {1 - $turn}]
  }
  return [concat $out [lreverse $back]]
}

# ----------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low through a port buffer; the
# buffer and its tie cell go once the chain drives the port.
proc drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

set record [open $out_dir/scan_chains.rpt w]
dict for {clock chain} $chain_of_clock {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set pin_box [[$block findBTerm $in_port] getBBox]
  set order [chain_order [dict get $flops $clock] \
    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

  # Move a first stage off the end, behind the nearest flop that is not one
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [dict exists $first_stages [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set end [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $end
  }

  set bterm [$block findBTerm $in_port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $bterm connect $net
  }
  set length 0.0
  set previous [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set box [$inst getBBox]
    set place [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set length [expr {$length + abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
    set previous $place
  }
  drive_port $out_port $net

  set spares [llength [lsearch -all [lmap inst $order {$inst getName}] spare_*]]
  set line [format "chain %2d %-9s %5d flops, %3d spare, %.0f um, ends on %s" \
    $chain $clock [llength $order] $spares $length [[lindex $order end] getName]]
  puts $line
  puts $record $line
}
close $record

# ----------------------------------------------------------------------
# Gate checks
# ----------------------------------------------------------------------

# Every endpoint timed and every register clocked
read_constraints
set report $out_dir/stitched_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
if {[file size $report] > 0} {
  error "timing set-up gaps, see $report"
}

# Partitions fixed inside the core and apart
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "partition [$inst getName] is not fixed inside the core"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      error "partitions [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies in one piece
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $out_dir/stitched_grid_$net.rpt
}

save_stage stitched
