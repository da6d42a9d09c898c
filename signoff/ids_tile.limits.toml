# --------------------------------------------------------------------
# ids_tile.limits.toml
# Tile partition limits from the specification
# --------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0
fakeram7_64x28 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Outline at 53% utilization, within one point
[[goal]]
figure = "die_area_um2"
min = 10940
max = 11390
