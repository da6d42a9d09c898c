# ----------------------------------------------------------------------
# hold_causes.tcl
# Hold buffers of one routed level by cause
# ----------------------------------------------------------------------

set stage final
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}

set corners {slow fast}
set ::clock_tree_built 1
set is_top [string match ids_slice* $::env(FLOW_LEVEL)]
if {$is_top} {
  source [file join [file dirname [info script]] .. flow slice common.tcl]
} else {
  source [file join [file dirname [info script]] .. flow common.tcl]
}

set report_file $out_dir/hold_causes_$stage.rpt
if {[info exists ::env(REPORT_OUT)]} {
  set report_file $::env(REPORT_OUT)
}

load_stage $stage
read_constraints

# Repair ran with scan enable free, so the chains' shift paths are timed
# here as repair saw them
free_scan_enable

set spef $out_dir/$stage.spef
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# Adds figures to a dictionary entry, column by column
proc tally {name key args} {
  upvar $name table
  set sums $args
  if {[dict exists $table $key]} {
    set sums [lmap old [dict get $table $key] new $args {expr {$old + $new}}]
  }
  dict set table $key $sums
}

set hold_area    0.0
set hold_masters [dict create]
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set hold_buffers [$inst getName] $area
  tally hold_masters [$master getName] 1 $area
  set hold_area [expr {$hold_area + $area}]
}
set hold_count [dict size $hold_buffers]
if {$hold_count == 0} {
  error "no hold buffers in $out_dir/$stage.odb"
}

proc is_hold {inst} {
  return [dict exists $::hold_buffers [$inst getName]]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? {output} : {input}}]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "net [$net getName] has no driver"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# A chain starts at a hold buffer that anything else drives and takes in
# every hold buffer behind it, branches included, so that each buffer
# belongs to exactly one chain. Its loads are the first pins past it
# that are not hold buffers.
set chains {}
dict for {name area} $hold_buffers {
  set head   [$block findInst $name]
  lassign [net_driver [[signal_pin $head 0] getNet]] kind driver
  if {$kind eq "pin" && [is_hold [$driver getInst]]} {
    continue
  }

  set members {}
  set loads   {}
  set queue   [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lappend members [$inst getName]
    set net [[signal_pin $inst 1] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] drives no net"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [get_ports [$bterm getName]]
      }
    }
  }
  if {[llength $loads] == 0} {
    error "hold chain from $name reaches no load"
  }
  lappend chains [list $name $members $loads]
}

# ----------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------

# Names without the netlist's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Kind and name of a path's start or end
proc point_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [plain [get_full_name $pin]]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return [list block [plain [$inst getName]]]
  }
  return [list register [plain [$inst getName]]]
}

# Cause of a path, and the port that it meets, if any
proc path_cause {start end} {
  lassign [point_kind $start] start_kind start_name
  lassign [point_kind $end]   end_kind   end_name
  if {$::is_top} {
    if {$end_kind eq "block"} {
      return [list "partition input $end_name" {}]
    }
    if {$end_kind eq "port"} {
      return [list "top output port" $end_name]
    }
    if {$start_kind eq "port"} {
      return [list "top port register" $start_name]
    }
    if {$start_kind eq "block"} {
      return [list "flop from partition output" {}]
    }
    return [list rest {}]
  }
  if {$end_kind eq "block"} {
    return [list "memory input $end_name" {}]
  }
  if {$end_kind eq "port"} {
    return [list "output port" $end_name]
  }
  if {$start_kind eq "port"} {
    return [list "input port" $start_name]
  }
  return [list rest {}]
}

# Each load is judged by the path with the least hold slack through it,
# at either corner. A chain whose loads reach more than one cause counts
# under the load with the least slack, since that load set its length.
set causes      [dict create]
set mixed       [dict create]
set port_groups [dict create]
set scan        [dict create]
foreach chain $chains {
  lassign $chain name members loads
  set worst_slack 1e30
  set load_causes {}
  foreach load $loads {
    if {[$load is_top_level_port]} {
      set path [lindex [find_timing_paths -to $load -path_delay min] 0]
    } else {
      set path [lindex [find_timing_paths -through $load -path_delay min] 0]
    }
    if {$path eq ""} {
      error "no timed hold path through [get_full_name $load], a load of the chain from $name"
    }
    set found [path_cause [get_property $path startpoint] [get_property $path endpoint]]
    lappend load_causes [lindex $found 0]
    set slack [get_property $path slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      lassign $found worst_cause worst_port
      set worst_end [get_property $path endpoint]
    }
  }

  set area 0.0
  foreach member $members {
    set area [expr {$area + [dict get $hold_buffers $member]}]
  }
  tally causes $worst_cause 1 [llength $members] $area

  set load_causes [lsort -unique $load_causes]
  if {[llength $load_causes] > 1} {
    set key [join [lmap cause $load_causes {regsub {^(memory|partition) input } $cause {}}] " + "]
    tally mixed $key 1 [llength $members]
  }

  if {$worst_port ne ""} {
    tally port_groups [list $worst_cause [regsub {\[[0-9]+\]$} $worst_port {}]] 1 [llength $members]
  }
  if {$worst_cause eq "rest" && ![$worst_end is_top_level_port]} {
    tally scan [expr {[get_property $worst_end name] eq "SI" ? "scan input (SI)" : "other pins"}] 1 [llength $members]
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [plain [$inst getName]]
  }
}
if {$is_top} {
  set order [lmap name [lsort $blocks] {string cat "partition input " $name}]
  lappend order {top port register} {flop from partition output} {top output port} rest
} else {
  set order [lmap name [lsort $blocks] {string cat "memory input " $name}]
  lappend order {input port} {output port} rest
}
foreach cause [dict keys $causes] {
  if {$cause ni $order} {
    error "cause $cause has no row"
  }
}

set rule [string repeat - 72]
set row  "%-44s %8s %8s %10s"
set pair "%-44s %8s %8s"
set lines {}
lappend lines "level $level, stage $stage, $hold_count hold buffers in [llength $chains] chains"
lappend lines ""
lappend lines "A chain is every hold buffer behind one driver. Each load past it is"
lappend lines "judged by the path with the least hold slack through that load, at"
lappend lines "either corner, and the chain counts under the cause of its load with"
lappend lines "the least slack. Scan enable is left free, as it was during repair."
lappend lines ""
lappend lines [format $row cause chains buffers area_um2]
lappend lines $rule
set totals {0 0 0.0}
foreach cause $order {
  set figures {0 0 0.0}
  if {[dict exists $causes $cause]} {
    set figures [dict get $causes $cause]
  }
  lassign $figures count buffers area
  lappend lines [format $row $cause $count $buffers [format %.2f $area]]
  set totals [lmap old $totals new $figures {expr {$old + $new}}]
}
lassign $totals total_chains total_buffers total_area
lappend lines $rule
lappend lines [format $row total $total_chains $total_buffers [format %.2f $total_area]]

# Every buffer must fall under exactly one cause
if {$total_buffers != $hold_count || $total_chains != [llength $chains]} {
  error "causes hold $total_buffers buffers in $total_chains chains, the level has $hold_count in [llength $chains]"
}
if {abs($total_area - $hold_area) > 0.01} {
  error "causes hold [format %.2f $total_area] um2, the level's hold buffers [format %.2f $hold_area] um2"
}

lappend lines ""
lappend lines "Cell types"
lappend lines ""
lappend lines [format "%-44s %8s %10s" cell buffers area_um2]
lappend lines $rule
foreach master [lsort [dict keys $hold_masters]] {
  lassign [dict get $hold_masters $master] count area
  lappend lines [format "%-44s %8d %10.2f" $master $count $area]
}

lappend lines ""
lappend lines "Port causes by port"
lappend lines ""
lappend lines [format $pair "cause, port" chains buffers]
lappend lines $rule
if {[dict size $port_groups] == 0} {
  lappend lines "none"
}
foreach key [lsort [dict keys $port_groups]] {
  lassign [dict get $port_groups $key] count buffers
  lappend lines [format $pair [join $key ", "] $count $buffers]
}

lappend lines ""
lappend lines "Rest by endpoint pin"
lappend lines ""
lappend lines [format $pair endpoint chains buffers]
lappend lines $rule
if {[dict size $scan] == 0} {
  lappend lines "none"
}
foreach key [lsort [dict keys $scan]] {
  lassign [dict get $scan $key] count buffers
  lappend lines [format $pair $key $count $buffers]
}

lappend lines ""
lappend lines "Chains whose loads reach more than one cause, counted above under"
lappend lines "the load with the least hold slack"
lappend lines ""
set width 44
foreach key [dict keys $mixed] {
  set width [expr {max($width, [string length $key])}]
}
lappend lines [format "%-${width}s %8s %8s" causes chains buffers]
lappend lines [string repeat - [expr {$width + 18}]]
if {[dict size $mixed] == 0} {
  lappend lines "none"
}
foreach key [lsort [dict keys $mixed]] {
  lassign [dict get $mixed $key] count buffers
  lappend lines [format "%-${width}s %8d %8d" $key $count $buffers]
}

set lines [lmap line $lines {string trimright $line}]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
