# ----------------------------------------------------------------------
# route.tcl
# Top detailed routing, antenna check and fillers
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage grouted
read_constraints

# ----------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------

# Guides live only in the session, so the global routes are made again
# on the placement that timing was repaired on
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion_final.rpt

source [file join [file dirname [info script]] .. detailed_route.tcl]
route_in_passes $out_dir/route_drc.rpt $route_passes

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so this finds
# nothing today; it stays to catch a changed LEF
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "antenna: $antenna_nets nets"

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out_dir/final_legal.rpt

# Database and DEF come before any extraction, which would drop the
# router's patches
save_stage final
