# ----------------------------------------------------------------------
# ids_tile_lp.tcl
# Tile partition layout settings, low-power build
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ids_tile.tcl]
set design_top ids_tile

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Left to itself, the tree builder clustered this netlist's registers
# about 30 to a BUFx6f leaf, 187 buffers against A0's 107 with 64 to a
# BUFx12 leaf. The leaves are set to A0's shape.
set clock_leaf_cell    BUFx12_ASAP7_75t_L
set clock_cluster_size 64
