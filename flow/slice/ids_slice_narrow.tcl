# ----------------------------------------------------------------------
# ids_slice_narrow.tcl
# Slice top layout settings, narrow derivative
# ----------------------------------------------------------------------

# The derivative's partitions are tall; the top keeps A0's channels,
# band and grid, and its scripts take the outline from the partitions
set tile_growth 0.0
