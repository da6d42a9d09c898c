# ----------------------------------------------------------------------
# memory_slacks.tcl
# Clock advance and slacks of each partition memory
# ----------------------------------------------------------------------

set stage final
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}

if {[string match ids_slice* $::env(FLOW_LEVEL)]} {
  error "memory slacks are read in a partition, not in $::env(FLOW_LEVEL)"
}

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]

set report_file $out_dir/memory_slacks_$stage.rpt
if {[info exists ::env(REPORT_OUT)]} {
  set report_file $::env(REPORT_OUT)
}

# Scan enable stays at 0, so that these are the functional slacks
load_stage $stage
read_constraints

set spef $out_dir/$stage.spef
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Rising clock arrival at a pin in one corner, midway between the early
# and late arrival, so that the derates cancel in a difference
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst path of one kind in one corner, which must exist
proc worst_path {option pins delay corner} {
  set path [lindex [find_timing_paths $option $pins -path_delay $delay -scenes $corner] 0]
  if {$path eq ""} {
    error "no $delay path $option [get_full_name [lindex $pins 0]] and its neighbours in $corner"
  }
  return $path
}

# Names without the netlist's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
if {[llength $memories] == 0} {
  error "no memories in $out_dir/$stage.odb"
}

set rows        {}
set pin_rows    {}
set clock_rows  {}
foreach name [lsort $memories] {
  set memory [get_cells $name]
  set clocks  {}
  set inputs  {}
  set outputs {}
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin is_clock]} {
      lappend clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  if {[llength $clocks] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
    error "$name has [llength $clocks] clock, [llength $inputs] input and [llength $outputs] output pins"
  }

  # Clock pins
  set memory_clock {}
  foreach corner $corners {
    set arrivals {}
    foreach pin $clocks {
      set arrival [clock_arrival $pin $corner]
      lappend arrivals $arrival
      dict lappend clock_rows [plain [get_full_name $pin]] $arrival
    }
    dict set memory_clock $corner [mean $arrivals]
  }

  # Registers that launch into the inputs
  set launchers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend launchers $pin
  }
  if {[llength $launchers] == 0} {
    error "no register launches into $name"
  }
  set launch_clock {}
  foreach corner $corners {
    dict set launch_clock $corner [mean [lmap pin $launchers {clock_arrival $pin $corner}]]
  }

  # Slacks at the inputs and from the outputs
  set setup_in   [worst_path -to      $inputs  max slow]
  set hold_in    [worst_path -to      $inputs  min fast]
  set setup_out  [worst_path -through $outputs max slow]
  set hold_out   [worst_path -through $outputs min fast]

  # The hold check that the timer applies at each input at FF, which is
  # the view's hold_rising table at that pin's slews
  set margins {}
  foreach pin $inputs {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
    if {$path ne ""} {
      lappend margins [sta::time_sta_ui [$path margin]]
    }
  }
  if {[llength $margins] == 0} {
    error "no hold check on the inputs of $name at FF"
  }
  set margin_low  [tcl::mathfunc::min {*}$margins]
  set margin_high [tcl::mathfunc::max {*}$margins]
  set margin_text [format %.1f $margin_high]
  if {$margin_high - $margin_low > 0.05} {
    set margin_text [format %.1f-%.1f $margin_low $margin_high]
  }

  set short [regsub {\.u_macro$} [plain $name] {}]
  lappend rows [list $short \
    [dict get $memory_clock slow] [dict get $launch_clock slow] \
    [expr {[dict get $launch_clock slow] - [dict get $memory_clock slow]}] \
    [expr {[dict get $launch_clock fast] - [dict get $memory_clock fast]}] \
    [get_property $setup_in slack] [get_property $hold_in slack] $margin_text \
    [get_property $setup_out slack] [get_property $hold_out slack] [llength $launchers]]

  # Launch clock of the worst FF hold path, at its register's clock pin
  set start  [get_property $hold_in startpoint]
  set launch port
  if {![$start is_top_level_port]} {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch [format %.1f [clock_arrival $pin fast]]
      }
    }
  }
  lappend pin_rows [list $short [plain [get_full_name [get_property $hold_in endpoint]]] \
    [plain [get_full_name $start]] $launch [llength $margins] [llength $inputs]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lines {}
lappend lines "level $level, stage $stage"
lappend lines ""
lappend lines "Clock arrivals are the middle of the early and late arrival, and a"
lappend lines "memory with two clock pins takes their mean. The launch figure is the"
lappend lines "mean over the flops whose paths reach the memory's inputs, memories"
lappend lines "left out, and the advance is that mean less the memory's arrival,"
lappend lines "positive where the memory is clocked earlier. The library hold is the"
lappend lines "check margin that the timer applies on the worst FF hold path to each"
lappend lines "input, taken from the memory's typical view. Times in ps."
lappend lines ""

set row "%-16s %9s %9s %10s %10s %9s %9s %9s %10s %10s %8s"
set header [format $row memory clock_ss launch_ss advance_ss advance_ff \
  setup_in hold_in hold_lib setup_out hold_out flops]
lappend lines $header
lappend lines [format $row "" "" "" "" "" ss ff ff ss ff ""]
lappend lines [string repeat - [string length $header]]
foreach entry $rows {
  lassign $entry short clock launch advance advance_fast setup hold margin setup_out hold_out count
  lappend lines [format $row $short [format %.1f $clock] [format %.1f $launch] \
    [format %+.1f $advance] [format %+.1f $advance_fast] [format %.1f $setup] [format %.1f $hold] \
    $margin [format %.1f $setup_out] [format %.1f $hold_out] $count]
}

lappend lines ""
lappend lines "Worst FF hold path into each memory, with the inputs that have a"
lappend lines "hold check at FF out of all inputs"
lappend lines ""
set row "%-16s %-16s %-48s %9s %8s"
set header [format $row memory endpoint startpoint launch_ff checked]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach entry $pin_rows {
  lassign $entry short end start launch checked count
  lappend lines [format $row $short [regsub {^.*/} $end {}] $start $launch "$checked/$count"]
}

lappend lines ""
lappend lines "Clock pins"
lappend lines ""
set row "%-40s %9s %9s"
set header [format $row pin ss ff]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach pin [lsort [dict keys $clock_rows]] {
  lassign [dict get $clock_rows $pin] slow fast
  lappend lines [format $row $pin [format %.1f $slow] [format %.1f $fast]]
}

set lines [lmap line $lines {string trimright $line}]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
