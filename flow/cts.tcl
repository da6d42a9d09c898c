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

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_slew [all_clocks]
set tree_options {}
if {[info exists clock_max_skew]} {
  lappend tree_options -max_skew $clock_max_skew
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

foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_straps
check_placement -verbose -report_file_name $out_dir/cts_legal.rpt

estimate_parasitics -placement
report_corners

save_stage cts
