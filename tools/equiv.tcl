# ----------------------------------------------------------------------
# equiv.tcl
# Equivalence of a level's netlist against its RTL
# ----------------------------------------------------------------------

package require json

# Arguments: level, netlist, output folder, synthesis folder
lassign $argv level netlist out_dir synth_dir
if {$level eq "" || $netlist eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh equiv.tcl LEVEL NETLIST OUTDIR ?SYNTHDIR?"
  exit 5
}
if {$synth_dir eq ""} {
  set synth_dir [file dirname $netlist]
}
set root [file dirname [file dirname [file normalize [info script]]]]
set threads 4
if {[info exists ::env(TOOL_THREADS)]} {
  set threads $::env(TOOL_THREADS)
}

set channel [open $root/designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set sources [lmap name [dict get $design files] {file join $root $name}]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

source $root/tools/libraries.tcl

# ----------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------

# The checker refuses paths through links and inputs beside the job, so
# it runs in the resolved folder with every input one level down.
file mkdir $out_dir
set work [exec realpath $out_dir]
foreach old [glob -nocomplain $work/in $work/*.json $work/*.log $work/*.yaml $work/eqcheck.work.*] {
  file delete -force $old
}
file mkdir $work/in $work/in/lib

set libraries {}
foreach library $liberty_files {
  set name [file tail $library]
  if {[file extension $library] eq ".gz"} {
    set name [file rootname $name]
    exec gzip -dc $library > $work/in/lib/$name
  } else {
    file copy $library $work/in/lib/$name
  }
  lappend libraries '[file join in lib $name]'
}

file copy $synth_dir/stages $work/in/stages

# ----------------------------------------------------------------------
# Netlists without scan outputs
# ----------------------------------------------------------------------

# Stitched chains drive scan_out, which the RTL ties low, so the port is
# taken off both sides and compared nowhere.
proc copy_without_scan_out {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {![regsub {(\mmodule\s+\S+\s*\([^;]*?)\mscan_out\s*,\s*} $text {\1} text]} {
    regsub {(\mmodule\s+\S+\s*\([^;]*?),\s*scan_out(\s*\))} $text {\1\2} text
  }
  regsub {\moutput\s*(\[[^\]]*\])?\s*scan_out\s*;} $text {wire \1 scan_out;} text
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

# A netlist other than the synthesized one is proved in two steps: the
# RTL against synthesis, then synthesis against it with paired registers.
# One search from the RTL through a placed tile did not end in 31 minutes.
set synthesized [exec realpath $synth_dir/synth.v]
set two_steps [expr {[exec realpath $netlist] ne $synthesized}]
copy_without_scan_out $netlist $work/in/net.v
if {$two_steps} {
  copy_without_scan_out $synthesized $work/in/synth.v
}

# ----------------------------------------------------------------------
# Registers of a metal-only change
# ----------------------------------------------------------------------

# A metal-only change gives RTL registers to spare or freed flops, whose
# instance names stay. Each line 'register RTL_NAME INSTANCE [inverted]'
# of the change's record renames the instance, in the proof's copy of the
# netlist, to the synthesized register of that RTL name, so that the two
# pair one to one. Its scan input is tied low in the copy: scan_en is
# held at 0 here, and the chains are proved by the scan shift simulation.
set inverted 0
if {[info exists ::env(EQUIV_REGISTER_MAP)] && $::env(EQUIV_REGISTER_MAP) ne ""} {
  set channel [open $::env(EQUIV_REGISTER_MAP)]
  set records [read $channel]
  close $channel
  set channel [open $work/in/synth.v]
  set golden [read $channel]
  close $channel
  set channel [open $work/in/net.v]
  set candidate [read $channel]
  close $channel

  set mapped 0
  foreach line [split $records \n] {
    if {[lindex $line 0] ne "register"} {
      continue
    }
    lassign $line -> rtl_name instance sense

    # The layout database keeps a backslash before each bracket
    set instance [string map {\\ {}} $instance]

    # The synthesized register is named RTL_NAME$KIND, escaped where the
    # name holds a dot or a bracket
    set at [string first "\\$rtl_name\$" $golden]
    if {$at < 0} {
      set at [string first " $rtl_name\$" $golden]
      if {$at >= 0} {
        incr at
      }
    }
    if {$at < 0 || ![regexp {^\S+} [string range $golden $at [expr {$at + 300}]] golden_name]} {
      puts stderr "equivalence: no synthesized register of $rtl_name"
      exit 5
    }

    # The flop's declaration, from its name to the closing semicolon
    set token " $instance "
    if {[string first $token $candidate] < 0} {
      set token " \\$instance "
    }
    set at [string first $token $candidate]
    if {$at < 0} {
      puts stderr "equivalence: no flop $instance in the netlist"
      exit 5
    }
    set stop [string first ";" $candidate $at]
    set cell [string range $candidate $at $stop]
    if {![regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} cell]} {
      puts stderr "equivalence: flop $instance has no scan input"
      exit 5
    }
    set cell " $golden_name [string range $cell [string length $token] end]"
    set candidate [string replace $candidate $at $stop $cell]
    if {$sense eq "inverted"} {
      set inverted 1
    }
    incr mapped
  }
  set channel [open $work/in/net.v w]
  puts -nonewline $channel $candidate
  close $channel
  puts "equivalence: $mapped registers of the change named as synthesized"
}

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

set reference [list gatesyn ref --top $top --threads $threads --remove-port scan_out \
  -o $work/in/ref.v --findings $work/in/ref.findings]
foreach library $liberty_files {
  lappend reference --lib $library
}
if {$top eq "ids_slice"} {
  lappend reference --blackbox ids_tile --blackbox ids_update
}
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

set candidate [expr {$two_steps ? "in/synth.v" : "in/net.v"}]
set fill [list \
  @TOP@       $top \
  @CANDIDATE@ $candidate \
  @LIBERTY@   [join $libraries ", "] \
  @CLOCKS@    [join [lmap clock $clocks {string cat ' $clock '}] ", "] \
  @THREADS@   $threads]

proc write_job {template target fill several_clocks} {
  set channel [open $template]
  set job [string map $fill [read $channel]]
  close $channel

  # Several clocks leave glitches and crossings to the crossing checks
  if {$several_clocks && ![string match "*control_rule:*" $job]} {
    append job "control_rule: off\n"
  }

  set channel [open $target w]
  puts -nonewline $channel $job
  close $channel
}

set several_clocks [expr {[llength $clocks] > 1}]
write_job $root/tools/equiv.yaml $work/job.yaml $fill $several_clocks
if {$two_steps} {
  write_job $root/tools/equiv_netlist.yaml $work/job_netlist.yaml $fill $several_clocks

  # A flop that holds the complement of its RTL register pairs with it
  if {$inverted} {
    set channel [open $work/job_netlist.yaml a]
    puts $channel "polarity: either"
    puts $channel "controls: plain"
    close $channel
  }
}

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

proc run_job {job} {
  if {[catch {exec eqcheck --config $job >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [lindex $code 2]
    }
    puts stderr $message
    return 5
  }
  return 0
}

cd $work
if {$two_steps} {
  set status [run_job job.yaml]
  puts "equivalence $level, RTL against synthesis: exit $status"
  if {$status == 0} {
    set status [run_job job_netlist.yaml]
    puts "equivalence $level, synthesis against netlist: exit $status"
  }
} else {
  set status [run_job job.yaml]
}
puts "equivalence $level: exit $status (0 is a pass)"
exit $status
