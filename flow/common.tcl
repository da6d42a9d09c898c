# ----------------------------------------------------------------------
# common.tcl
# Kit views and settings for every stage
# ----------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count 4

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64}
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Placement stages time SS alone. From the clock tree on, a stage sets
# corners to {slow fast} before it sources this file, so that hold is
# repaired at FF in the same session.
if {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Where the kit has two issues of one group, the first is read, as in
# the platform's own corner lists
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set issues [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty {*}$scope [lindex $issues 0]
    }
  }

  # Memories have a typical view only, derated in the SDC
  foreach macro $macros {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------
# Layers and cells
# ----------------------------------------------------------------------

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set site_width  0.054
set track_pitch 0.048
set track_start 0.012

# Flops without a scan twin and the thin cells stay out of repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL* TIEHI* TIELO*}

# ----------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------

source $flow_dir/$level.tcl

# A grade's settings name the module that it builds
if {![info exists design_top]} {
  set design_top $level
}

# ----------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------

proc load_stage {name} {
  read_db $::out_dir/$name.odb
}

# The netlist leaves out the taps and fillers, which have no function
proc save_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  write_verilog -remove_cells [concat $::tap_cell $::filler_cells] $::out_dir/$name.v
}

# Object queries that find nothing while the constraints are read are
# collected, so that a constraint on a renamed object stops the stage.
proc read_constraints {} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::all_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::all_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(FLOW_SDC)
  foreach query $queries {
    rename ::$query {}
    rename ::all_$query ::$query
  }
  if {[llength $::unmatched] > 0} {
    error "constraints that match nothing: [join $::unmatched {; }]"
  }

  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use

  # The tree's wires run on M5, not at the platform's estimate
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
  }
}

source $flow_dir/hold.tcl

# Room for the router beside the densest gates
proc pad_dense_cells {} {
  set masters {}
  foreach pattern $::padded_cells {
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  set_placement_padding -masters $masters -left 2 -right 2
}

# Loads and edges of the top's wires, for repair only
proc load_top_wires {} {
  set_load $::top_wire_load [all_outputs]
  set_max_transition $::top_wire_slew [all_outputs]
}

# Scan enable is left free, so that the chains' short paths get hold
# repair too; the shift constraints time them at sign-off.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Worst setup and hold slack at each corner, and the totals
proc report_corners {} {
  set lines {}
  foreach corner $::corners {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only}
      set slack [lindex [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] 0]
      lappend lines [format "%-22s %s" ${kind}_wns_${corner}_ps $slack]
    }
  }
  lappend lines [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
  lappend lines [format "%-22s %.1f" hold_tns_ps  [sta::total_negative_slack -min]]
  puts [join $lines \n]
  return $lines
}

# The densest gates are moved out from under the M3 straps, where the
# router cannot reach their M2 pins from above; the placer then makes
# room for them beside the straps. With gates_off_straps at 2, only a
# gate that sits on another one under the same strap is moved.
proc clear_straps {} {
  if {!$::gates_off_straps} {
    return
  }
  set block [ord::get_db_block]
  set site  [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3" && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]

  for {set round 1} {$round <= 6} {incr round} {
    set moved 0
    set under {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      set padded 0
      foreach pattern $::padded_cells {
        if {[string match $pattern $name]} {
          set padded 1
        }
      }
      if {!$padded || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set box [$inst getBBox]
      foreach strap $straps {
        lassign $strap low high
        if {[$box xMax] > $low && [$box xMin] < $high} {
          lappend under [list $inst $strap [$box yMin] [$box getDY]]
          break
        }
      }
    }
    set rows [dict create]
    foreach entry $under {
      lassign $entry inst strap y
      dict set rows [list $strap $y] 1
    }
    foreach entry $under {
      lassign $entry inst strap y height
      if {$::gates_off_straps == 2 && ![dict exists $rows [list $strap [expr {$y - $height}]]]} {
        continue
      }
      set box [$inst getBBox]
      lassign $strap low high
      set left  [expr {$low - [$box getDX] - $site}]
      set right [expr {$high + $site}]
      set x [expr {abs([$box xMin] - $left) < abs([$box xMin] - $right) ? $left : $right}]
      set origin [$block getCoreArea]
      set x [expr {[$origin xMin] + (($x - [$origin xMin]) / $site) * $site}]
      $inst setLocation $x [$box yMin]
      incr moved
    }
    puts "straps: round $round, $moved gates moved from under M3 straps"
    if {$moved == 0} {
      break
    }
    detailed_placement
  }
}
