# ----------------------------------------------------------------------
# channel_contents.tcl
# Cells and long wires in the slice top's channels
# ----------------------------------------------------------------------

# Database and report
set out_dir $::env(FLOW_OUT)
set stage   final
if {[info exists ::env(CHANNEL_STAGE)]} {
  set stage $::env(CHANNEL_STAGE)
}
set report_file ""
if {[info exists ::env(CHANNEL_REPORT)]} {
  set report_file $::env(CHANNEL_REPORT)
}

set_thread_count 4

# ----------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------

set fill_target  0.55
set along_least  20.0
set along_listed 80.0
set cut_step     2.0
set wire_layers  {M2 M3 M4 M5 M6 M7}

# The search for west-pin logic stops at nets with more sinks than
# this, to keep out the reset and scan enable trees.
set fanout_limit 8

set west_port_pattern {^(clk|rst_n|ring_clk|ring_rst_n|ring_in_\w+|ring_out_\w+|scan_en|scan_in|scan_out)(\[[0-9]+\])?$}
set west_unit_pattern {^u_(ring\w*|core_reset_sync)\.}
set clock_ports       {clk ring_clk}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set database [file join $out_dir $stage.odb]
if {![file exists $database]} {
  error "no database $database"
}
set start_time [clock milliseconds]
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

set lines {}
proc say {{text ""}} {
  lappend ::lines $text
}

# ----------------------------------------------------------------------
# Partitions and regions
# ----------------------------------------------------------------------

set tiles  {}
set update ""
set blocks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ids_tile* $master]} {
    lappend tiles $inst
  } elseif {[string match ids_update* $master]} {
    set update $inst
  }
  if {[[$inst getMaster] isBlock]} {
    dict set blocks $inst 1
  }
}
if {[llength $tiles] != 4 || $update eq ""} {
  error "$database is no slice top: [llength $tiles] tile partitions, update partition [expr {$update eq {} ? {missing} : {found}}]"
}

set update_box   [$update getBBox]
set update_west  [$update_box xMin]
set update_east  [$update_box xMax]
set update_south [$update_box yMin]
set update_north [$update_box yMax]

# Channel edges from the tiles
set west_inner 0
set east_inner [expr {1 << 40}]
set south_high 0
set north_low  [expr {1 << 40}]
set tile_top   0
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box xMax] <= $update_west} {
    set west_inner [expr {max($west_inner, [$box xMax])}]
  } else {
    set east_inner [expr {min($east_inner, [$box xMin])}]
  }
  if {[$box yMin] > $update_south + $dbu} {
    set north_low [expr {min($north_low, [$box yMin])}]
  } else {
    set south_high [expr {max($south_high, [$box yMax])}]
  }
  set tile_top [expr {max($tile_top, [$box yMax])}]
}
set band_bottom [expr {min($tile_top, $update_north)}]

set core        [$block getCoreArea]
set core_west   [$core xMin]
set core_south  [$core yMin]
set core_east   [$core xMax]
set core_north  [$core yMax]

# The band pieces are the spare groups' corridors. Each starts at the
# update partition's top, so the channels' upper ends count as band.
set regions [list \
  [list "west channel"       $west_inner  $core_south  $update_west $band_bottom] \
  [list "east channel"       $update_east $core_south  $east_inner  $band_bottom] \
  [list "west cross"         $core_west   $south_high  $west_inner  $north_low] \
  [list "east cross"         $east_inner  $south_high  $core_east   $north_low] \
  [list "band over update"   $update_west $band_bottom $update_east $core_north] \
  [list "band over west"     $core_west   $band_bottom $update_west $core_north] \
  [list "band over east"     $update_east $band_bottom $core_east   $core_north]]
set upright {"west channel" "east channel"}

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return margins
}

proc region_box {name} {
  foreach region $::regions {
    if {[lindex $region 0] eq $name} {
      return [lrange $region 1 4]
    }
  }
}

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

set row_area   [dict create]
set row_widths [dict create]
set row_levels [dict create]
set core_rows  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_rows [expr {$core_rows + [um [$box dx]] * [um [$box dy]]}]
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $name [expr {[lookup $row_area $name 0.0] + [um $dx] * [um $dy]}]
      dict lappend row_widths $name $dx
      dict set row_levels $name [$box yMin] $dy
    }
  }
}
set region_rows 0.0
foreach area [dict values $row_area] {
  set region_rows [expr {$region_rows + $area}]
}
dict set row_area margins [expr {max($core_rows - $region_rows, 0.0)}]

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------

proc is_repeater {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}]
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Before the tree is built the clock nets carry no mark, so the nets
# reached from the clock ports through buffers count as clock too.
set clock_nets [dict create]
set pending    {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending] > 0} {
  set net     [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $blocks $inst] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Partition edge nets
# ----------------------------------------------------------------------

set edge_nets [dict create]
foreach inst [dict keys $blocks] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set edge_nets $net 1
    }
  }
}

# ----------------------------------------------------------------------
# Buffered connections
# ----------------------------------------------------------------------

# Nets joined through buffers and inverters form one connection,
# because repair cuts every long wire into pieces of a few tens of um.
set leader [dict create]
proc leader_of {net} {
  while {[dict exists $::leader $net]} {
    set net [dict get $::leader $net]
  }
  return $net
}

foreach inst [$block getInsts] {
  if {[dict exists $blocks $inst] || ![is_repeater $inst]} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend ends [leader_of [$iterm getNet]]
    }
  }
  if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
    dict set leader [lindex $ends 1] [lindex $ends 0]
  }
}

set members [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict lappend members [leader_of $net] $net
  }
}

# ----------------------------------------------------------------------
# West-pin logic
# ----------------------------------------------------------------------

# West ports to the second stage
set west_cells [dict create]
set pending    {}
foreach bterm [$block getBTerms] {
  if {[regexp $west_port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT" ? "in" : "out"}] 1]
  }
}
set visited [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net direction level
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net,$direction] || [dict exists $clock_nets $net]
      || [sink_count $net] > $fanout_limit} {
    continue
  }
  dict set visited $net,$direction 1

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set wanted [expr {$direction eq "out" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted || [dict exists $blocks $inst]} {
      continue
    }
    dict set west_cells $inst 1
    set repeater [is_repeater $inst]
    if {!$repeater && $level >= 2} {
      continue
    }
    set next_level [expr {$repeater ? $level : $level + 1}]
    foreach other [$inst getITerms] {
      set follow [expr {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$follow && [$other getNet] ne "NULL"} {
        lappend pending [list [$other getNet] $direction $next_level]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Cells by kind and region
# ----------------------------------------------------------------------

set kinds {
  taps     "well taps"
  spares   "spare cells"
  clock    "clock tree"
  hold     "hold buffers"
  edge     "partition edge"
  west     "ring and west pins"
  rest     "other logic"
}

# First matching kind, in order
proc kind_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    return taps
  }
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spares
  }
  if {[regexp {^(clkbuf|clkload)} $name]} {
    return clock
  }
  set on_edge 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [dict exists $::clock_nets $net]} {
      return clock
    }
    if {[dict exists $::edge_nets $net]} {
      set on_edge 1
    }
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {$on_edge} {
    return edge
  }
  if {[regexp $::west_unit_pattern $name] || [dict exists $::west_cells $inst]} {
    return west
  }
  return rest
}

set cell_count  [dict create]
set cell_area   [dict create]
set edge_west   0
set spare_spans [dict create]
set tap_width   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box    [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    set kind fill
  } else {
    set kind [kind_of $inst]
    if {$kind eq "taps"} {
      set tap_width [expr {max($tap_width, [$master getWidth])}]
    }
    if {$kind eq "spares" && [regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
      set key "$region,$group,[$box yMin]"
      lassign [lookup $spare_spans $key [list [$box xMin] [$box xMax]]] low high
      dict set spare_spans $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    }
    if {$kind eq "edge" && ([regexp $west_unit_pattern [$inst getName]] || [dict exists $west_cells $inst])} {
      incr edge_west
    }
  }
  dict incr cell_count "$region,$kind"
  dict set cell_area "$region,$kind" [expr {[lookup $cell_area "$region,$kind" 0.0] + $area}]
}

# ----------------------------------------------------------------------
# Cell report
# ----------------------------------------------------------------------

say "Channel contents of $database"
say

set region_names [concat [lmap region $regions {lindex $region 0}] margins]
set region_fill  [dict create]
foreach name $region_names {
  set used 0
  foreach key [dict keys $cell_count "$name,*"] {
    incr used [dict get $cell_count $key]
  }
  if {$name eq "margins" && $used == 0} {
    continue
  }

  # Kinds of one region
  set rows [dict get $row_area $name]
  if {$name eq "margins"} {
    say [format "%-20s core outside the regions, rows %.1f um2" $name $rows]
  } else {
    lassign [region_box $name] x1 y1 x2 y2
    say [format "%-20s x %.3f to %.3f, y %.3f to %.3f um (%.3f x %.3f), rows %.1f um2" $name \
      [um $x1] [um $x2] [um $y1] [um $y2] [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $rows]
  }
  say [format "  %-22s %7s %10s %8s" kind cells um2 "% rows"]

  set total_count 0
  set total_area  0.0
  foreach {kind label} $kinds {
    set count [lookup $cell_count "$name,$kind" 0]
    set area  [lookup $cell_area "$name,$kind" 0.0]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    say [format "  %-22s %7d %10.1f %8s" $label $count $area \
      [expr {$rows > 0 ? [format %.1f [expr {100.0 * $area / $rows}]] : "-"}]]
  }
  set fill [expr {$rows > 0 ? $total_area / $rows : 0.0}]
  dict set region_fill $name $fill
  say [format "  %-22s %7d %10.1f %8s" "cells, fill" $total_count $total_area \
    [expr {$rows > 0 ? [format %.1f [expr {100.0 * $fill}]] : "no rows"}]]
  say [format "  %-22s %7d %10.1f %8s" "fillers and decaps" \
    [lookup $cell_count "$name,fill" 0] [lookup $cell_area "$name,fill" 0.0] \
    [expr {$rows > 0 ? [format %.1f [expr {100.0 * [lookup $cell_area "$name,fill" 0.0] / $rows}]] : "-"}]]
  say
}
say "Partition edge cells that are also ring or west-pin logic: $edge_west"
say

# ----------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------

set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set wires_read 0
if {$routed_nets == 0} {
  say "Wires: not reported. None of the $signal_nets connected signal nets of $stage.odb has a routed"
  say "wire (the database is from before detailed routing), so only the cells above are measured."
  say
} elseif {$routed_nets < $signal_nets} {
  error "$stage.odb is partly routed: [expr {$signal_nets - $routed_nets}] of $signal_nets connected signal nets have no wire"
} else {
  set wires_read 1
}

if {$wires_read} {

  # Vertical pieces in the channels
  set pieces [dict create]
  set shape  [odb::dbShape]
  set shape_iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $wire_layers} {
        continue
      }
      set x1 [$shape xMin]
      set x2 [$shape xMax]
      set y1 [$shape yMin]
      set y2 [$shape yMax]
      set width [expr {$x2 - $x1}]
      if {$y2 - $y1 <= $width} {
        continue
      }
      set x [expr {($x1 + $x2) / 2}]
      foreach name $upright {
        lassign [region_box $name] cx1 cy1 cx2 cy2
        if {$x < $cx1 || $x > $cx2} {
          continue
        }
        set low  [expr {max($y1 + $width / 2, $cy1)}]
        set high [expr {min($y2 - $width / 2, $cy2)}]
        if {$high > $low} {
          dict lappend pieces $name [list $net $layer $x $low $high]
        }
      }
    }
  }

  # Supply straps that cross the channels
  set straps [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $wire_layers || [$box dy] <= [$box dx]} {
          continue
        }
        foreach name $upright {
          lassign [region_box $name] cx1 cy1 cx2 cy2
          if {[$box xMax] > $cx1 && [$box xMin] < $cx2 && [$box yMax] > $cy1 && [$box yMin] < $cy2} {
            dict lappend straps $name [list $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
}

# Merge spans closer than a gap
proc merge_spans {spans gap} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1] + $gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# ----------------------------------------------------------------------
# Wire report
# ----------------------------------------------------------------------

set wire_needs [dict create]
foreach name [expr {$wires_read ? $upright : {}}] {
  lassign [region_box $name] cx1 cy1 cx2 cy2
  set channel_width [expr {$cx2 - $cx1}]

  # Runs by net, layer and x
  if {![dict exists $pieces $name]} {
    error "no vertical signal wire found in the $name of a routed database"
  }
  set by_track [dict create]
  foreach piece [dict get $pieces $name] {
    lassign $piece net layer x low high
    dict lappend by_track [list $net $layer $x] [list $low $high]
  }
  set runs [dict create]
  dict for {key spans} $by_track {
    lassign $key net layer x
    foreach span [merge_spans $spans [expr {$dbu / 10}]] {
      dict lappend runs $net [list $layer $x {*}$span]
    }
  }

  # Along-wires
  set along [dict create]
  dict for {net net_runs} $runs {
    foreach run $net_runs {
      if {[um [expr {[lindex $run 3] - [lindex $run 2]}]] > $along_least} {
        dict set along $net 1
      }
    }
  }

  # Occupancy at every cut
  set cut_count [expr {int(floor(($cy2 - $cy1) / ($cut_step * $dbu))) + 1}]
  array unset along_at
  array unset all_at
  array unset length_of
  array unset nets_on
  dict for {net net_runs} $runs {
    set is_along [dict exists $along $net]
    foreach run $net_runs {
      lassign $run layer x low high
      set first [expr {int(ceil(($low - $cy1) / ($cut_step * $dbu)))}]
      set last  [expr {min(int(floor(($high - $cy1) / ($cut_step * $dbu))), $cut_count - 1)}]
      for {set cut $first} {$cut <= $last} {incr cut} {
        incr all_at($layer,$cut)
        if {$is_along} {
          incr along_at($layer,$cut)
        }
      }
      if {$is_along} {
        set length_of($layer) [expr {[info exists length_of($layer)] ? $length_of($layer) + [um [expr {$high - $low}]] : [um [expr {$high - $low}]]}]
        set nets_on($layer,$net) 1
      }
    }
  }

  # Busiest cut over all layers
  set busiest 0
  set busiest_count -1
  for {set cut 0} {$cut < $cut_count} {incr cut} {
    set count 0
    foreach layer $wire_layers {
      if {[info exists along_at($layer,$cut)]} {
        incr count $along_at($layer,$cut)
      }
    }
    if {$count > $busiest_count} {
      set busiest $cut
      set busiest_count $count
    }
  }
  set busiest_y [expr {$cy1 + $busiest * $cut_step * $dbu}]

  set along_length 0.0
  foreach layer $wire_layers {
    if {[info exists length_of($layer)]} {
      set along_length [expr {$along_length + $length_of($layer)}]
    }
  }
  # Layer table
  say [format "%s wires: %d signal nets with a vertical run over %.0f um, %.1f um of vertical wire in the channel" \
    [string totitle $name 0 0] [dict size $along] $along_least $along_length]
  say [format "  channel %.3f um wide, cuts every %.0f um from y %.3f, busiest at y %.3f" \
    [um $channel_width] $cut_step [um $cy1] [um $busiest_y]]
  say [format "  %-5s %-10s %6s %7s %7s %6s %10s %7s %7s %7s %7s" \
    layer direction pitch tracks supply nets um along peak "% free" signal]

  # A track is lost to a strap when a wire on it would come within one
  # spacing (pitch less width) of the strap.
  set need_width 0.0
  set need_layer ""
  set need_count 0
  foreach layer $wire_layers {
    set tech_layer [$tech findLayer $layer]
    set pitch      [$tech_layer getPitch]
    set half_width [expr {[$tech_layer getWidth] / 2.0}]
    set tracks     [expr {$channel_width / $pitch}]
    set blocked    [dict create]
    foreach strap [lookup $straps $name {}] {
      lassign $strap strap_layer sx1 sx2 sy1 sy2
      if {$strap_layer ne $layer || $busiest_y < $sy1 || $busiest_y > $sy2} {
        continue
      }
      for {set track 0} {$track < $tracks} {incr track} {
        set x [expr {$cx1 + ($track + 0.5) * $pitch}]
        if {$x > $sx1 - ($pitch - $half_width) && $x < $sx2 + ($pitch - $half_width)} {
          dict set blocked $track 1
        }
      }
    }
    set supply [dict size $blocked]
    set used   [expr {[info exists along_at($layer,$busiest)] ? $along_at($layer,$busiest) : 0}]
    set signal [expr {[info exists all_at($layer,$busiest)] ? $all_at($layer,$busiest) : 0}]
    set peak   0
    for {set cut 0} {$cut < $cut_count} {incr cut} {
      if {[info exists along_at($layer,$cut)]} {
        set peak [expr {max($peak, $along_at($layer,$cut))}]
      }
    }
    set free  [expr {$tracks - $supply}]
    set count [llength [array names nets_on $layer,*]]
    say [format "  %-5s %-10s %6.3f %7d %7d %6d %10.1f %7d %7d %7.1f %7d" \
      $layer [string tolower [$tech_layer getDirection]] [um $pitch] $tracks $supply $count \
      [expr {[info exists length_of($layer)] ? $length_of($layer) : 0.0}] $used $peak \
      [expr {$free > 0 ? 100.0 * ($free - $used) / $free : 0.0}] $signal]

    # Width for this layer's along-wires at their worst cut. The straps
    # keep their pitch in a narrower channel, so their share is kept.
    if {$peak > 0 && $free > 0} {
      set width [expr {[um $pitch] * $peak * $tracks / double($free)}]
      if {$width > $need_width} {
        set need_width $width
        set need_layer $layer
        set need_count $peak
      }
    }
  }
  dict set wire_needs $name [list $need_width $need_layer $need_count]
  say "  (tracks: the layer's pitch across the channel; supply: tracks lost to straps; along and signal:"
  say "   along-wires and all signal wires at the busiest cut; peak: along-wires at the layer's own worst"
  say "   cut; % free: tracks left at the busiest cut after straps and along-wires)"
  say

  # Long connections by partition pins
  set connection_spans [dict create]
  dict for {net net_runs} $runs {
    foreach run $net_runs {
      dict lappend connection_spans [leader_of $net] [lrange $run 2 3]
    }
  }
  set long [dict create]
  dict for {connection spans} $connection_spans {
    set spans   [merge_spans $spans [expr {round($cut_step * $dbu)}]]
    set covered 0
    foreach span $spans {
      incr covered [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    if {[um $covered] > $along_listed} {
      dict set long $connection [list $covered [lindex $spans 0 0] [lindex $spans end 1]]
    }
  }

  set groups [dict create]
  foreach connection [dict keys $long] {
    set pins [dict create]
    foreach net [dict get $members $connection] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $blocks $inst]} {
          dict set pins [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}] [$inst getName] 1
        }
      }
    }
    set key {}
    foreach pin [lsort [dict keys $pins]] {
      lappend key "$pin: [lsort [dict keys [dict get $pins $pin]]]"
    }
    if {[llength $key] == 0} {
      set units {}
      foreach net [dict get $members $connection] {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![is_repeater $inst] && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
            lappend units $unit
          }
        }
        foreach bterm [$net getBTerms] {
          lappend units "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
        }
      }
      set key [list [string trimright "top logic only [join [lsort -unique $units] {, }]"]]
    }
    dict lappend groups [join $key "; "] $connection
  }

  set connections [dict create]
  foreach net [dict keys $along] {
    dict set connections [leader_of $net] 1
  }
  say [format "  %d buffered connections run more than %.0f um along the %s (%d along-wire nets form %d connections):" \
    [dict size $long] $along_listed $name [dict size $along] [dict size $connections]]
  say [format "    %5s %9s %9s %9s  %s" count "along um" "from y" "to y" "partition pins"]
  foreach key [lsort [dict keys $groups]] {
    set group   [dict get $groups $key]
    set lengths [lmap connection $group {um [lindex [dict get $long $connection] 0]}]
    set lows    [lmap connection $group {um [lindex [dict get $long $connection] 1]}]
    set highs   [lmap connection $group {um [lindex [dict get $long $connection] 2]}]
    say [format "    %5d %9.1f %9.1f %9.1f  %s" [llength $group] \
      [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] \
      [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $key]
  }
  say
}

# ----------------------------------------------------------------------
# Derived channel widths
# ----------------------------------------------------------------------

say [format "Derived widths at %.0f %% fill" [expr {100 * $fill_target}]]
say [format "  %-14s %8s %8s %7s %9s %9s %9s %9s  %s" \
  channel "now um" "rows um" "fill %" "cells um" "spares um" "wires um" "need um" "wire bound"]
foreach name $upright {
  lassign [region_box $name] cx1 cy1 cx2 cy2

  # Usual row width and stack height
  set widths [dict create]
  foreach width [dict get $row_widths $name] {
    dict incr widths $width
  }
  set rows_width [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]]
  set stack      [um [tcl::mathop::+ {*}[dict values [dict get $row_levels $name]]]]
  set keep_out   [expr {[um [expr {$cx2 - $cx1}]] - $rows_width}]

  # Every row piece under 20 um keeps its two taps, so the taps' area
  # stays as it is in a narrower channel.
  set area        [expr {[dict get $region_fill $name] * [dict get $row_area $name]}]
  set cells_width [expr {$keep_out + $area / ($fill_target * $stack)}]

  # Widest spare group in a row
  set group_width 0
  dict for {key span} $spare_spans {
    if {[string match "$name,*" $key]} {
      set group_width [expr {max($group_width, [lindex $span 1] - [lindex $span 0])}]
    }
  }
  set spares_width [expr {$keep_out + [um [expr {$group_width + 2 * $tap_width}]]}]
  if {[dict exists $wire_needs $name]} {
    lassign [dict get $wire_needs $name] wires_width wire_layer wire_count
    set wires_text [format %9.2f $wires_width]
    set need_text  [format %9.2f [expr {max($cells_width, $spares_width, $wires_width)}]]
    set bound_text [format "%s, %d along-wires at its worst cut" $wire_layer $wire_count]
  } else {
    set wires_text [format %9s -]
    set need_text  [format %9s -]
    set bound_text "wires not routed"
  }
  say [format "  %-14s %8.3f %8.3f %7.1f %9.2f %9.2f %s %s  %s" $name [um [expr {$cx2 - $cx1}]] \
    $rows_width [expr {100 * [dict get $region_fill $name]}] $cells_width $spares_width $wires_text $need_text $bound_text]
}
say "  (cells: rows at the target fill plus the keep-outs beside the partitions; spares: the widest spare"
say "   group's stretch of one row with two taps; wires: the along-wires' peak tracks on their present"
say "   layers, with the straps' share of each layer kept)"
say
say [format "Run time %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set text [join $lines \n]
puts $text
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file $text
  close $file
}
