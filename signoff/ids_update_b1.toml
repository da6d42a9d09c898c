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
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "B1 moves register and gate inputs between these nets: a V1 via is taken away where a pin leaves one, inside the cell's M1 pin, and the new branches lie on M2 and M3 alone; make b1-xor shows the M1 mask unchanged"

# The change's own nets on which the check reports a V1 via taken away,
# net by net: 2 of the 12 nets that the change touches (its record,
# build/ids_update_b1/b1_change.txt). On the other ten each V1 via that
# B1 adds stands where A0 had one on a net that the pin left, so the
# command sees no change and refuses their names. All twelve count in
# nets_rerouted. Every V1 via's M1 enclosure lies inside the cell's M1
# pin, and the XOR of the A0 and B1 streams through M1 has no difference
# (make b1-xor-ids_update). Every layer from V3 up is judged with no
# exception.
except = [
  # A sign register's former D net, which loses that load
  "_04784_",
  # An inverter's output net, which loses its loads
  "_04170_",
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

# The change's own nets and no other: the router lays their branches
# alone, with every other wire held in place
[[goal]]
figure = "nets_rerouted"
max    = 12
