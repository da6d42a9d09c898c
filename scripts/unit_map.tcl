# ----------------------------------------------------------------------
# unit_map.tcl
# Unit and cell class of every instance
# ----------------------------------------------------------------------

set level  $::env(UNIT_LEVEL)
set design $::env(UNIT_DESIGN)
set out    $::env(UNIT_OUT)

read_db $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Units by register and macro name
# ----------------------------------------------------------------------

# The first pattern that matches names the unit. A level's name may carry
# a build's suffix (_lp, _narrow, _compact, _1100); its base picks the table.
set unit_rules {
  ids_tile {
    {u_macro$|\.u_clock_gate\.}                                       "memories"
    {^u_engine\.u_(dot|scale|field|g3_step|g5_step)\.g_op}             "product capture"
    {^u_engine\.u_(dot|scale|field|g3_step|g5_step)\.}                 "multiplier units"
    {^u_engine\.(u_v_|u_nu_|u_a_|u_g3_scale|u_g5_scale|u_s_|u_context|g_g3_term)} "engine relays"
    {^u_engine}                                                       "engine stages"
    {^u_jacc}                                                         "j-accumulate"
    {^u_registers}                                                    "tile registers"
    {.}                                                               "pair and gather path"
  }
  ids_update {
    {u_macro$|\.u_clock_gate\.}                                       "memories"
    {^u_mix\.g_component}                                             "mix components"
    {^u_mix}                                                          "mix control"
    {^u_output}                                                       "output"
    {^u_regs}                                                         "update registers"
    {.}                                                               "update sequencer"
  }
  ids_slice {
    {^u_tile[0-9]$}                                                   "tile partitions"
    {^u_update$}                                                      "update partition"
    {^u_pair_path\.u_dealer}                                          "distributor"
    {^u_pair_path}                                                    "pair path"
    {^u_atom_path}                                                    "atom path"
    {^u_dipole_path}                                                  "dipole path"
    {^u_registers}                                                    "slice registers"
    {^u_bus_master}                                                   "bus master"
    {^u_ring_node}                                                    "ring node"
    {^u_sequencer}                                                    "sequencer"
    {_reset_sync}                                                     "reset synchronizers"
    {.}                                                               "top other"
  }
}
regsub {_(lp|narrow|compact|b1|[0-9]+)$} $level {} base
if {![dict exists $unit_rules $base]} {
  error "no unit table for level $level"
}
set rules [dict get $unit_rules $base]

proc unit_of {name} {
  foreach {pattern unit} $::rules {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "unknown"
}

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set class_of [dict create]
set unit_of_inst [dict create]
set pending {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  set type   [$master getType]
  if {![string match CORE* $type] && ![string match BLOCK* $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  set clock_out 0
  foreach net [output_nets $inst] {
    if {[$net getSigType] eq "CLOCK"} {
      set clock_out 1
    }
  }
  if {[string match BLOCK* $type]} {
    set class macro
  } elseif {[string match ICG* $cell]} {
    set class "clock gate"
  } elseif {[regexp {^spare_} $name]} {
    set class spare
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    set class register
  } elseif {$clock_out || [regexp {^(clkbuf_|clkload|memory_clock_)} $name]} {
    set class "clock tree"
  } elseif {[regexp {^hold[0-9]} $name]} {
    set class "hold buffer"
  } elseif {[regexp {^(rebuffer|load_slew|input|output|split|wire|max_cap|max_length|fanout)[0-9]} $name]} {
    set class "repair buffer"
  } elseif {[regexp {^(TAPCELL|FILL|DECAP)} $cell]} {
    continue
  } else {
    set class logic
  }
  dict set class_of $name $class
  switch -- $class {
    macro - register - "clock gate" {
      dict set unit_of_inst $name [unit_of $name]
    }
    spare {
      dict set unit_of_inst $name "spares"
    }
    "clock tree" {
      dict set unit_of_inst $name "clock tree"
    }
    default {
      lappend pending $inst
    }
  }
}

# ----------------------------------------------------------------------
# Logic by the nearest register it feeds
# ----------------------------------------------------------------------

# A logic or buffer cell belongs to the unit whose register, gate, macro
# or output port is nearest in its fan-out, searched level by level from
# every unit at once.
set frontier {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unit_of_inst $name] && [dict get $class_of $name] ne "clock tree"} {
    lappend frontier [list $inst [dict get $unit_of_inst $name]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![dict exists $unit_of_inst [$inst getName]] && [dict exists $class_of [$inst getName]]} {
          dict set unit_of_inst [$inst getName] "output ports"
          lappend frontier [list $inst "output ports"]
        }
      }
    }
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry inst unit
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $unit_of_inst $source_name] || ![dict exists $class_of $source_name]} {
          continue
        }
        dict set unit_of_inst $source_name $unit
        lappend next [list $source $unit]
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

set channel [open $out w]
puts $channel "instance\tcell\tclass\tunit"
set unplaced 0
dict for {name class} $class_of {
  if {[dict exists $unit_of_inst $name]} {
    set unit [dict get $unit_of_inst $name]
  } else {
    set unit "no load"
    incr unplaced
  }
  puts $channel "$name\t[[[$block findInst $name] getMaster] getName]\t$class\t$unit"
}
close $channel
puts "unit map: [dict size $class_of] instances, $unplaced with no load, in $out"
