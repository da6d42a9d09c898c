# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement, repair and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage stitched
read_constraints
pad_dense_cells

# Goes on from the first placement, so the chains keep their order
global_placement -timing_driven -incremental -density $place_density

# Every switching port meets a buffer of its own first
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose -report_file_name $out_dir/placed_legal.rpt

save_stage placed
