# mla_slice: the specification's limits for one slice
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Outline at 54% starting utilization and 1.5:1
[[goal]]
figure = "die_area_um2"
max = 30500
