# ----------------------------------------------------------------------
# clock_drc.tcl
# Router DRC and rule spacing at the clock nets
# ----------------------------------------------------------------------

set level   $::env(CHECK_LEVEL)
set design  $::env(CHECK_DESIGN)
set out_dir $::env(CHECK_OUT)
set report  [file join $out_dir clock_drc.rpt]
set summary [file join $out_dir clock_drc.txt]

set_thread_count 4
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

# Metal boxes of one wire shape, as {layer x0 y0 x1 y1}, vias by layer
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Metal boxes of a net's ruled paths, leaving out the tapered ones that
# the router draws at the kit's width and spacing near pins
proc ruled_boxes {net} {
  set path_itr   [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    set ruled [expr {[odb::dbWirePath_rule_get $path] ne "NULL"}]
    while {[$path_itr getNextShape $path_shape]} {
      if {$ruled} {
        lappend boxes {*}[shape_boxes [odb::dbWirePathShape_shape_get $path_shape]]
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------

# A net belongs to the clock tree when it is of sig type CLOCK, carries a
# non-default rule, or reaches a clock pin of a cell. The tree builder
# marks its own nets CLOCK and gives the rule to the upper levels only,
# so the last two find a net that has lost its mark.
set clock_nets {}
set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] type
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set clock_nets [$net getName] rule
    dict set ruled_nets [$net getName] [$rule getName]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK" \
          && ![dict exists $clock_nets [$net getName]]} {
      dict set clock_nets [$net getName] pin
    }
  }
}

set rule_names [lsort -unique [dict values $ruled_nets]]
set unmarked [llength [lsearch -all [dict values $clock_nets] pin]]
set clock_text [format "%d clock nets, %d with rule %s, %d found by clock pin alone" \
                  [dict size $clock_nets] [dict size $ruled_nets] [join $rule_names /] $unmarked]
if {[dict size $ruled_nets] == 0} {
  fail "no clock net carries a non-default rule in $design"
} else {
  pass $clock_text
}

# ----------------------------------------------------------------------
# Planted wire
# ----------------------------------------------------------------------

# For the demonstration only: CHECK_PLANT names a net that gets a short
# wire beside the longest ruled clock wire, at half the kit spacing.
if {[info exists ::env(CHECK_PLANT)]} {
  set longest 0
  foreach name [dict keys $ruled_nets] {
    foreach box [ruled_boxes [$block findNet $name]] {
      lassign $box layer x0 y0 x1 y1
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$length > $longest} {
        set longest $length
        set beside $box
      }
    }
  }
  lassign $beside layer x0 y0 x1 y1
  set offset [expr {[$layer getSpacing] / 2 + [$layer getWidth] / 2}]
  set half   [expr {min($longest / 4, $dbu / 2)}]
  set encoder [odb::dbWireEncoder]
  $encoder append [[$block findNet $::env(CHECK_PLANT)] getWire]
  $encoder newPath $layer ROUTED
  if {$y1 - $y0 > $x1 - $x0} {
    set x [expr {$x1 + $offset}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint $x [expr {$y - $half}]
    $encoder addPoint $x [expr {$y + $half}]
  } else {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {$y1 + $offset}]
    $encoder addPoint [expr {$x - $half}] $y
    $encoder addPoint [expr {$x + $half}] $y
  }
  $encoder end
  puts [format "planted: %s on %s at (%.3f, %.3f)" $::env(CHECK_PLANT) [$layer getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------

file mkdir $out_dir
file delete $report $summary
drt::check_drc -output_file $report

# Every line of the report must be understood. A marker names its
# sources, a box and a layer; a pin source counts for its net.
set markers {}
set unread {}
if {![file readable $report]} {
  fail "no report from check_drc at $report"
} else {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      lappend markers [dict create type [string trim $type] nets {} line $number]
      continue
    }
    set understood 0
    if {[llength $markers] > 0} {
      set marker [lindex $markers end]
      if {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
        set understood 1
        foreach source [regexp -all -inline {\S+} $sources] {
          if {![regexp {^(net|iterm|bterm|inst|obstruction):(.*)$} $source -> kind name]} {
            set understood 0
          } elseif {$kind eq "net"} {
            dict lappend marker nets $name
          } elseif {$kind eq "iterm"} {
            set split [string last / $name]
            set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
            if {$iterm eq "NULL"} {
              set understood 0
            } elseif {[$iterm getNet] ne "NULL"} {
              dict lappend marker nets [[$iterm getNet] getName]
            }
          }
        }
      } elseif {[regexp {^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                   $line -> x0 y0 x1 y1 layer]} {
        set understood 1
        dict set marker box [format "(%.3f, %.3f) - (%.3f, %.3f)" $x0 $y0 $x1 $y1]
        dict set marker layer $layer
      }
      lset markers end $marker
    }
    if {!$understood} {
      lappend unread "$number: $line"
    }
  }
}

foreach marker $markers {
  if {![dict exists $marker box]} {
    lappend unread "[dict get $marker line]: marker without a box"
  }
}
if {[llength $unread] > 0} {
  fail "[llength $unread] report lines not understood, first [lindex $unread 0]"
}

set by_type {}
set clock_markers {}
foreach marker $markers {
  dict incr by_type [dict get $marker type]
  foreach name [dict get $marker nets] {
    if {[dict exists $clock_nets $name]} {
      lappend clock_markers $marker
      break
    }
  }
}
set text "[llength $markers] router markers, [llength $clock_markers] of them at a clock net"
if {[llength $clock_markers] > 0} {
  fail $text
} elseif {[file readable $report]} {
  pass $text
}

# ----------------------------------------------------------------------
# Rule spacing
# ----------------------------------------------------------------------

# The router keeps a non-default rule's spacing while it routes, but its
# check_drc leaves that spacing out, so a wire at the kit's spacing
# beside a ruled clock wire gives no marker. The spacing is measured
# here instead: every shape of a ruled path (tapered ones near pins carry
# no rule) against the routed shapes of every other net. Special wiring
# and pins are not measured; a metal change does not move them.
set bucket [expr {2 * $dbu}]
set wire_shape [odb::dbShape]
set shape_itr  [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  $shape_itr begin [$net getWire]
  while {[$shape_itr next $wire_shape]} {
    foreach box [shape_boxes $wire_shape] {
      lassign $box layer x0 y0 x1 y1
      set layer_name [$layer getName]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          lappend grid($layer_name,$bx,$by) [list $name $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}

set gaps {}
set measured 0
dict for {name rule_name} $ruled_nets {
  set net  [$block findNet $name]
  set rule [$net getNonDefaultRule]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach box [ruled_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    incr measured
    set space [$layer_rule getSpacing]
    set layer_name [$layer getName]
    for {set bx [expr {($x0 - $space) / $bucket}]} {$bx <= ($x1 + $space) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $space) / $bucket}]} {$by <= ($y1 + $space) / $bucket} {incr by} {
        if {![info exists grid($layer_name,$bx,$by)]} {
          continue
        }
        foreach item $grid($layer_name,$bx,$by) {
          lassign $item other ox0 oy0 ox1 oy1
          if {$other eq $name} {
            continue
          }
          set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
          set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          if {$gap >= $space} {
            continue
          }
          # One finding for each shape of the other net, over every
          # clock box that it comes too near
          set area [list [expr {min(max($x0, $ox0), min($x1, $ox1))}] [expr {min(max($y0, $oy0), min($y1, $oy1))}] \
                         [expr {max(max($x0, $ox0), min($x1, $ox1))}] [expr {max(max($y0, $oy0), min($y1, $oy1))}]]
          set key "$name $other $layer_name $ox0 $oy0 $ox1 $oy1"
          if {[dict exists $gaps $key]} {
            lassign [dict get $gaps $key area] ax0 ay0 ax1 ay1
            lassign $area bx0 by0 bx1 by1
            set area [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
            set gap [expr {min($gap, [dict get $gaps $key gap])}]
          }
          dict set gaps $key [dict create layer $layer_name area $area nets [list $name $other] \
            gap $gap space $space rule $rule_name]
        }
      }
    }
  }
}

set text "[dict size $gaps] gaps under the clock rule, $measured ruled clock shapes measured"
if {$measured == 0 && [dict size $ruled_nets] > 0} {
  fail "no ruled clock wire found to measure"
} elseif {[dict size $gaps] > 0} {
  fail $text
} else {
  pass $text
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set lines {}
lappend lines "clock DRC of $level: $design"
lappend lines ""
lappend lines [format "%-28s %d" "clock nets" [dict size $clock_nets]]
lappend lines [format "%-28s %d (%s)" "  with a non-default rule" [dict size $ruled_nets] [join $rule_names /]]
lappend lines [format "%-28s %d" "  found by clock pin alone" $unmarked]
lappend lines [format "%-28s %d" "router markers" [llength $markers]]
dict for {type count} [lsort -stride 2 $by_type] {
  lappend lines [format "%-28s %d" "  $type" $count]
}
lappend lines [format "%-28s %d" "router markers at a clock" [llength $clock_markers]]
lappend lines [format "%-28s %d" "clock rule gaps" [dict size $gaps]]

lappend lines ""
lappend lines "Router markers at a clock net"
lappend lines [format "  %-22s %-6s %-40s %s" type layer location nets]
foreach marker $clock_markers {
  lappend lines [format "  %-22s %-6s %-40s %s" [dict get $marker type] [dict get $marker layer] \
                   [dict get $marker box] [join [dict get $marker nets]]]
}

lappend lines ""
lappend lines "Gaps under the clock rule (gap against the rule's spacing, nm)"
lappend lines [format "  %-22s %-6s %-40s %s" type layer location nets]
dict for {key gap} $gaps {
  lassign [dict get $gap area] x0 y0 x1 y1
  set box [format "(%.3f, %.3f) - (%.3f, %.3f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
             [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  set nanometres [format "%.0f < %.0f" [expr {[dict get $gap gap] * 1000.0 / $dbu}] \
                    [expr {[dict get $gap space] * 1000.0 / $dbu}]]
  lappend lines [format "  %-22s %-6s %-40s %s" "[dict get $gap rule] spacing" [dict get $gap layer] \
                   $box "[join [dict get $gap nets]] ($nanometres)"]
}

lappend lines ""
if {[llength $failures] > 0} {
  lappend lines "clock DRC of $level: FAIL ([llength $failures])"
} else {
  lappend lines "clock DRC of $level: PASS"
}

set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

exit [expr {[llength $failures] > 0}]
