# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at SS and FF
# ----------------------------------------------------------------------

set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

load_stage placed
read_constraints
load_top_wires
free_scan_enable
pad_dense_cells

# A buffer on every port, so that no port meets the logic directly
buffer_ports
detailed_placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------
# Sinks of the ungated clock
# ----------------------------------------------------------------------

# The memories come off the clock net while the tree is built, and go on
# its leaves afterwards. Left on, they get a tree of their own that
# clocks them well ahead of the flops that they talk to.
set memory_pins {}
set memory_leaves [dict create]
set ungated_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins $iterm
  } elseif {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    lappend ungated_flops [$inst getName]
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "clock: [llength $memory_pins] memory pins held back, [llength $ungated_flops] ungated flops"

# A gate that clocks memories alone (the low-power build's memory
# wrappers) is held back in the same way, by its clock pin
proc memory_loads {gate} {
  set loads {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {![[[$load getInst] getMaster] isBlock]} {
          return {}
        }
        lappend loads $load
      }
    }
  }
  return $loads
}

set memory_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [memory_loads $inst]] > 0} {
    lappend memory_gates $iterm
  }
}
foreach iterm $memory_gates {
  $iterm disconnect
}
if {[llength $memory_gates] > 0} {
  puts "clock: [llength $memory_gates] memory gates held back"
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_slew [all_clocks]
set tree_options {}
if {[info exists clock_max_skew]} {
  lappend tree_options -max_skew $clock_max_skew
}
if {[info exists clock_leaf_cell]} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_cell -sink_clustering_size $clock_cluster_size
}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells {*}$tree_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Memories onto the nearest leaf
# ----------------------------------------------------------------------

set leaves {}
foreach name $ungated_flops {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# The leaf whose driver is nearest a point, and that distance
proc nearest_leaf {x y} {
  set best ""
  set best_distance 1e18
  foreach net $::leaves {
    set place [net_driver_place $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf $x $y] best best_distance
  $iterm connect $best
  dict lappend memory_leaves "[[$iterm getInst] getName] [$best getName]" $iterm
  puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Each memory gets a buffer of its own on the leaf. Wired straight on,
# its pins and their wire slowed the leaf's edge past the clock slew
# limit at all of the leaf's flops.
set index 0
dict for {key pins} $memory_leaves {
  set names [lmap iterm $pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  insert_buffer -buffer_cell $clock_memory_cell -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  incr index
}

# Each memory gate moves beside its memory's clock pin and drives the
# memory through a buffer of its own, since the gate cell alone gives
# the memory pin too slow an edge. The gate joins the net that feeds the
# leaf nearest that pin, one level above the leaf, so that gate and
# buffer take the place of A0's leaf and memory buffer, and the memory
# is clocked about when A0 clocks it. A build may name gates that join
# further up the tree (memory_gate_levels, pattern and levels above the
# leaf), so that their memories are clocked earlier.
proc gate_levels {name} {
  if {[info exists ::memory_gate_levels]} {
    foreach {pattern levels} $::memory_gate_levels {
      if {[string match $pattern $name]} {
        return $levels
      }
    }
  }
  return 1
}

# The net on the input of a net's driving buffer, or the net itself at
# the root
proc net_above {net} {
  foreach leaf_pin [$net getITerms] {
    if {[$leaf_pin isOutputSignal]} {
      foreach pin [[$leaf_pin getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  return $net
}

foreach iterm $memory_gates {
  set gate  [$iterm getInst]
  set loads [memory_loads $gate]
  lassign [[lindex $loads 0] getAvgXY] found x y
  lassign [nearest_leaf $x $y] best best_distance
  for {set level 0} {$level < [gate_levels [$gate getName]]} {incr level} {
    set best [net_above $best]
  }
  $gate setLocation $x $y
  $iterm connect $best
  set names [lmap load $loads {
    string cat [[$load getInst] getName] / [[$load getMTerm] getName]
  }]
  insert_buffer -buffer_cell $clock_memory_cell -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index
  puts [format "clock: %s on %s, %d levels above its leaf, %.1f um from the leaf's driver, driving %d memory pins" \
    [$gate getName] [$best getName] [gate_levels [$gate getName]] [expr {$best_distance / double($dbu)}] [llength $loads]]
  incr index
}

# ----------------------------------------------------------------------
# Repair against the tree
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now
set ::clock_tree_built 1
read_constraints
load_top_wires
free_scan_enable

estimate_parasitics -placement
report_clock_skew
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
clear_straps
check_placement -verbose -report_file_name $out_dir/cts_legal.rpt

estimate_parasitics -placement
report_corners

save_stage cts
