# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed partition against floorplan and scan targets
# ----------------------------------------------------------------------

set level  $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set root   [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Utilization counts standard cells and macros over the core. A routed
# partition must come within one point of the target. A placed one may
# sit lower by what the clock tree, port and hold buffers add afterwards
# (3.5 points in the update partition's first routed run), and one point
# over it.
set targets {
  ids_tile {
    utilization 53
    top_layer   M5
    chains      2
    macros      {fakeregfile_128x64 3 fakeram_256x64 1 fakeram7_64x28 2}
    sides {
      north {pair_*}
      east  {gather_* bcast_* reg_* seq_* clk rst_n scan_*}
    }
    growth      3.0
  }
  ids_update {
    utilization 52
    top_layer   M5
    chains      2
    macros      {fakeram_256x128 2 fakeram_256x64 1 fakeram7_256x32 1}
    sides {
      north {atom_* dipole_*}
      west  {gather_field0* gather_field2* gather_valid gather_atom* bcast_* reg_* seq_* clk rst_n scan_*}
      east  {gather_field1* gather_field3*}
    }
    growth      4.0
  }
}
set above_target 1.0

# Keep-out around each macro, open rows in front of its pins, and how far
# chain lengths may differ
set keep_out_x   1.0
set keep_out_y   0.5
set logic_depth  14.0
set chain_spread 0.10

# Most pins on the scan_en port's own net, so that the enable is a tree
set enable_fanout 32
set pin_layers   {M4 M5}

# A grade (ids_tile_1100), the low-power build (ids_tile_lp), the
# narrow derivative (ids_tile_narrow) or the compact build
# (ids_tile_compact) is held to its partition's targets
set partition [regsub {_([0-9]+|lp|narrow|compact)$} $level {}]
if {![dict exists $targets $partition]} {
  error "no targets for $level"
}
set target [dict get $targets $partition]
if {[string match *final.* $design]} {
  set below_target 1.0
} else {
  set below_target [dict get $target growth]
}

# ----------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}
source $root/flow/$level.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}
             && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set wanted [dict get $target utilization]
set text [format "utilization %.1f %% against %d %% (%.0f to %.0f)" $utilization $wanted \
  [expr {$wanted - $below_target}] [expr {$wanted + $above_target}]]
if {$utilization < $wanted - $below_target || $utilization > $wanted + $above_target} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master count} [dict get $target macros] {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$found != $count} {
    fail "$master: $found placed, $count planned"
  }
}

set mark [llength $failures]

# Supply bars must stay horizontal under the vertical M5 straps, and the
# signal pins must face open rows deep enough for their logic.
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name turned $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name outside the core"
  }

  set pins_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pin_count
    }
  }
  set east [expr {$pins_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0}]
  set front_x1 [expr {$east ? [$box xMax] : [$box xMin] - round($logic_depth * $dbu)}]
  set front_x2 [expr {$east ? [$box xMax] + round($logic_depth * $dbu) : [$box xMin]}]
  if {$front_x1 < [$core xMin] || $front_x2 > [$core xMax]} {
    fail "$name faces the core edge with its pins"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $front_x2 && [$other_box xMax] > $front_x1
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name faces [$other getName] within $logic_depth um of its pins"
    }
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }

  # Keep-out
  set x1 [expr {[$box xMin] - round($keep_out_x * $dbu)}]
  set x2 [expr {[$box xMax] + round($keep_out_x * $dbu)}]
  set y1 [expr {[$box yMin] - round($keep_out_y * $dbu)}]
  set y2 [expr {[$box yMax] + round($keep_out_y * $dbu)}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$name keep-out holds $intruders cells"
  }
}
if {[llength $failures] == $mark} {
  pass "[llength $macros] macros in the core, turned, facing open rows and kept out"
}

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------

set die [$block getDieArea]
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
if {[lindex [split $signal_layers -] 1] ne $top_layer} {
  fail "router set to $signal_layers, partitions end at $top_layer"
}
if {$power_pin_layer ne $top_layer} {
  fail "supply pins set on $power_pin_layer, partitions end at $top_layer"
}

proc edge_of {box} {
  set distances [list \
    north [expr {[$::die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$::die yMin]}] \
    east  [expr {[$::die xMax] - [$box xMax]}] west  [expr {[$box xMin] - [$::die xMin]}]]
  set best north
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply && $layer ne $power_pin_layer} {
        fail "supply pin $name on $layer"
      }
      if {!$supply && $layer ni $pin_layers} {
        fail "pin $name on $layer"
      }
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "pin $name above $top_layer"
      }
    }
  }
  if {$supply} {
    continue
  }
  set wanted ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  set edge [expr {[llength $pins] > 0 ? [edge_of [[lindex $pins 0] getBBox]] : "none"}]
  incr checked
  if {$edge ne $wanted} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name on the $edge edge, planned [expr {$wanted eq "" ? "none" : $wanted}]"
    }
  }
}
if {$misplaced == 0} {
  pass "$checked signal pins on their planned edges"
} elseif {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their edges"
}

set mark [llength $failures]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
          && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {[llength $failures] == $mark} {
  pass "pins and supply wires up to $top_layer, router set to $signal_layers"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chains are traced from each scan input through buffers to the next
# flop's SI; every flop must be a mux-D scan flop on exactly one chain.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend loads {*}[loads_of [$out getNet]]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set mark [llength $failures]
set on_chain [dict create]
set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
        set ended [$load getName]
      } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended eq ""} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chain
}
set wanted_chains [dict get $target chains]
if {$chain != $wanted_chains} {
  fail "$chain chains, planned $wanted_chains"
}

set plain 0
set scan 0
set off_chain 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan
    if {![dict exists $on_chain [$inst getName]]} {
      incr off_chain
    }
  }
}
if {$plain > 0} {
  fail "$plain flops or latches without scan"
}
if {$off_chain > 0} {
  fail "$off_chain of $scan scan flops on no chain"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1.0 + $chain_spread) * $shortest} {
    fail "chain lengths $lengths differ by over [expr {round(100 * $chain_spread)}] %"
  }
}

# The enable reaches every scan flop through its buffer tree
set enabled 0
foreach load [loads_of $scan_enable] {
  if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"
      && [string match SDF* [[[$load getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != $scan} {
  fail "scan_en reaches $enabled of $scan scan flops"
}
set port_loads [llength [$scan_enable getITerms]]
if {$port_loads > $enable_fanout} {
  fail "scan_en drives $port_loads pins from its port, no buffer tree"
}
if {[llength $failures] == $mark} {
  pass "$scan scan flops on [llength $lengths] chains of $lengths, scan_en tree at every one"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "floorplan check of $level: FAIL ([llength $failures])"
  exit 1
}
puts "floorplan check of $level: PASS"
exit 0
