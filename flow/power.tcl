# ----------------------------------------------------------------------
# power.tcl
# Partition power grid, rails to M5 pins
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# M5 straps lie exactly over the M3 straps of the same net, so the two
# vertical layers join by stacked vias along their overlap.
set m3_width    0.234
set m5_width    0.216
set m3_pitch    5.4
set m5_pitch    5.4
set m3_offset   1.35
set m5_offset   [expr {$m3_offset + ($m3_width - $m5_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing [expr {$m3_pitch / 2 - $m3_width}] \
  -pitch $m3_pitch -offset $m3_offset
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m3_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}

# One stacked via every 2.16 um along the overlap, so the M4 pads stay
# short and horizontal M4 routing can cross the straps
add_pdn_connect -grid core -layers {M3 M5} -split_cuts {M4 2.16}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The memories' supply pins are M4 bars across the whole macro, reached
# from the M5 straps that pass over it
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -failed_via_report $out_dir/failed_vias.rpt
