# ----------------------------------------------------------------------
# b1.tcl
# Metal-only revision B1 on a routed A0 partition
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $::env(B1_START)
read_constraints
if {[info exists ::env(B1_FUNCTIONS)] && $::env(B1_FUNCTIONS) ne ""} {
  source $::env(B1_FUNCTIONS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Spare cells and nets
# ----------------------------------------------------------------------

set taken     {}
set passed    {}
set touched   {}
set registers {}

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN"} {
      if {$net ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {hypot($x - $px, $y - $py)}]
}

# The free spare of a kind (nand, nor, inv, aoi, oai, ao, xor, flop)
# nearest to a point in database units
proc take_spare {kind point} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}\[0-9\]*\$" $name] || $name in $::taken || $name in $::passed || ![spare_free $inst]} {
      continue
    }
    set here [distance $inst $point]
    if {$here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "b1: no free spare $kind"
  }
  lappend ::taken [$best getName]
  puts [format "b1: %-22s %-24s %5.1f um from its point" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / $::dbu}]]
  return $best
}

proc touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Spares and their tie nets are kept from repair in A0, so the hold is
# lifted for the edit and put back after it
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}

# The output net of a spare, made on first use
proc output_net {inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL"} {
    touch $net
    return $net
  }
  set net [new_net $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $kept
  return $net
}

proc net_centre {nets} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Of the nets that carry a function in the given polarity (1 as found,
# 0 its complement), the one whose driver lies nearest to a point. Hold
# buffers delay a copy of the signal, so their nets serve only where no
# other net carries it.
proc function_net {function polarity point} {
  set best ""
  set best_distance 1e18
  foreach entry $::function_nets($function) {
    lassign $entry name sense
    set net [$::block findNet $name]
    if {$sense != $polarity || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set here [distance [$iterm getInst] $point]
        if {[string match hold* [[$iterm getInst] getName]]} {
          set here [expr {$here + 1e9}]
        }
        if {$here < $best_distance} {
          set best $net
          set best_distance $here
        }
      }
    }
  }
  if {$best eq ""} {
    error "b1: no net carries $function in polarity $polarity"
  }
  return $best
}

# ----------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------

source $flow_dir/b1_$level.tcl

puts "b1: [llength $taken] spare cells taken: [lsort $taken]"
puts "b1: [llength $touched] nets touched: [lsort $touched]"

# The touched nets keep their A0 wires here. scripts/def_branch.py cuts
# the pins that left them, and the router adds branches to the pins
# that joined them, in a session of its own (b1_route.tcl).

# ----------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------

set record [open $out_dir/b1_change.txt w]
puts $record "spare_cells [llength $taken]"
foreach name [lsort $taken] {
  puts $record "spare $name [[[$block findInst $name] getMaster] getName]"
}
puts $record "nets_touched [llength $touched]"
foreach name [lsort $touched] {
  puts $record "net $name"
}

# RTL registers of the change and the flops that hold them, for the
# equivalence proof
foreach entry $registers {
  puts $record "register $entry"
}
close $record

save_stage b1_patched
