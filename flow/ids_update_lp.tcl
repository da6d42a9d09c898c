# ----------------------------------------------------------------------
# ids_update_lp.tcl
# Update partition layout settings, low-power build
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ids_update.tcl]
set design_top ids_update

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# With A0's settings the clock tree's root buffer landed in the 14 um
# channel between the field memories, where global routes overflowed,
# and its routed branch gave one leaf 334 ps at FF. The channel is kept
# free of logic, as in the 1.1 GHz grade.
set channel_blockages {{15.0 100.8 42.8 114.8}}
