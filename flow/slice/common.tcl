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
  read_lef $view_root/$partition/$partition.lef
}

# Slow corner: setup is judged at SS before the clock tree
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] end]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach partition $partitions {
  read_liberty $view_root/$partition/${partition}_slow.lib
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
set m6_width  0.288
set m6_pitch  10.8
set m7_width  0.544
set m7_pitch  10.8

# Assumed chip grid above the slice: its straps of each net cross the
# M7 mesh every 21.6 um both ways, and each crossing is a feed point.
set feed_pitch 21.6

# V5 and V6 cuts at 78 nm pitch keep the 45 nm cut spacing of the deck
set cut_pitch 0.078

# ----------------------------------------------------------------------
# Placement, scan and spare settings
# ----------------------------------------------------------------------

set place_density 0.60

set spare_share 0.02
set spare_reach 15.0

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL* TIEHI* TIELO*}

# ----------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------

proc load_stage {name} {
  read_db $::out_dir/$name.odb
}

proc save_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  write_verilog -remove_cells [list $::tap_cell] $::out_dir/$name.v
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
