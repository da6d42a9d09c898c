# ----------------------------------------------------------------------
# ids_update_narrow.toml
# Update partition sign-off configuration, narrow derivative
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_update_narrow.limits.toml", "signoff/ids_update_setup.toml"]
design  = "designs/ids_update_narrow.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_update_narrow/synth.v"
def   = "build/ids_update_narrow/$stage.def"
gds   = "build/ids_update_narrow/final.gds"
