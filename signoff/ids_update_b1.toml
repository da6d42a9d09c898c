# ----------------------------------------------------------------------
# ids_update_b1.toml
# Update partition sign-off configuration, revision B1
# ----------------------------------------------------------------------

include = ["signoff/ids_update.limits.toml", "signoff/ids_update_setup.toml"]
design  = "designs/ids_update_b1.json"

[files]
synth = "build/ids_update_b1/synth.v"
def   = "build/ids_update_b1/final.def"
gds   = "build/ids_update_b1/final.gds"

# ----------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------

[frozen]
start  = "build/ids_update/final.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "B1 rewires spare cells of the routed A0 layout and routes the touched nets again, on M2 and above"

# ----------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change's own nets, and the neighbours that the router moves to
# make way for them, which it cannot be kept from doing
[[goal]]
figure = "nets_rerouted"
max    = 40
