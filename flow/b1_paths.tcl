# ----------------------------------------------------------------------
# b1_paths.tcl
# Worst paths through the nets that B1 touches
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage final
read_constraints
read_spef $out_dir/final.spef

# A0's run reads B1's record
set names {}
set record_path [expr {[info exists ::env(B1_RECORD)] ? $::env(B1_RECORD) : "$out_dir/b1_change.txt"}]
set record [open $record_path]
foreach line [split [read $record] "\n"] {
  if {[lindex $line 0] eq "net"} {
    lappend names [lindex $line 1]
  }
}
close $record

# ----------------------------------------------------------------------
# Each touched net
# ----------------------------------------------------------------------

set report [open $out_dir/b1_paths.txt w]
puts $report [format "%-26s %10s %10s  %s" net "setup (ps)" "hold (ps)" "setup endpoint"]
set worst ""
set worst_slack 1e9
foreach name [lsort $names] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts $report [format "%-26s %10s %10s  %s" $name - - "not in this layout"]
    continue
  }
  set late  [find_timing_paths -through $net -path_delay max]
  set early [find_timing_paths -through $net -path_delay min]
  if {[llength $late] == 0} {
    puts $report [format "%-26s %10s %10s  %s" $name - - "no timed path"]
    continue
  }
  set setup [get_property $late slack]
  set hold  [expr {[llength $early] ? [get_property $early slack] : "nan"}]
  set endpoint [get_full_name [get_property $late endpoint]]
  puts $report [format "%-26s %10.1f %10.1f  %s" $name $setup $hold $endpoint]
  if {$setup < $worst_slack} {
    set worst_slack $setup
    set worst $name
  }
}
close $report

report_checks -through [get_nets $worst] -path_delay max -fields {slew capacitance fanout} -digits 1 \
  > $out_dir/b1_paths_worst.rpt
puts "b1 paths: [llength $names] touched nets, worst setup through $worst at [format %.1f $worst_slack] ps"
