# ----------------------------------------------------------------------
# route.tcl
# Detailed routing, antenna check and filler cells
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage grouted
read_constraints

# ----------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------

# Global routes again from the last stage's placement, so that they are
# the routes that timing was repaired on
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion_final.rpt

source [file join [file dirname [info script]] detailed_route.tcl]
route_in_passes $out_dir/route_drc.rpt $route_passes

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this check finds
# nothing by construction; it stays to catch a changed LEF.
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna: $antenna_nets nets"

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out_dir/final_legal.rpt

# The database is saved before extraction, which drops the router's
# patches; the repair stage reads the extracted wires from SPEF
save_stage routed
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
