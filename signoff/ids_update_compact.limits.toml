# --------------------------------------------------------------------
# ids_update_compact.limits.toml
# Update partition limits of the compact build
# --------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Power as A0's is measured: functional mode, TT, the whole workload run
[power]
mode = "func"
corner = "TT"
workload = "test=workload"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0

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

# Outline at 52% utilization, within one point, no larger than the
# low-power build's update partition; the minimum is 53% with half its
# hold buffers
[[goal]]
figure = "die_area_um2"
min = 13850
max = 14383

# Cycle-exact with A0, so the workload's length is A0's
[[goal]]
figure = "bench_cycles"
min = 13370
max = 13370

[[goal]]
figure = "bench_pair_interval"
min = 4
max = 4
