# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement, repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage spares
read_constraints
pad_dense_cells

# Starts from the first placement, so the chains keep their order
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose -report_file_name $out_dir/placed_legal.rpt

save_stage placed
