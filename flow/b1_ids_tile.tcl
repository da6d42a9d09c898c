# ----------------------------------------------------------------------
# b1_ids_tile.tcl
# Sticky j-side overflow flag from tile spare cells
# ----------------------------------------------------------------------

# The flag is set when a j-side write saturates any component:
#
#   jside_write        <= rst_n_q & add_valid & add_jside
#   jside_saturated[c] <= jside_write & saturated[c]
#   overflow_flag      <= rst_n_q & (overflow_flag | jside_saturated != 0)
#
# A0 dropped the j-side register of ids_tile_jacc, because nothing read
# it, so a spare flop takes the write's j-side bit from the D input of
# the pending_valid register, which already holds the core reset. The
# saturation of each component is registered before the three are
# combined, because it settles late in the accumulate cycle.

set candidates {}
foreach component {0 1 2} {
  foreach function [list overflow_up$component overflow_down$component] {
    foreach entry $function_nets($function) {
      lassign $entry name polarity
      if {$polarity} {
        lappend candidates [$block findNet $name]
      }
    }
  }
}
set change [net_centre $candidates]

# ----------------------------------------------------------------------
# Pending j-side write
# ----------------------------------------------------------------------

set pending_set [[[$block findInst {u_jacc.pending_valid$_SDFF_PP0_}] findITerm D] getNet]
set jside_low   [function_net jside_stage 0 $change]

set inverter [take_spare inv $change]
connect_pin $inverter A $pending_set
set pending_low [output_net $inverter Y b1_pending_set_n]

set gate [take_spare nor $change]
connect_pin $gate A $pending_low
connect_pin $gate B $jside_low
set jside_next [output_net $gate Y b1_jside_write_next]

set jside_flop [take_spare flop $change]
connect_pin $jside_flop D $jside_next
lappend registers [list u_jacc.jside_write [$jside_flop getName]]
set inverter [take_spare inv [$jside_flop getLocation]]
connect_pin $inverter A [[$jside_flop findITerm QN] getNet]
set jside_write [output_net $inverter Y b1_jside_write]

# ----------------------------------------------------------------------
# Saturation of each component on a j-side write
# ----------------------------------------------------------------------

set saturated_low {}
foreach component {0 1 2} {
  set up   [function_net overflow_up$component 1 $change]
  set down [function_net overflow_down$component 1 $change]
  set point [net_centre [list $up $down]]
  set gate [take_spare ao $point]
  connect_pin $gate A1 $jside_write
  connect_pin $gate A2 $up
  connect_pin $gate B1 $jside_write
  connect_pin $gate B2 $down
  set flop [take_spare flop [$gate getLocation]]
  connect_pin $flop D [output_net $gate Y b1_jside_saturated_next$component]
  lappend registers [list "u_jacc.jside_saturated\[$component\]" [$flop getName]]
  lappend saturated_low [[$flop findITerm QN] getNet]
}

# ----------------------------------------------------------------------
# Flag
# ----------------------------------------------------------------------

# D = ~(~flag & ~set | ~rst_n_q): held, set, and cleared by core reset.
# The status port's buffer, tied low in A0, takes the flag. It stands by
# the port, about 110 um from the change, and B1's wires stay on M2 and
# M3, which x1 spares can't drive that far inside the port's output
# budget. So the flag register and its hold gate are spares by the port
# buffer, and the long wire carries the set term, a path of a whole
# cycle between registers.
set port_buffer [[[[$block findBTerm seq_overflow] getNet] getFirstOutput] getInst]
set here [$port_buffer getLocation]
set flag_flop [take_spare flop $here]
set flag_low  [[$flag_flop findITerm QN] getNet]

# spare_48_nand's B pin lies under its group's tie wire, which stays for
# the group's other spares, and under neighbours' M2 on every other
# track, so the router finds no access to it (DRT-0073)
lappend passed spare_48_nand
set gate [take_spare nand $change]
connect_pin $gate A [lindex $saturated_low 0]
connect_pin $gate B [lindex $saturated_low 1]
set saturated_01 [output_net $gate Y b1_saturated_01]

set inverter [take_spare inv $change]
connect_pin $inverter A [lindex $saturated_low 2]
set saturated_2 [output_net $inverter Y b1_saturated_2]

set nor [take_spare nor $change]
connect_pin $nor A $saturated_01
connect_pin $nor B $saturated_2
set no_set [output_net $nor Y b1_overflow_set_n]

set reset [function_net core_reset 0 $here]
set gate [take_spare aoi $here]

# A NOR2x1 drives the 110 um run to the hold gate at 360 ps of slew
# (limit 320), so two spare inverters split it in thirds
lassign [$nor getLocation] x0 y0
lassign [$gate getLocation] x1 y1
set inverter [take_spare inv [list [expr {$x0 + ($x1 - $x0) / 3}] [expr {$y0 + ($y1 - $y0) / 3}]]]
connect_pin $inverter A $no_set
set set_term [output_net $inverter Y b1_overflow_set]
set inverter [take_spare inv [list [expr {$x0 + 2 * ($x1 - $x0) / 3}] [expr {$y0 + 2 * ($y1 - $y0) / 3}]]]
connect_pin $inverter A $set_term
set no_set [output_net $inverter Y b1_overflow_set_n_far]

connect_pin $gate A1 $flag_low
connect_pin $gate A2 $no_set
connect_pin $gate B1 $reset
connect_pin $gate B2 $reset
connect_pin $flag_flop D [output_net $gate Y b1_overflow_next]
lappend registers [list seq_overflow [$flag_flop getName]]

set inverter [take_spare inv [$flag_flop getLocation]]
connect_pin $inverter A $flag_low
connect_pin $port_buffer A [output_net $inverter Y b1_overflow_flag]
