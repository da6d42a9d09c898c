# ----------------------------------------------------------------------
# ids_slice_b1.toml
# Slice top sign-off configuration, revision B1
# ----------------------------------------------------------------------

include = ["signoff/ids_slice.limits.toml", "signoff/ids_slice_setup.toml"]
design  = "designs/ids_slice_b1.json"

# The top's own layout and netlist are those of A0, copied into the B1
# folder; only the partitions' views and streams change
[files]
synth = "build/ids_slice/synth.v"
def   = "build/ids_slice_b1/final.def"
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

# B1 changes nothing of the top's own cells and wires, so its DEF is a
# copy of A0's, and the sign-off command refuses a [frozen] start equal
# to the final layout. The top's stream is compared with A0's through M1
# by make b1-xor-ids_slice, with the partitions inside.
