# ----------------------------------------------------------------------
# ids_slice_compact.toml
# Slice top sign-off configuration of the compact build
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_slice_compact.limits.toml", "signoff/ids_slice_setup.toml"]
design  = "designs/ids_slice_compact.json"

[files]
synth = "build/ids_slice_compact/synth.v"
def   = "build/ids_slice_compact/final.def"
gds   = "build/ids_slice_compact/final.gds"

# ----------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------

[[macro]]
name = "ids_tile"
lef  = "build/ids_tile_compact/ids_tile.lef"
gds  = "build/ids_tile_compact/final.gds"
lib  = { slow = "build/ids_tile_compact/ids_tile_slow.lib", typical = "build/ids_tile_compact/ids_tile_typical.lib", fast = "build/ids_tile_compact/ids_tile_fast.lib" }

[[macro]]
name = "ids_update"
lef  = "build/ids_update_compact/ids_update.lef"
gds  = "build/ids_update_compact/final.gds"
lib  = { slow = "build/ids_update_compact/ids_update_slow.lib", typical = "build/ids_update_compact/ids_update_typical.lib", fast = "build/ids_update_compact/ids_update_fast.lib" }

# ----------------------------------------------------------------------
# Crossings of this revision
# ----------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_tile*.seq_overflow"]
to     = ["u_sequencer.tile_overflow_seen*"]
reason = "reserved tile status output, tied low in this revision, so the tile's timing view gives it no arc"
