# ----------------------------------------------------------------------
# ids_tile_lp.toml
# Pair tile sign-off configuration, low-power build
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_tile_lp.limits.toml", "signoff/ids_tile_setup.toml"]
design  = "designs/ids_tile_lp.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_tile_lp/synth.v"
def   = "build/ids_tile_lp/$stage.def"
gds   = "build/ids_tile_lp/final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seq_overflow"]
reason = "reserved status bit, tied low as in A0"
