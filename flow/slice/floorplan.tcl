# ----------------------------------------------------------------------
# floorplan.tcl
# Slice die, partitions, pins, taps and power mesh
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

set tiles  [blocks_of ids_tile]
set update [blocks_of ids_update]
if {[llength $tiles] != 4 || [llength $update] != 1} {
  error "the slice needs four ids_tile blocks and one ids_update block"
}
set update [lindex $update 0]

# Each tile takes the place that the update partition expects from the
# gather port that the tile drives: fields 0 and 1 north, 2 and 3 south,
# even ones west.
set slot_of [dict create]
foreach tile $tiles {
  set net [[$tile findITerm "gather_field\[0\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $update
        && [regexp {^gather_field([0-3])\[0\]$} [[$iterm getMTerm] getName] -> slot]} {
      dict set slot_of $slot $tile
    }
  }
}
if {[dict size $slot_of] != 4} {
  error "tiles do not map one to one onto the update partition's gather ports"
}

set tile_master   [[lindex $tiles 0] getMaster]
set update_master [$update getMaster]
set tile_width    [um [$tile_master getWidth]]
set tile_height   [um [$tile_master getHeight]]
set update_width  [um [$update_master getWidth]]
set update_height [um [$update_master getHeight]]

# ----------------------------------------------------------------------
# Block positions
# ----------------------------------------------------------------------

# Partition pins sit on the M4 and M5 tracks of their own die, so every
# corner lies on the 48 nm track pitch of the slice. Each channel is the
# widest gap on that pitch that stays within the channel limit.
proc track_floor {value} {
  return [expr {floor($value / $::track_pitch + 1e-6) * $::track_pitch}]
}

proc track_ceil {value} {
  return [expr {ceil($value / $::track_pitch - 1e-6) * $::track_pitch}]
}

# Tiles wider than A0's (a grade's tile_growth) narrow the side
# channels, so the die and the update partition keep their places. A
# build whose upright channels are sized to their contents sets their
# widths.
if {![info exists tile_growth]} {
  set tile_growth 0.0
}
foreach side {west east} {
  if {![info exists ${side}_channel_width]} {
    set ${side}_channel_width [expr {$channel_max - $tile_growth}]
  }
}
set west_x   [track_ceil $core_margin]
set update_x [track_floor [expr {$west_x + $tile_width + $west_channel_width}]]
set east_x   [track_floor [expr {$update_x + $update_width + $east_channel_width}]]
set south_y  [track_ceil $core_margin]
set north_y  [track_floor [expr {$south_y + $tile_height + $channel_max}]]

set west_channel  [expr {$update_x - $west_x - $tile_width}]
set east_channel  [expr {$east_x - $update_x - $update_width}]
set cross_channel [expr {$north_y - $south_y - $tile_height}]

# Core in whole sites and rows, the band above the update partition
set core_width  [expr {ceil(($east_x + $tile_width - $core_margin) / $site_width - 1e-6) * $site_width}]
set update_top  [expr {$south_y + $update_height}]
set core_height [expr {ceil(($update_top + $band_height - $core_margin) / $row_height - 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Block placement
# ----------------------------------------------------------------------

# Tiles 1 and 3 are mirrored, so that one abstract turns its inner edge
# to the update partition on both sides.
set places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y MY] \
  2 [list $west_x $south_y R0] \
  3 [list $east_x $south_y MY]]
dict for {slot tile} $slot_of {
  lassign [dict get $places $slot] x y orient
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact
}
place_macro -macro_name [$update getName] -location [list $update_x $south_y] -orientation R0 -exact
foreach inst [concat $tiles [list $update]] {
  $inst setPlacementStatus FIRM
}

# Every signal pin of every block must land on a track of its layer
set off_track {}
foreach inst [concat $tiles [list $update]] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box   [$iterm getBBox]
    switch $layer {
      M4      { set along [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] }
      M5      { set along [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] }
      default { continue }
    }
    set steps [expr {($along - $track_start) / $track_pitch}]
    if {abs($steps - round($steps)) > 1e-3} {
      lappend off_track "[$inst getName]/[$mterm getName]"
    }
  }
}
if {[llength $off_track] > 0} {
  error "block pins off track: [join [lrange $off_track 0 9] {, }]"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bits of a port bus, lowest first, or the port itself
proc port_bits {name} {
  if {[$::block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins spread evenly from one die position to another along an edge,
# each on the nearest track of its layer inside the span
proc spread_pins {names edge layer from to} {
  set low   [expr {min($from, $to)}]
  set high  [expr {max($from, $to)}]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$::track_start + round(($along - $::track_start) / $::track_pitch) * $::track_pitch}]
    if {$along < $low - 1e-6} {
      set along [expr {$along + $::track_pitch}]
    } elseif {$along > $high + 1e-6} {
      set along [expr {$along - $::track_pitch}]
    }
    switch $edge {
      north { set location [list $along $::die_height] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# North edge, west to east, in the neighbor block's order and spans
set north_groups {
  {pair_phase pair_valid pair_ready}  8.0  10.0
  {pair_data}                         10.0 110.0
  {atom_valid atom_ready}             116.0 118.0
  {atom_data}                         118.0 172.0
  {dipole_valid dipole_ready}         178.0 180.0
  {dipole_data}                       180.0 230.0
}
foreach {ports from to} $north_groups {
  set names [concat {*}[lmap port $ports {port_bits $port}]]
  # The short control groups end half a micron early, clear of the bus
  spread_pins $names north $north_pin_layer $from [expr {[llength $names] > 3 ? $to : $to - 0.5}]
}

# West edge, north to south, beside the band above tile 0; buses are
# listed from their highest bit, as the integration notes write them
set west_ports {
  clk rst_n ring_clk ring_rst_n
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  scan_en scan_in scan_out
}
set west_names {}
foreach port $west_ports {
  lappend west_names {*}[lreverse [port_bits $port]]
}
set west_top    [expr {$core_top - 0.5}]
set west_bottom [expr {$north_y + $tile_height + $halo_y + 1.0}]
spread_pins $west_names west $west_pin_layer $west_top $west_bottom

# ----------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------

# The partitions are hard blocks: no top cell over them or in the halo
foreach inst [concat $tiles [list $update]] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max([um [$box xMin]] - $halo_x, 0)}] [expr {max([um [$box yMin]] - $halo_y, 0)}] \
    [expr {min([um [$box xMax]] + $halo_x, $die_width)}] [expr {min([um [$box yMax]] + $halo_y, $die_height)}]]
}

# Channel rows are narrower than 14 um, and tapcell gives rows that
# narrow beside a macro no taps. The rows are therefore cut here and
# every row piece gets a tap at each end and every 20 um between.
cut_rows -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

set tap_master  [$db findMaster $tap_cell]
set tap_width   [$tap_master getWidth]
set tap_step    [dbu $tap_distance]
set core_bottom [[$block getCoreArea] yMin]
set tap_count   0
foreach row [$block getRows] {
  set box       [$row getBBox]
  set site_step [[$row getSite] getWidth]
  set spots     [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
  # Inner taps of alternate rows are staggered by half a step
  set odd   [expr {(([$box yMin] - $core_bottom) / [$box dy]) % 2}]
  set first [expr {[$box xMin] + ($odd ? $tap_step / 2 : $tap_step)}]
  for {set x $first} {$x < [$box xMax] - $tap_step / 4} {incr x $tap_step} {
    lappend spots [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
  }
  foreach x [lsort -integer -unique $spots] {
    set tap [odb::dbInst_create $block $tap_master "tap_[incr tap_count]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
  }
}
puts "taps: $tap_count in [llength [$block getRows]] row pieces"

# ----------------------------------------------------------------------
# Power mesh
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M3 straps feed the band and channels. M3 stops at every
# partition, whose abstract closes M1 to M5. The M6 and M7 mesh spans
# the whole slice, and M6 lands on the partitions' M5 supply pins.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M3 -width $m3_width -pitch $m3_pitch \
  -spacing [expr {$m3_pitch / 2 - $m3_width}] -offset $m3_offset
add_pdn_stripe -grid slice -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset
add_pdn_stripe -grid slice -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M3}
# The M4 and M5 pads of the stacks from M3 to M6 stay at minimum width.
# As wide as the M6 strap, they broke M4's maximum width of 0.48 um and
# its rule against even multiples of the minimum width.
add_pdn_connect -grid slice -layers {M3 M6} -min_width_layers {M4 M5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_pitch

define_pdn_grid -name partitions -macro -cells {ids_tile ids_update} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch $cut_pitch

pdngen -failed_via_report $out_dir/floorplan_failed_vias.rpt

# Each supply in one piece from its M7 pins down to every partition
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $out_dir/floorplan_grid_$net.rpt
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Points on every second M7 strap of each net, where the assumed chip
# grid crosses it, for the static drop analysis at sign-off
set feed [open $out_dir/feed_points.txt w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] [um [$wire yMin]] [um [$wire yMax]]]
      }
    }
  }
  set count 0
  foreach {strap skipped} [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    for {set y [expr {$bottom + $feed_pitch / 2}]} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
      puts $feed [format "%s M7 %.3f %.3f" $net_name $x $y]
      incr count
    }
  }
  puts "feed points on $net_name: $count"
}
close $feed

# ----------------------------------------------------------------------
# Floorplan record
# ----------------------------------------------------------------------

set record [open $out_dir/floorplan.rpt w]
puts $record [format "%-22s %.3f x %.3f" die_um $die_width $die_height]
puts $record [format "%-22s %.3f x %.3f" core_um $core_width $core_height]
puts $record [format "%-22s %.3f" west_channel_um $west_channel]
puts $record [format "%-22s %.3f" east_channel_um $east_channel]
puts $record [format "%-22s %.3f" cross_channel_um $cross_channel]
puts $record [format "%-22s %.3f" band_um [expr {$core_top - $update_top}]]
dict for {slot tile} $slot_of {
  puts $record [format "%-22s %s %s" [$tile getName] [lrange [dict get $places $slot] 0 1] [$tile getOrient]]
}
puts $record [format "%-22s %s %s" [$update getName] [list $update_x $south_y] [$update getOrient]]
close $record
puts [read [set file [open $out_dir/floorplan.rpt]]][close $file]

save_stage floorplan
