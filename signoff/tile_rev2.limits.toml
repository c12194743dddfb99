# mla_tile port revision: the specification's limits for the revised tile
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Revised budgets: weight stream inputs and latent outputs
[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "lat_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_gemv2_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_rms_latency_cycles"
max = 24

# Outline: four 1.5:1 slices and three channels wide, 2:1
[[goal]]
figure = "die_area_um2"
max = 402000

# ECO size: top-level cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 2000
