# ----------------------------------------------------------------------
# check_slice.tcl
# Slice top layout against its floorplan targets
# ----------------------------------------------------------------------

set design     $::env(CHECK_DESIGN)
set partitions $::env(CHECK_PARTITIONS)
set view_root  build
if {[info exists ::env(CHECK_VIEWS)]} {
  set view_root $::env(CHECK_VIEWS)
}
set view_suffix ""
if {[info exists ::env(CHECK_VIEW_SUFFIX)]} {
  set view_suffix $::env(CHECK_VIEW_SUFFIX)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set channel_max  12.0
set slvt_max     35.0
set spare_share  0.02
set spare_reach  15.0
set sample_step  0.54
set top_layer    M7
set bottom_layer M2

# Quadrant and orientation of each partition, tiles 1 and 3 mirrored
set places {
  u_tile0  {west north R0}
  u_tile1  {east north MY}
  u_tile2  {west south R0}
  u_tile3  {east south MY}
  u_update {centre {} R0}
}

# Channels between neighbors, as the gap along x or y
set channels {
  u_tile0 u_update x
  u_tile2 u_update x
  u_update u_tile1 x
  u_update u_tile3 x
  u_tile2 u_tile0 y
  u_tile3 u_tile1 y
}

# North pin groups west to east, span in um from the die's west edge
# (Lacerta-IDS Integration Notes, section 2)
set north_groups {
  {pair_phase pair_valid pair_ready}   8.0  10.0
  {pair_data}                         10.0 110.0
  {atom_valid atom_ready}            116.0 118.0
  {atom_data}                        118.0 172.0
  {dipole_valid dipole_ready}        178.0 180.0
  {dipole_data}                      180.0 230.0
}

# West pins north to south, each bus from its highest bit
# (Lacerta-IDS Integration Notes, section 3)
set west_ports {
  clk rst_n ring_clk ring_rst_n
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  scan_en scan_in scan_out
}

# Grid positions are whole nanometres, so one unit is the tolerance
set tolerance 1

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc judge {good message} {
  if {$good} {
    pass $message
  } else {
    fail $message
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set inputs [list $design {*}[dict values $partitions]]
foreach level [dict keys $partitions] {
  lappend inputs $view_root/$level$view_suffix/$level.lef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {[llength $failures] > 0} {
  puts "slice check: FAIL ([llength $failures])"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach level [dict keys $partitions] {
  read_lef $view_root/$level$view_suffix/$level.lef
}
read_def $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# A derivative's slot bounds the north edge and the aspect, height over
# width unless the run names width over height, when the run names them
set width  [um [$die dx]]
set height [um [$die dy]]
if {[info exists ::env(CHECK_NORTH_EDGE_MAX)]} {
  set limit $::env(CHECK_NORTH_EDGE_MAX)
  judge [expr {$width <= $limit}] [format "north edge %.3f um, at most %.1f um" $width $limit]
}
if {[info exists ::env(CHECK_ASPECT)]} {
  lassign $::env(CHECK_ASPECT) low high across
  switch -- $across {
    ""      { set aspect [expr {$height / $width}] }
    width   { set aspect [expr {$width / $height}] }
    default { error "aspect must be taken across height or width, not $across" }
  }
  judge [expr {$aspect >= $low && $aspect <= $high}] \
    [format "aspect %.3f (%.3f x %.3f um), from %.1f to %.1f" $aspect $width $height $low $high]
}

# ----------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------

set boxes [dict create]
foreach {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    fail "no partition $name"
    continue
  }
  dict set boxes $name [$inst getBBox]
}

# Partner of each tile in its column
set partners {u_tile0 u_tile2 u_tile2 u_tile0 u_tile1 u_tile3 u_tile3 u_tile1}

if {[dict size $boxes] == [dict size $places]} {
  set centre [dict get $boxes u_update]
  foreach {name place} $places {
    lassign $place side row orient
    set inst [$block findInst $name]
    set box  [dict get $boxes $name]
    set misses {}
    if {[$inst getOrient] ne $orient} {
      lappend misses "turned [$inst getOrient], planned $orient"
    }
    if {![$inst isPlaced]} {
      lappend misses "not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "outside the die"
    }
    if {($side eq "west" && [$box xMax] > [$centre xMin]) || ($side eq "east" && [$box xMin] < [$centre xMax])} {
      lappend misses "not $side of u_update"
    }
    if {$row ne ""} {
      set partner_name [dict get $partners $name]
      set partner [dict get $boxes $partner_name]
      if {($row eq "north" && [$box yMin] < [$partner yMax]) || ($row eq "south" && [$box yMax] > [$partner yMin])} {
        lappend misses "not $row of $partner_name"
      }
      if {[$box xMin] != [$partner xMin]} {
        lappend misses [format "column off %s by %.3f um" $partner_name [um [expr {[$box xMin] - [$partner xMin]}]]]
      }
    }
    set text [format "%-8s %-2s at (%.3f, %.3f), %s" $name [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [string trim "$side $row"]]
    if {[llength $misses] > 0} {
      append text ": [join $misses {, }]"
    }
    judge [expr {[llength $misses] == 0}] $text
  }

  # Top cells stay off the partitions
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict for {name box} $boxes {
      if {[overlaps [$inst getBBox] $box]} {
        lappend intruders "[$inst getName] on $name"
      }
    }
  }
  judge [expr {[llength $intruders] == 0}] \
    [string trim "[llength $intruders] top cells over a partition [lrange $intruders 0 2]"]
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

foreach {first second axis} $channels {
  if {![dict exists $boxes $first] || ![dict exists $boxes $second]} {
    fail "channel $first to $second not measured"
    continue
  }
  set low  [dict get $boxes $first]
  set high [dict get $boxes $second]
  if {$axis eq "x"} {
    set width [um [expr {[$high xMin] - [$low xMax]}]]
  } else {
    set width [um [expr {[$high yMin] - [$low yMax]}]]
  }
  judge [expr {$width >= 0.0 && $width <= $channel_max}] \
    [format "channel %-8s to %-8s %6.3f um, limit %.0f um" $first $second $width $channel_max]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bits of a port bus, lowest first, or the port itself
proc port_bits {name} {
  if {[$::block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

set placed_ports {}

# North edge: in order, each in its group's span
set misses {}
set previous -1
set count 0
foreach {ports from to} $north_groups {
  foreach name [concat {*}[lmap port $ports {port_bits $port}]] {
    lappend placed_ports $name
    incr count
    set box [pin_box $name]
    if {$box eq ""} {
      lappend misses "$name unplaced"
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs([$box yMax] - [$die yMax]) > $tolerance} {
      lappend misses "$name off the north edge"
    } elseif {$x < round($from * $dbu) - $tolerance || $x > round($to * $dbu) + $tolerance} {
      lappend misses [format "%s at %.3f outside %.0f to %.0f" $name [um $x] $from $to]
    } elseif {$x <= $previous} {
      lappend misses [format "%s at %.3f out of order" $name [um $x]]
    }
    set previous $x
  }
}
judge [expr {[llength $misses] == 0}] \
  [string trim "[expr {$count - [llength $misses]}] of $count north pins in order and span [lrange $misses 0 2]"]

# West edge: in order, north to south
set misses {}
set previous [expr {[$die yMax] + 1}]
set count 0
foreach port $west_ports {
  foreach name [lreverse [port_bits $port]] {
    lappend placed_ports $name
    incr count
    set box [pin_box $name]
    if {$box eq ""} {
      lappend misses "$name unplaced"
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs([$box xMin] - [$die xMin]) > $tolerance} {
      lappend misses "$name off the west edge"
    } elseif {$y >= $previous} {
      lappend misses [format "%s at %.3f out of order" $name [um $y]]
    }
    set previous $y
  }
}
judge [expr {[llength $misses] == 0}] \
  [string trim "[expr {$count - [llength $misses]}] of $count west pins in order on the west edge [lrange $misses 0 2]"]

# Every signal port is one of the two lists above
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    lappend strays [$bterm getName]
  }
}
judge [expr {[llength $strays] == 0}] \
  [string trim "[llength $strays] signal ports outside the planned edges [lrange $strays 0 4]"]

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Layers of the DEF's signal wiring: a statement with two points or a
# patch puts metal on its layer, one with a point and a via does not.
proc wire_layers {file} {
  set channel [open $file]
  set layers [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS\s} $line]
      continue
    }
    if {[string match {END NETS*} $line]} {
      break
    }
    if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
      continue
    }
    regsub {^(TAPER|TAPERRULE\s+\S+|STYLE\s+\S+|MASK\s+\S+)\s+} $rest {} rest
    if {[regexp {RECT} $rest] || [regexp {^\([^)]*\)\s*(MASK\s+\S+\s+)?\(} $rest]} {
      dict incr layers $layer
    }
  }
  close $channel
  return $layers
}

set tech [[ord::get_db] getTech]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set layers [wire_layers $design]
if {[dict size $layers] == 0} {
  pass "no signal wires in the DEF, placed only, layers follow once routed"
} else {
  set misses {}
  dict for {layer count} $layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level || $level < $bottom_level} {
      lappend misses "$count on $layer"
    }
  }
  judge [expr {[llength $misses] == 0}] \
    [string trim "signal wiring on [lsort [dict keys $layers]], allowed $bottom_layer to $top_layer [join $misses {, }]"]
}

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------

# Cells by master from a DEF's components: fillers, decaps, taps and
# blocks are no logic and stay out of the count
proc def_cells {file} {
  set channel [open $file]
  set masters [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS\s} $line]
      continue
    }
    if {[string match {END COMPONENTS*} $line]} {
      break
    }
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $channel
  return $masters
}

proc logic_cell {master} {
  return [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]}]
}

foreach {level file} [list ids_slice $design {*}$partitions] {
  set cells 0
  set slvt  0
  dict for {master count} [def_cells $file] {
    if {[logic_cell $master]} {
      incr cells $count
      if {[string match *_SL $master]} {
        incr slvt $count
      }
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
  judge [expr {$cells > 0 && $share <= $slvt_max}] \
    [format "%-10s SLVT %5.1f %% of %d cells, limit %.0f %%" $level $share $cells $slvt_max]
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x1 y1 x2 y2
    } else {
      lassign {1e18 1e18 -1e18 -1e18} x1 y1 x2 y2
    }
    dict set groups $group [list [expr {min($x1, [um [$box xMin]])}] [expr {min($y1, [um [$box yMin]])}] \
      [expr {max($x2, [um [$box xMax]])}] [expr {max($y2, [um [$box yMax]])}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The share is of the top's whole cell area, spares included
set cell_area [expr {$cell_area + $spare_area}]
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
judge [expr {$share >= $spare_share}] [format "spares %.1f um2 in %d groups, %.2f %% of %.1f um2 of cells, spares included" \
  $spare_area [dict size $groups] [expr {100 * $share}] $cell_area]

# Every row of the band and channels is sampled at a fixed step and at
# both ends, against each group's outline
proc nearest {x y} {
  set best 1e18
  dict for {group box} $::groups {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

set farthest 0.0
set where "none"
foreach row [$block getRows] {
  set box [$row getBBox]
  set y  [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  set x1 [um [$box xMin]]
  set x2 [um [$box xMax]]
  set points [list $x2]
  for {set x $x1} {$x < $x2} {set x [expr {$x + $sample_step}]} {
    lappend points $x
  }
  foreach x $points {
    set distance [nearest $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set where [format "(%.1f, %.1f)" $x $y]
    }
  }
}
judge [expr {[dict size $groups] > 0 && $farthest <= $spare_reach}] \
  [format "farthest row point %s is %.1f um from a spare group, limit %.0f um" $where $farthest $spare_reach]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "slice check: FAIL ([llength $failures])"
  exit 1
}
puts "slice check: PASS"
exit 0
