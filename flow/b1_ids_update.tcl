# ----------------------------------------------------------------------
# b1_ids_update.tcl
# Ties-to-even rounding from update spare cells
# ----------------------------------------------------------------------

# A0 increments on guard & (~sign | sticky), B1 on guard & (sticky | lsb),
# where lsb is the RTL's round_lsb, a copy of round_quotient[0]. The sign
# register feeds nothing but that term, so it becomes round_lsb held in
# the complement: a spare inverter takes the D input of round_quotient[0]
# to the D input of round_sign, and its QN gives lsb where it gave ~sign.
# Both registers sit on the same gated clock. The carry chain behind
# round_quotient[0] keeps its loads, and the sign register stays in its
# scan chain.

foreach component {0 1 2} {
  set prefix "u_mix.g_component\[$component\]"
  set sign [$block findInst "$prefix.round_sign\$_DFF_P_"]
  set lsb  [$block findInst "$prefix.round_quotient\[0\]\$_DFF_P_"]
  if {$sign eq "NULL" || $lsb eq "NULL"} {
    error "b1: rounding registers of component $component not found"
  }
  if {[[$sign findITerm CLK] getNet] ne [[$lsb findITerm CLK] getNet]} {
    puts "b1: component $component, round_sign and round_quotient\[0\] sit on different leaves of one gated clock"
  }

  set inverter [take_spare inv [$sign getLocation]]
  connect_pin $inverter A [[$lsb findITerm D] getNet]
  connect_pin $sign D [output_net $inverter Y b1_round_lsb_next_n$component]
  lappend registers [list "$prefix.round_lsb" [$sign getName] inverted]
}
