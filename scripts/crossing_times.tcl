# ----------------------------------------------------------------------
# crossing_times.tcl
# Outside time of each partition port group at the top
# ----------------------------------------------------------------------

set corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow slice common.tcl]

load_stage final
read_constraints
read_spef $out_dir/final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

# Each group's pins at the receiving partition, and the partition pins
# that launch it where a partition drives it
set groups {
  pair_u_tile0     {u_tile0/pair_data*}      {}
  pair_u_tile2     {u_tile2/pair_data*}      {}
  pair_u_tile3     {u_tile3/pair_data*}      {}
  atom_u_update    {u_update/atom_data*}     {}
  reg_u_tile3      {u_tile3/reg_wdata*}      {}
  gather_u_tile2   {u_update/gather_field2*} {u_tile2/gather_field*}
  gather_u_tile1   {u_update/gather_field1*} {u_tile1/gather_field*}
  bcast_u_tile2    {u_tile2/bcast_nu*}       {u_update/bcast_nu*}
  bcast_u_tile3    {u_tile3/bcast_nu*}       {u_update/bcast_nu*}
}

# Place of a pin of a cell or a partition, in um
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ----------------------------------------------------------------------
# Worst arrival at SS
# ----------------------------------------------------------------------

set report [open $out_dir/crossing_times.rpt w]
puts $report [format "%-16s %10s %10s %10s %12s" group arrival_ps launch_ps outside_ps distance_um]
foreach {name to from} $groups {
  set pins [get_pins $to]
  if {[llength $pins] == 0} {
    error "no pins $to"
  }

    # Latest arrival over the group. The launch is the clock arrival at
  # the launching register, or the arrival at the driving partition's
  # pin where a partition drives the group.
  set worst_arrival -1e9
  set worst_path ""
  set worst_pin ""
  foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      continue
    }
    set arrival [get_property $path arrival]
    if {$arrival > $worst_arrival} {
      set worst_arrival $arrival
      set worst_path $path
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_path eq ""} {
    error "no path to $to"
  }
  set points [get_property $worst_path points]
  set launch [get_property [lindex $points 0] arrival]
  if {$from ne ""} {
    set launch ""
    foreach point $points {
      if {[string match $from [get_full_name [get_property $point pin]]]} {
        set launch [get_property $point arrival]
      }
    }
    if {$launch eq ""} {
      error "worst path to $worst_pin does not pass $from"
    }
  }
  set worst_launch $launch

  # Manhattan distance from the launching pin to the receiving pin
  set first [get_property [lindex $points 0] pin]
  if {$from ne ""} {
    foreach point $points {
      if {[string match $from [get_full_name [get_property $point pin]]]} {
        set first [get_property $point pin]
      }
    }
  }
  lassign [pin_place $first] x1 y1
  lassign [pin_place [get_pins $worst_pin]] x2 y2
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  puts $report [format "%-16s %10.1f %10.1f %10.1f %12.1f" $name $worst_arrival $worst_launch \
    [expr {$worst_arrival - $worst_launch}] $distance]
}
close $report
puts [read [set file [open $out_dir/crossing_times.rpt]]][close $file]
