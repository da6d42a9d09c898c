# ----------------------------------------------------------------------
# ids_slice_narrow.toml
# Slice top sign-off configuration of the narrow derivative
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_slice_narrow.limits.toml", "signoff/ids_slice_setup.toml"]
design  = "designs/ids_slice_narrow.json"

[files]
synth = "build/ids_slice_narrow/synth.v"
def   = "build/ids_slice_narrow/final.def"
gds   = "build/ids_slice_narrow/final.gds"

# ----------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------

[[macro]]
name = "ids_tile"
lef  = "build/ids_tile_narrow/ids_tile.lef"
gds  = "build/ids_tile_narrow/final.gds"
lib  = { slow = "build/ids_tile_narrow/ids_tile_slow.lib", typical = "build/ids_tile_narrow/ids_tile_typical.lib", fast = "build/ids_tile_narrow/ids_tile_fast.lib" }

[[macro]]
name = "ids_update"
lef  = "build/ids_update_narrow/ids_update.lef"
gds  = "build/ids_update_narrow/final.gds"
lib  = { slow = "build/ids_update_narrow/ids_update_slow.lib", typical = "build/ids_update_narrow/ids_update_typical.lib", fast = "build/ids_update_narrow/ids_update_fast.lib" }

# ----------------------------------------------------------------------
# Crossings of this revision
# ----------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_tile*.seq_overflow"]
to     = ["u_sequencer.tile_overflow_seen*"]
reason = "reserved tile status output, tied low in this revision, so the tile's timing view gives it no arc"
