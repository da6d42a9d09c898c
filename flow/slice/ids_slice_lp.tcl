# ----------------------------------------------------------------------
# ids_slice_lp.tcl
# Slice top layout settings, low-power build
# ----------------------------------------------------------------------

# The build's partitions keep A0's outlines and pins, so the top keeps
# every setting of A0's
set tile_growth 0.0
