# ----------------------------------------------------------------------
# spares.tcl
# Spare gate and flop groups in the band and channels
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# The same gates as in the partitions' groups, so that one change can be
# drawn the same way at every level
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

set gate_area 0.0
set gate_width 0
foreach master [concat $group_tie [dict values $group_gates]] {
  set gate_area [expr {$gate_area + [master_area $master]}]
  incr gate_width [[$db findMaster $master] getWidth]
}
set flop_area  [master_area $group_flop]
set flop_width [[$db findMaster $group_flop] getWidth]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  }
}
set spare_budget [expr {$spare_share * $cell_area}]

# ----------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------

set tiles  {}
set update ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ids_tile   { lappend tiles $inst }
    ids_update { set update $inst }
  }
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_um $update] update_west update_south update_east update_north
set west_inner 0.0
set east_inner 1e9
set north_low  1e9
set south_high 0.0
set tile_top   0.0
foreach tile $tiles {
  lassign [box_um $tile] x1 y1 x2 y2
  if {$x2 <= $update_west} {
    set west_inner [expr {max($west_inner, $x2)}]
  } else {
    set east_inner [expr {min($east_inner, $x1)}]
  }
  if {$y1 > $update_south + 1.0} {
    set north_low [expr {min($north_low, $y1)}]
  } else {
    set south_high [expr {max($south_high, $y2)}]
  }
  set tile_top [expr {max($tile_top, $y2)}]
}
set band_bottom [expr {min($tile_top, $update_north)}]
lassign [lmap value [[$block getCoreArea] ll] {um $value}] core_x1 core_y1
lassign [lmap value [[$block getCoreArea] ur] {um $value}] core_x2 core_y2

# Each corridor is a rectangle that holds rows: x1 y1 x2 y2, the axis
# that it runs along, and whether it is band or channel. The band is
# taller above the tiles than above the update partition.
set corridors [list \
  [list $core_x1 $band_bottom $update_west $core_y2 x band] \
  [list $update_west [expr {$update_north + $halo_y}] $update_east $core_y2 x band] \
  [list $update_east $band_bottom $core_x2 $core_y2 x band] \
  [list [expr {$west_inner + $halo_x}] $core_y1 [expr {$update_west - $halo_x}] $band_bottom y channel] \
  [list [expr {$update_east + $halo_x}] $core_y1 [expr {$east_inner - $halo_x}] $band_bottom y channel] \
  [list $core_x1 [expr {$south_high + $halo_y}] [expr {$west_inner + $halo_x}] [expr {$north_low - $halo_y}] x channel] \
  [list [expr {$east_inner - $halo_x}] [expr {$south_high + $halo_y}] $core_x2 [expr {$north_low - $halo_y}] x channel]]

# ----------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------

# Groups stand on each corridor's centre line at even steps. A group is
# a row of cells at least as long as one without a flop, which lies
# along a corridor that runs in x and across one that runs in y. Each
# step is the longest that keeps the corridor's far corners within the
# reach, less half a micron for legalization.
set group_half [expr {$gate_width / 2.0 / $dbu}]

proc plan_groups {reach} {
  set plan {}
  foreach corridor $::corridors {
    lassign $corridor x1 y1 x2 y2 axis kind
    if {$axis eq "x"} {
      set length [expr {$x2 - $x1}]
      set side   [expr {($y2 - $y1) / 2.0}]
      set step   [expr {2.0 * (sqrt($reach ** 2 - $side ** 2) + $::group_half)}]
    } else {
      set length [expr {$y2 - $y1}]
      set side   [expr {max(($x2 - $x1) / 2.0 - $::group_half, 0.0)}]
      set step   [expr {2.0 * sqrt($reach ** 2 - $side ** 2)}]
    }
    set count [expr {int(ceil($length / $step - 1e-6))}]
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {($index + 0.5) * $length / $count}]
      if {$axis eq "x"} {
        set x [expr {$x1 + $along}]
        set y [expr {($y1 + $y2) / 2.0}]
      } else {
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {$y1 + $along}]
      }
      # Band groups are full; along each channel full groups alternate
      # with groups that have no flop
      set content [expr {$kind eq "channel" && $index % 2 ? "gates" : "full"}]
      lappend plan [list $x $y $content $kind]
    }
  }
  return $plan
}

proc plan_area {plan} {
  set area 0.0
  foreach group $plan {
    set area [expr {$area + $::gate_area + ([lindex $group 2] eq "full" ? $::flop_area : 0.0)}]
  }
  return $area
}

# The reach shrinks until the groups fill their share of the cell area
set reach [expr {$spare_reach - 0.5}]
set plan  [plan_groups $reach]
while {[plan_area $plan] < $spare_budget && $reach > 4.0} {
  set reach [expr {$reach - 0.5}]
  set plan  [plan_groups $reach]
}
puts [format "spare groups: %d at a reach of %.1f um, %.1f um2 against %.1f um2 (%.1f%% of %.1f um2)" \
  [llength $plan] $reach [plan_area $plan] $spare_budget [expr {100.0 * $spare_share}] $cell_area]

# ----------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------

# Each group takes a stretch of one row clear of taps and other groups,
# nearest its site; legalization then moves it by a few sites at most.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_span {x y width} {
  set best {}
  set best_cost 1e18
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set cost_y [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    set step  [[$row getSite] getWidth]
    set start [$box xMin]
    set used  [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
    lappend used [list [$box xMax] [$box xMax]]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span used_start used_end
      set end [expr {min($used_start, [$box xMax])}]
      set left [expr {max($start, min($end - $width, round($x - $width / 2.0)))}]
      set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($step))) * $step}]
      if {$left + $width <= $end} {
        set cost [expr {$cost_y + abs($left + $width / 2.0 - $x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $left [$box yMin] [$row getOrient]]
        }
      }
      set start [expr {max($start, $used_end)}]
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set clock_net   [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}

proc add_cell {master name x y orient} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

# A group takes one free stretch of a row where one is long enough.
# Rows in a channel narrower than the group take it in pieces of
# neighbouring rows, split in halves until each piece fits. Where a
# build sets spare_shift_max, a stretch farther than that from the
# group's site is not taken either, so that a group split in a narrow
# channel stays there instead of moving to the next corridor.
proc place_cells {cells x y} {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  set span [free_span $x $y $width]
  if {$span ne "" && [info exists ::spare_shift_max]} {
    lassign $span left bottom
    set shift [expr {abs($bottom - $y) + abs($left + $width / 2.0 - $x)}]
    if {$shift > [dbu $::spare_shift_max] && [llength $cells] > 1} {
      set span ""
    }
  }
  if {$span eq ""} {
    if {[llength $cells] < 2} {
      error "no room for a spare group near [um $x] [um $y]"
    }
    set half [expr {[llength $cells] / 2}]
    return [concat [place_cells [lrange $cells 0 [expr {$half - 1}]] $x $y] \
      [place_cells [lrange $cells $half end] $x $y]]
  }
  lassign $span left bottom orient
  dict lappend ::taken $bottom [list $left [expr {$left + $width}]]
  set placed {}
  foreach cell $cells {
    lassign $cell name master
    set inst [add_cell $master $name $left $bottom $orient]
    lappend placed $inst
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  return $placed
}

set number 0
set counts [dict create]
foreach group $plan {
  lassign $group x y content kind
  dict incr counts "$kind $content"
  set prefix spare_$number
  set cells [list [list ${prefix}_tie $group_tie]]
  foreach {role master} $group_gates {
    lappend cells [list ${prefix}_$role $master]
  }
  if {$content eq "full"} {
    lappend cells [list ${prefix}_flop $group_flop]
  }
  place_cells $cells [dbu $x] [dbu $y]

  # Inputs held low by the group's own tie cell. The flop is left free
  # of dont_touch, since the tree builder must reach its clock pin;
  # stitching gives it SI.
  set low [odb::dbNet_create $block ${prefix}_low]
  [[$block findInst ${prefix}_tie] findITerm L] connect $low
  foreach {role master} $group_gates {
    foreach iterm [[$block findInst ${prefix}_$role] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  if {$content eq "full"} {
    set flop [$block findInst ${prefix}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
  }
  incr number
}
global_connect

foreach inst $spare_cells {
  if {![string match *_flop [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    set_dont_touch [$net getName]
  }
}

# Legal places, then fixed for the rest of the flow
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Reach check
# ----------------------------------------------------------------------

# Every row sampled every 0.5 um, measured to the nearest cell of the
# nearest group
set boxes [dict create]
foreach inst $spare_cells {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  set box [$inst getBBox]
  if {![dict exists $boxes $group]} {
    dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $boxes $group] x1 y1 x2 y2
    dict set boxes $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
set group_boxes [lmap box [dict values $boxes] {lmap value $box {um $value}}]

set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 0.5}]} {
    set nearest 1e9
    foreach group_box $group_boxes {
      lassign $group_box x1 y1 x2 y2
      set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}

set record [open $out_dir/spares.rpt w]
puts $record [format "%-22s %d" groups [llength $plan]]
foreach key [lsort [dict keys $counts]] {
  puts $record [format "%-22s %d" [join $key _] [dict get $counts $key]]
}
puts $record [format "%-22s %.1f" spare_area_um2 [plan_area $plan]]
puts $record [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $record [format "%-22s %.2f" spare_pct [expr {100.0 * [plan_area $plan] / $cell_area}]]
puts $record [format "%-22s %.2f at %s" farthest_site_um $farthest [lmap value $farthest_at {format %.1f $value}]]
close $record
puts [read [set file [open $out_dir/spares.rpt]]][close $file]
if {$farthest > $spare_reach} {
  error "a placeable site lies [format %.2f $farthest] um from the nearest spare group"
}

save_stage spares
