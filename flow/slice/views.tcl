# ----------------------------------------------------------------------
# views.tcl
# Partition abstract and timing view
# ----------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set from_dir $::env(FLOW_OUT)
set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold at the top.
set_thread_count 4
file mkdir $view_dir

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "corner must be slow, typical or fast, not '$corner'"
}
set tag [dict get $corner_tags $corner]

# Where the kit has two issues of one group, the first is read, as the
# partition's own flow and the timing sign-off read it
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set issues [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    read_liberty [lindex $issues 0]
  }
}

# Memories have a typical view only, derated in the partition's SDC
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# The slice's own view takes in its partitions' views of the same corner
# (a revision's partitions sit in folders with its suffix, _b1)
if {$level eq "ids_slice"} {
  set partition_dir [file dirname $from_dir]
  set suffix [expr {[info exists ::env(PARTITION_SUFFIX)] ? $::env(PARTITION_SUFFIX) : ""}]
  foreach partition {ids_tile ids_update} {
    read_liberty $partition_dir/$partition$suffix/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------
# Latest database
# ----------------------------------------------------------------------

# The most advanced stage that holds a legal placement; earlier stages
# are never used, since their cells overlap.
set stages {final routed cts placed}
if {[info exists ::env(VIEW_STAGES)]} {
  set stages $::env(VIEW_STAGES)
}
set latest ""
foreach stage $stages {
  if {[file exists $from_dir/$stage.odb]} {
    set latest $from_dir/$stage.odb
    break
  }
}
if {$latest eq ""} {
  error "no database of the stages $stages in $from_dir"
}
puts "views of $level from $latest at the $corner corner"
read_db $latest

set block [ord::get_db_block]

# A clock port that drives buffers rather than registers has its tree
set clock_tree 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set clock_tree 1
  }
}
set ::clock_tree_built $clock_tree

# ----------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------

# The driving cell would be counted into every arc of the model (25 ps
# on clock-to-output), so a run-time copy of the SDC leaves it out.
set sdc_in  [open $::env(FLOW_SDC)]
set sdc_out [open $view_dir/${level}_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_dir/${level}_views.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer sees extracted wires only once they are read back from SPEF
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/${level}_$corner.spef
  read_spef $view_dir/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# Every layer that the level uses is closed over its whole area, so a
# partition is crossed at the top only above M5, and the slice in the
# chip only above M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
