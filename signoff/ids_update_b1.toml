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
reason = "B1 moves register and gate inputs between these nets: a V1 via is added where a pin joins one and taken away where a pin leaves it, each inside the cell's M1 pin, and the net's M2 and upper wires are drawn again; make b1-xor shows the M1 mask unchanged"

# The change's own nets whose M1 layer changes, net by net. The change
# touches twelve nets (its record, build/ids_update_b1/b1_change.txt); on
# each, a V1 via (VIA12) is added where a cell pin joins the net or taken
# away where one leaves it, and the net's wires on M2 and above are drawn
# again. The check reports an M1 change on seven of them and refuses a
# name that matches no change, so the other five are not listed: on
# _03308_ and _03314_ each new V1 via stands where A0 had it on _04170_
# and _04350_, the nets that the pins left, and on round_quotient[0]'s D
# nets _04493_, _04640_ and _04789_, which gain the former sign
# registers' D pins, the DEF shows the same V1 vias in A0 and B1. They
# are routed again all the same, and count in nets_rerouted.
# Every V1 via's M1 enclosure lies inside the cell's M1 pin:
# the XOR of the A0 and B1 streams through M1 has no difference (make
# b1-xor-ids_update), so the M1 mask is unchanged.
except = [
  # The sign registers' former D nets, which lose that load
  "_04635_", "_04784_", "_04936_",
  # A sign register's QN net, which takes the loads of A0's inverter
  "_03311_",
  # Those inverters' output nets, which lose them
  "_04170_", "_04263_", "_04350_",
]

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

# The change's own nets and no other: the router routes them alone, with
# every other net's A0 wires held in place
[[goal]]
figure = "nets_rerouted"
max    = 12
