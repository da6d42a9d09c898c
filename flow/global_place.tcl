# ----------------------------------------------------------------------
# global_place.tcl
# First global placement, for stitching by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_constraints

global_placement -timing_driven -density $place_density

save_stage global
