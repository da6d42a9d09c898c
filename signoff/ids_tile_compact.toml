# ----------------------------------------------------------------------
# ids_tile_compact.toml
# Pair tile sign-off configuration, compact build
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_tile_compact.limits.toml", "signoff/ids_tile_setup.toml"]
design  = "designs/ids_tile_compact.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_tile_compact/synth.v"
def   = "build/ids_tile_compact/$stage.def"
gds   = "build/ids_tile_compact/final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seq_overflow"]
reason = "reserved status bit, tied low as in A0"
