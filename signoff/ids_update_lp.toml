# ----------------------------------------------------------------------
# ids_update_lp.toml
# Update partition sign-off configuration, low-power build
# ----------------------------------------------------------------------

# A0's modes, constraints, port budgets and macro models, unchanged
include = ["signoff/ids_update_lp.limits.toml", "signoff/ids_update_setup.toml"]
design  = "designs/ids_update_lp.json"

# The stage's database; a lever is judged with -D stage=cts or grouted
[vars]
stage = "final"

[files]
synth = "build/ids_update_lp/synth.v"
def   = "build/ids_update_lp/$stage.def"
gds   = "build/ids_update_lp/final.gds"
