# ----------------------------------------------------------------------
# b1_ids_update.tcl
# Ties-to-even rounding by rewiring the update partition
# ----------------------------------------------------------------------

# A0 increments on guard & (~sign | sticky), B1 on guard & (sticky | lsb),
# where lsb is the RTL's round_lsb, a copy of round_quotient[0]. The sign
# register feeds nothing but that term, so it becomes round_lsb: its D
# input moves to round_quotient[0]'s D net, on the same gated clock. The
# increment logic then needs ~lsb where it read sign. A0 made sign by an
# inverter on the register's QN, so that inverter's loads move to the QN
# itself (~lsb), and the inverter is left without loads. A load that read
# QN directly (~sign) would need lsb, which a spare inverter gives. The
# carry chain behind round_quotient[0] keeps its loads, and the sign
# register stays in its scan chain.

proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

foreach component {0 1 2} {
  set prefix "u_mix.g_component\[$component\]"
  set sign [$block findInst "$prefix.round_sign\$_DFF_P_"]
  set lsb  [$block findInst "$prefix.round_quotient\[0\]\$_DFF_P_"]
  if {$sign eq "NULL" || $lsb eq "NULL"} {
    error "b1: rounding registers of component $component not found"
  }
  set sign_low [[$sign findITerm QN] getNet]

  # Functional loads of ~sign, before the register changes
  set loads {}
  foreach iterm [$sign_low getITerms] {
    if {[$iterm isInputSignal] && ![scan_only $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "b1: no functional load on [$sign_low getName]"
  }

  connect_pin $sign D [[$lsb findITerm D] getNet]
  lappend registers [list "$prefix.round_lsb" [$sign getName]]

  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          connect_pin [$load getInst] [[$load getMTerm] getName] $sign_low
        }
      }
    } else {
      set inverter [take_spare inv [$inst getLocation]]
      connect_pin $inverter A $sign_low
      connect_pin $inst [[$iterm getMTerm] getName] [output_net $inverter Y b1_round_lsb$component]
    }
  }
}
