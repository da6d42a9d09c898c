# ----------------------------------------------------------------------
# ids_update.toml
# Update partition sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/ids_update.limits.toml", "signoff/ids_update_setup.toml"]
design  = "designs/ids_update.json"

[files]
synth = "build/ids_update/synth.v"
def   = "build/ids_update/final.def"
gds   = "build/ids_update/final.gds"


