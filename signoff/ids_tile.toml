# ----------------------------------------------------------------------
# ids_tile.toml
# Pair tile sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/ids_tile.limits.toml", "signoff/ids_tile_setup.toml"]
design  = "designs/ids_tile.json"

[files]
synth = "build/ids_tile/synth.v"
def   = "build/ids_tile/final.def"
gds   = "build/ids_tile/final.gds"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["seq_overflow"]
reason = "reserved status bit, tied low in this revision; the metal-only revision drives it from a spare flop"
