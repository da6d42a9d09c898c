# ----------------------------------------------------------------------
# b1_route.tcl
# Route B1's touched nets alone, every other wire held in place
# ----------------------------------------------------------------------

# Reads the patched layout in which every net but the touched ones has
# its A0 wiring as special wiring (scripts/def_hold.py hold). The router
# leaves special wiring alone and routes around it, so only the touched
# nets get wires, and a marker can be repaired only by moving them. A
# database read from the DEF is used, not the change's own, since the
# router must see the held wires as fixed shapes.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/detailed_route.tcl

read_def $out_dir/b1_held.def
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/b1_congestion.rpt

set markers [route_in_passes $out_dir/b1_drc.rpt $route_passes]
if {$markers > 0} {
  error "b1: $markers routing markers left"
}

write_def $out_dir/b1_routed.def
