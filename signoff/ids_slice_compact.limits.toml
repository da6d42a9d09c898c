# --------------------------------------------------------------------
# ids_slice_compact.limits.toml
# Slice top limits of the compact build
# --------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power as A0's is measured: functional mode, TT, the whole workload run
[power]
mode = "func"
corner = "TT"
workload = "test=workload"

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "atom_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dipole_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "iteration_bound_ratio"
value = "bench_cycles / (1500 + 3250 * bench_pair_interval)"
max = 1.0

# Outline 5% under the low-power build's 70,631 um2, from upright
# channels sized to their contents and fewer hold buffers
[[goal]]
figure = "die_area_um2"
min = 64000
max = 67100

# The requirements' aspect; the die stays wider than tall
[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.4

# Slice power on the workload at TT: the low-power build's 93.0 mW and 1%
[[goal]]
figure = "power_mw"
max = 94.0

# Cycle-exact with A0, so the workload's length is A0's
[[goal]]
figure = "bench_cycles"
min = 13370
max = 13370

[[goal]]
figure = "bench_pair_interval"
min = 4
max = 4
