# ----------------------------------------------------------------------
# common.tcl
# Kit views and settings for every stage
# ----------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count 4

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64}
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Slow corner only: setup is judged at SS here, hold after the tree
set lib_dir $platform/lib/NLDM
foreach vt $vt_names {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Layers and cells
# ----------------------------------------------------------------------

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set site_width  0.054
set track_pitch 0.048
set track_start 0.012

# Flops without a scan twin and the thin cells stay out of repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASRHQN* DHL* DLL* TIEHI* TIELO*}

# ----------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------

source $flow_dir/$level.tcl

# ----------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------

proc load_stage {name} {
  read_db $::out_dir/$name.odb
}

# The netlist leaves out the taps, which have no function
proc save_stage {name} {
  write_db  $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  write_verilog -remove_cells [list $::tap_cell] $::out_dir/$name.v
}

# Object queries that find nothing while the constraints are read are
# collected, so that a constraint on a renamed object stops the stage.
proc read_constraints {} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::all_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::all_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(FLOW_SDC)
  foreach query $queries {
    rename ::$query {}
    rename ::all_$query ::$query
  }
  if {[llength $::unmatched] > 0} {
    error "constraints that match nothing: [join $::unmatched {; }]"
  }

  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}
