# ----------------------------------------------------------------------
# ids_tile_b1.toml
# Pair tile sign-off configuration, revision B1
# ----------------------------------------------------------------------

include = ["signoff/ids_tile.limits.toml", "signoff/ids_tile_setup.toml"]
design  = "designs/ids_tile_b1.json"

[files]
synth = "build/ids_tile_b1/synth.v"
def   = "build/ids_tile_b1/final.def"
gds   = "build/ids_tile_b1/final.gds"

# ----------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------

[frozen]
start  = "build/ids_tile/final.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "B1 wires these nets to spare cells: a V1 via is added where a pin joins one and taken away where a pin leaves it, each inside the cell's M1 pin, and the new branches lie on M2 and M3 alone; make b1-xor shows the M1 mask unchanged"

# The change's own nets on which the check reports a V1 via added or
# taken away, net by net: 32 of the 36 nets that the change touches (its
# record, build/ids_tile_b1/b1_change.txt). Every such via's M1
# enclosure lies inside the cell's M1 pin, and the XOR of the A0 and B1
# streams through M1 has no difference (make b1-xor-ids_tile), so the M1
# mask is unchanged. The other four touched nets are not listed, since
# the command refuses a name that matches no change: the branches of
# spare_17_flop_q, spare_48_flop_q and _05108_ each end on a V1 via that
# stood where it stands on another net in A0, and the V1 via that
# _23976_ loses at the status port's buffer is the one that
# b1_overflow_flag takes. All 36 count in nets_rerouted. Every layer
# from V3 up is judged with no exception.
except = [
  # Outputs of the spares taken (new nets, and the spare flops' QN nets,
  # which gain loads)
  "b1_jside_saturated_next0", "b1_jside_saturated_next1", "b1_jside_saturated_next2",
  "b1_jside_write", "b1_jside_write_next", "b1_overflow_flag", "b1_overflow_next",
  "b1_overflow_set", "b1_overflow_set_n", "b1_overflow_set_n_far", "b1_pending_set_n",
  "b1_saturated_01", "b1_saturated_2", "spare_57_flop_q", "spare_65_flop_q", "spare_72_flop_q",
  # A0 nets that gain a spare input as a load
  "_04317_", "_04679_", "_05106_", "_05559_", "_05565_", "_05863_", "net1093", "net1611",
  # Tie nets of the spare groups, which lose the inputs of the spares taken
  "spare_17_low", "spare_39_low", "spare_48_low", "spare_51_low", "spare_57_low", "spare_61_low",
  "spare_65_low", "spare_72_low",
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
max    = 36
