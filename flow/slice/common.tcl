# ----------------------------------------------------------------------
# common.tcl
# Slice top views, settings and stage procedures
# ----------------------------------------------------------------------

set level     $::env(FLOW_LEVEL)
set out_dir   $::env(FLOW_OUT)
set view_root build
if {[info exists ::env(FLOW_VIEWS)]} {
  set view_root $::env(FLOW_VIEWS)
}
set platform  $::env(FLOW_HOME)/platforms/asap7

# A grade's top (ids_slice_1100) builds the same module from its own
# partitions' views, in the folders with its suffix
set design_top   ids_slice
set grade_suffix [regsub {^ids_slice} $level {}]

set_thread_count 4

# ----------------------------------------------------------------------
# Kit and partition views
# ----------------------------------------------------------------------

set partitions {ids_tile ids_update}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach partition $partitions {
  read_lef $view_root/$partition$grade_suffix/$partition.lef
}

# Placement stages time SS alone. The clock tree and later stages set
# corners to {slow fast} before they source this file, so that hold is
# repaired at FF in the same session.
if {![info exists corners]} {
  set corners slow
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Where the kit has two issues of one group, the first is read, as the
# timing sign-off reads it
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag   [dict get $corner_tags $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scope [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach partition $partitions {
    read_liberty {*}$scope $view_root/$partition$grade_suffix/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------
# Floorplan settings
# ----------------------------------------------------------------------

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set row_height  0.27
set site_width  0.054
set track_pitch 0.048
set track_start 0.012

# Die edge to core, and the widest channel between partitions
set core_margin 1.08
set channel_max 12.0

# North band above the update partition, for the port registers
set band_height 15.0

# Row keep-out around each partition
set halo_x 1.08
set halo_y 0.54

# Well taps, against the 30 um tap rule
set tap_distance 20

# Signals from M2, so that M1 stays fixed in a metal-only change.
# Partitions close M1 to M5, so the top crosses them on M6 and M7.
set signal_layers M2-M7
set clock_layers  M4-M7
set north_pin_layer M5
set west_pin_layer  M4

# ----------------------------------------------------------------------
# Power grid settings
# ----------------------------------------------------------------------

set m3_width  0.234
set m3_pitch  5.4
set m3_offset 1.35

# Each tile draws 55 mA through the V6 and V5 cuts where M6 crosses the
# M7 straps and the partitions' M5 pins. With M6 and M7 every 10.8 um,
# the drop at the partitions read 2.46% on VDD and 3.16% on VSS against
# 1.5%. Both layers now run every 5.4 um at 0.544 um, the widest that
# the deck's maximum width of 0.64 um and the grid's width table allow.
set m6_width  0.544
set m6_pitch  5.4
set m7_width  0.544
set m7_pitch  5.4

# M6 straps keep clear of the partitions' edges (at 0.56, 1.04 to 1.20
# and 1.74 um above a multiple of 2.7 um), where the cuts onto the M5
# pins broke M4 and M5 spacing inside the partitions
set m6_offset 1.1

# Assumed chip grid above the slice: its straps of each net cross the
# M7 mesh every 21.6 um both ways, and each crossing is a feed point.
set feed_pitch 21.6

# V5 and V6 cuts at 78 nm pitch keep the 45 nm cut spacing of the deck
set cut_pitch 0.078

# ----------------------------------------------------------------------
# Placement, scan and spare settings
# ----------------------------------------------------------------------

set place_density 0.60

# Eight-input gates crowd their pins into one narrow cell. Side by side
# the router shorts their M2 wires, so two sites stay free on each side.
set padded_cells {AO331x* AO332x* OA331x* OA332x*}

# The share is taken of the cells at the spare stage. The tree, repair
# and hold buffers grow the top's cells by about a sixth after it, so
# 2 % there left 1.99 % of the routed top's cell area in spares.
set spare_share 0.025
set spare_reach 15.0

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL* TIEHI* TIELO*}

# ----------------------------------------------------------------------
# Clock tree and routing settings
# ----------------------------------------------------------------------

set clock_root_cell    BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A partition whose registers' middle comes earlier than the top's own
# by more than the allowance at SS gets buffers before its clock pin
set balance_allowance   15
set balance_buffers_max 3
set balance_buffer_cell BUFx2_ASAP7_75t_R
set balance_reach       3.0

# Hold is aimed past zero at FF, since the partitions' views leave out
# a few picoseconds that flat timing finds at their boundaries
set setup_margin 5
set hold_margin  10

set routing_adjustment 0.15
set route_passes       2

# Global routing stops before detailed routing on a larger setup miss
set setup_stop 10

# Fillers in every threshold flavour, so that each gap takes the
# implant of its neighbours
set filler_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}

if {$grade_suffix ne ""} {
  source [file join [file dirname [info script]] $level.tcl]
}

# ----------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------

proc load_stage {name} {
  read_db $::out_dir/$name.odb
}

proc save_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  write_verilog -remove_cells [concat $::tap_cell $::filler_cells] $::out_dir/$name.v
}

# A query in the SDC that finds nothing stops the stage, so that a
# constraint on a renamed object cannot pass unseen.
proc read_constraints {} {
  set ::empty_queries {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::sdc_$query
    proc ::$query {args} "
      set found \[::sdc_$query {*}\$args\]
      if {\[llength \$found\] == 0 && {-quiet} ni \$args} {
        lappend ::empty_queries \"$query \$args\"
      }
      return \$found
    "
  }
  read_sdc $::env(FLOW_SDC)
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {[llength $::empty_queries] > 0} {
    error "constraints that match nothing: [join $::empty_queries {; }]"
  }

  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

source [file join [file dirname [file normalize [info script]]] .. hold.tcl]

# Microns from database units and back
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Partition instances of one master, by name
proc blocks_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Room for the router beside the densest gates, kept by every later
# legalization
proc pad_dense_cells {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach pattern $::padded_cells {
        if {[string match $pattern [$master getName]]} {
          lappend masters [$master getName]
        }
      }
    }
  }
  set_placement_padding -masters $masters -left 2 -right 2
}

# Scan enable is left free while timing is repaired, so that the chains'
# short paths get hold repair too; the shift constraints time them at
# sign-off.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Worst setup and hold slack at each corner over all path groups, and
# the totals
proc report_corners {} {
  set lines {}
  foreach corner $::corners {
    set scope [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay {*}$scope -format slack_only}
      set slack [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]
      lappend lines [format "%-24s %.1f" ${kind}_wns_${corner}_ps $slack]
    }
  }
  lappend lines [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
  lappend lines [format "%-24s %.1f" hold_tns_ps  [sta::total_negative_slack -min]]
  puts [join $lines \n]
  return $lines
}

# ----------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  set scope [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text {report_arrival {*}$scope -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Earliest and latest insertion delay inside a partition, from its view
proc view_insertion {partition corner} {
  set file [open $::view_root/$partition$::grade_suffix/${partition}_$corner.lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\[^v\]*values\\(\"(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in the $corner view of $partition"
    }
    lappend found $value
  }
  return $found
}

# The top's own registers of each clock, and each partition's clock pin
# with the middle of its insertion range, against the registers' mean
proc report_clock_balance {file_name} {
  set lines {}
  foreach corner $::corners {
    foreach clock {clk ring_clk} {
      set times {}
      foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} {
          continue
        }
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set ::register_mean($clock,$corner) $mean
      lappend lines [format "%-6s %-9s registers %5d  mean %6.1f  min %6.1f  max %6.1f ps" \
        $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      set pin_time [clock_arrival [get_pins [$inst getName]/clk] $corner]
      lassign [view_insertion [$master getName] $corner] early late
      set middle [expr {$pin_time + ($early + $late) / 2.0}]
      lappend lines [format "%-6s %-9s pin %6.1f  insertion %6.1f to %6.1f  registers %6.1f to %6.1f, middle %+6.1f ps from the top's mean" \
        $corner [$inst getName] $pin_time $early $late [expr {$pin_time + $early}] [expr {$pin_time + $late}] \
        [expr {$middle - $::register_mean(clk,$corner)}]]
    }
  }
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
