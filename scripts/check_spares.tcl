# ----------------------------------------------------------------------
# check_spares.tcl
# Spare cell share, contents and reach
# ----------------------------------------------------------------------

set level  $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Spares take 2 % of the cell area, and every placeable site lies within
# 15 um of a group (straight-line distance to the nearest cell of it).
set least_share 0.02
set reach       15.0
set sample_step 0.54
set full_group {
  nand2 {^NAND2x}  nor2  {^NOR2x}  inverter {^INVx}  xor {^XOR2x}
  aoi   {^(AOI|OAI)22x}  ao22 {^AO22x}  flop {^SDFHx}  tie {^TIELOx}
}

# ----------------------------------------------------------------------
# Design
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

# ----------------------------------------------------------------------
# Cells taken by a metal change
# ----------------------------------------------------------------------

# A change's record (CHECK_SPARES_TAKEN) lists the spares that it wired
# into the logic, one "spare NAME MASTER" line each. Those cells count as
# logic, and a group may lack a kind of cell that the change took.
set taken [dict create]
set taken_groups [dict create]
if {[info exists ::env(CHECK_SPARES_TAKEN)]} {
  set record [open $::env(CHECK_SPARES_TAKEN)]
  set listed -1
  foreach line [split [read $record] \n] {
    regexp {^spare_cells\s+(\d+)} $line -> listed
    if {[regexp {^spare\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set taken $name $master
    }
  }
  close $record
  if {$listed < 0 || $listed != [dict size $taken]} {
    fail "$::env(CHECK_SPARES_TAKEN) is no change record: it counts $listed spares and lists [dict size $taken]"
  }
  dict for {name master} $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || ![regexp {^spare_(\d+)_} $name -> group]} {
      fail "taken spare $name is no $master of a spare group here"
      continue
    }
    dict lappend taken_groups $group $name
  }
}

# ----------------------------------------------------------------------
# Groups and share
# ----------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && ![dict exists $taken [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The share is of the level's whole cell area, spares included
set cell_area [expr {$cell_area + $spare_area}]
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
set text [format "spares %.1f um2 in %d groups, %.2f %% of %.1f um2 of cells, spares included" \
  $spare_area [dict size $groups] [expr {100 * $share}] $cell_area]
if {$share < $least_share} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------
# Contents and connections
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]

# A flop's clock is ungated where buffers and inverters of the clock tree
# alone lie between it and the clock port
proc ungated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $::clock_net} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          return 0
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}
set mark [llength $failures]
set boxes {}
dict for {group members} $groups {
  set kinds [dict create]
  set x1 1e18
  set y1 1e18
  set x2 -1e18
  set y2 -1e18
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict for {kind pattern} $full_group {
      if {[regexp $pattern $master]} {
        dict set kinds $kind 1
      }
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]

    # Inputs other than the flop's clock and scan pins sit on a tie cell
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match SDFH* $master] && $pin in {CLK SE SI}} {
        if {$pin eq "CLK" && ![ungated $net]} {
          fail "[$inst getName] not clocked from the ungated clock"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        fail "[$inst getName]/$pin not tied low"
      }
    }
  }
  foreach {kind pattern} $full_group {
    set gone 0
    if {[dict exists $taken_groups $group]} {
      foreach name [dict get $taken_groups $group] {
        incr gone [regexp $pattern [dict get $taken $name]]
      }
    }
    if {![dict exists $kinds $kind] && !$gone} {
      fail "group $group has no $kind"
    }
  }
  lappend boxes [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
if {[llength $failures] == $mark && [dict size $taken_groups] == 0} {
  pass "every group full, inputs tied low, flops on the ungated clock"
} elseif {[llength $failures] == $mark} {
  pass [format "every group full but for %d cells taken from groups %s, inputs tied low, flops on the ungated clock" \
    [llength [concat {*}[dict values $taken_groups]]] [lsort -integer [dict keys $taken_groups]]]
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# Sites are sampled along every row at a fixed step and at both row ends
proc nearest {x y} {
  set best 1e18
  foreach box $::boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

set farthest 0.0
set where {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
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
set text [format "farthest site %s is %.1f um from a group, against %.0f um" $where $farthest $reach]
if {$farthest > $reach} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "spare check of $level: FAIL ([llength $failures])"
  exit 1
}
puts "spare check of $level: PASS"
exit 0
