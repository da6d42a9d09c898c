# ----------------------------------------------------------------------
# ids_slice_b1.toml
# Slice top sign-off configuration, revision B1
# ----------------------------------------------------------------------

include = ["signoff/ids_slice.limits.toml", "signoff/ids_slice_setup.toml"]
design  = "designs/ids_slice_b1.json"

# The top's own layout and netlist are those of A0; only the
# partitions' views and streams change
[files]
synth = "build/ids_slice/synth.v"
def   = "build/ids_slice/final.def"
gds   = "build/ids_slice_b1/final.gds"

# ----------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------

[[macro]]
name = "ids_tile"
lef  = "build/ids_tile_b1/ids_tile.lef"
gds  = "build/ids_tile_b1/final.gds"
lib  = { slow = "build/ids_tile_b1/ids_tile_slow.lib", typical = "build/ids_tile_b1/ids_tile_typical.lib", fast = "build/ids_tile_b1/ids_tile_fast.lib" }

[[macro]]
name = "ids_update"
lef  = "build/ids_update_b1/ids_update.lef"
gds  = "build/ids_update_b1/final.gds"
lib  = { slow = "build/ids_update_b1/ids_update_slow.lib", typical = "build/ids_update_b1/ids_update_typical.lib", fast = "build/ids_update_b1/ids_update_fast.lib" }

# ----------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------

[frozen]
start  = "build/ids_slice/final.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the top's own cells and wires are those of A0; B1 changes only inside the partitions"

# ----------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
