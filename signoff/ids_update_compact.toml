# ----------------------------------------------------------------------
# ids_update_compact.toml
# Update partition sign-off configuration, compact build
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_update_compact.limits.toml", "signoff/ids_update_setup.toml"]
design  = "designs/ids_update_compact.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_update_compact/synth.v"
def   = "build/ids_update_compact/$stage.def"
gds   = "build/ids_update_compact/final.gds"
