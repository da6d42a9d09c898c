# ----------------------------------------------------------------------
# spares.tcl
# Spare gate and flop groups for metal-only changes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage stitched

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

set group_gates {
  nand  NAND2x1_ASAP7_75t_R
  nor   NOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  xor   XOR2x1_ASAP7_75t_R
  aoi   AOI22x1_ASAP7_75t_R
  oai   OAI22x1_ASAP7_75t_R
  ao    AO22x1_ASAP7_75t_R
}
set group_flop SDFHx1_ASAP7_75t_R
set group_tie  TIELOx1_ASAP7_75t_R

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

set group_width 0
set group_area  0.0
foreach master [concat [dict values $group_gates] $group_flop $group_tie] {
  incr group_width [[$db findMaster $master] getWidth]
  set group_area [expr {$group_area + [master_area $master]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  }
}

# ----------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------

# Sites sampled along every row, for the reach of the groups
set spare_step 1.08
set sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {round($spare_step * $dbu)}]} {
    lappend sites [list [expr {$x / double($dbu)}] $y]
  }
}

proc farthest_site {nodes} {
  set worst -1.0
  set where {}
  foreach site $::sites {
    lassign $site x y
    set best 1e18
    foreach node $nodes {
      set best [expr {min($best, hypot($x - [lindex $node 0], $y - [lindex $node 1]))}]
    }
    if {$best > $worst} {
      set worst $best
      set where $site
    }
  }
  return [list $worst $where]
}

proc in_macro {x y} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x * $::dbu > [$box xMin] - $::halo_x * $::dbu && $x * $::dbu < [$box xMax] + $::halo_x * $::dbu
          && $y * $::dbu > [$box yMin] - $::halo_y * $::dbu && $y * $::dbu < [$box yMax] + $::halo_y * $::dbu} {
        return 1
      }
    }
  }
  return 0
}

# A square grid of pitch p leaves no point farther than p / sqrt(2)
# from a node. Nodes over macros are dropped, groups are added where
# the rows near macros are still out of reach, and the grid is refined
# until the groups reach their share of the cell area.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch  [expr {0.95 * $spare_reach * sqrt(2)}]
set columns [expr {int(ceil($core_width / $pitch))}]
set rows    [expr {int(ceil($core_height / $pitch))}]
while {1} {
  set nodes {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_y + ($row + 0.5) * $core_height / $rows}]
      if {![in_macro $x $y]} {
        lappend nodes [list $x $y]
      }
    }
  }
  while {1} {
    lassign [farthest_site $nodes] distance site
    if {$distance <= 0.9 * $spare_reach} {
      break
    }
    lappend nodes $site
  }
  if {[llength $nodes] * $group_area >= $spare_share * $cell_area} {
    break
  }
  if {$core_width / $columns > $core_height / $rows} {
    incr columns
  } else {
    incr rows
  }
}
puts [format "spare groups: %d, %.1f um2 against %.1f um2 of cells, farthest site %.1f um" \
  [llength $nodes] [expr {[llength $nodes] * $group_area}] $cell_area $distance]

# ----------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------

# Each group takes a stretch of one row clear of macros, keep-outs, taps
# and other groups; legalization then moves it by a few sites at most.
set row_list {}
foreach row [$block getRows] {
  lappend row_list $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {x y width} {
  set best {}
  set best_cost 1e18
  foreach row $::row_list {
    set box [$row getBBox]
    set cost_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [$box xMin]
    set blocks [lsort -integer -index 0 [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]]
    lappend blocks [list [$box xMax] [$box xMax]]
    foreach block $blocks {
      lassign $block x1 x2
      set end [expr {min($x1, [$box xMax])}]
      if {$end - $start >= $width} {
        set left [expr {max($start, min($end - $width, round($x - $width / 2.0)))}]
        set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($site_width))) * $site_width}]
        if {$left + $width <= $end} {
          set cost [expr {$cost_y + abs($left + $width / 2.0 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $left [$box yMin] [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $x2)}]
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_flops {}
set spare_cells {}

proc add_cell {master name x y orient} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

set index 0
foreach node [lsort -real -index 1 [lsort -real -index 0 $nodes]] {
  lassign $node x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  incr index
  set span [free_span $x $y $group_width]
  if {$span eq ""} {
    error "no room for spare group $index"
  }
  lassign $span left bottom orient
  dict lappend taken $bottom [list $left [expr {$left + $group_width}]]

  # Inputs held low by the group's own tie cell
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [add_cell $group_tie ${prefix}_tie $left $bottom $orient]
  [$tie findITerm L] connect $low
  set x [expr {$left + [[$tie getMaster] getWidth]}]
  foreach {role master} $group_gates {
    set gate [add_cell $master ${prefix}_$role $x $bottom $orient]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set_dont_touch [$gate getName]
    set x [expr {$x + [[$gate getMaster] getWidth]}]
  }
  set_dont_touch [$tie getName]

  # The flop sits on the ungated clock and joins a scan chain below
  set flop [add_cell $group_flop ${prefix}_flop $x $bottom $orient]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  set_dont_touch ${prefix}_low
  lappend spare_flops [list [$flop getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# Legal places, then fixed for the rest of the flow
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Spare flops into the scan chains
# ----------------------------------------------------------------------

# Each chain takes the groups that lie in its own slab and gains them
# at its end, in a walk that turns at the edges like the chain itself.
set chain_count 0
set chain_tops {}
while {[set port [$block findBTerm "scan_out\[$chain_count\]"]] ne "NULL"} {
  set top -1e9
  set net [[$block findBTerm "scan_in\[$chain_count\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set top [expr {max($top, [[$next getBBox] yMax] / double($dbu))}]
    set net [[$next findITerm QN] getNet]
  }
  lappend chain_tops $top
  incr chain_count
}

# Bands of one grid pitch, walked away from the scan pins and back
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0] getBBox]
set pins_east [expr {[$pin_box xMin] > ([$die xMin] + [$die xMax]) / 2}]
set band_height [expr {$core_height / $rows}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bands [dict create]
  foreach flop $spare_flops {
    lassign $flop name x y
    set owner 0
    while {$owner < $chain_count - 1 && $y > [lindex $chain_tops $owner]} {
      incr owner
    }
    if {$owner == $chain} {
      dict lappend bands [expr {int(($y - $core_y) / $band_height)}] [list $name $x]
    }
  }
  set members {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {($band % 2 == 0) == $pins_east} {
      set row [lreverse $row]
    }
    lappend members {*}$row
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    [$inst findITerm SI] connect $net
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm QN] connect $net
  }
  $port disconnect
  $port connect $net
  puts "chain $chain: [llength $members] spare flops"
}

save_stage spares
