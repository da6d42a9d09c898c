# ----------------------------------------------------------------------
# ids_tile_narrow.toml
# Pair tile sign-off configuration, narrow derivative
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_tile_narrow.limits.toml", "signoff/ids_tile_setup.toml"]
design  = "designs/ids_tile_narrow.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_tile_narrow/synth.v"
def   = "build/ids_tile_narrow/$stage.def"
gds   = "build/ids_tile_narrow/final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seq_overflow"]
reason = "reserved status bit, tied low as in A0"
