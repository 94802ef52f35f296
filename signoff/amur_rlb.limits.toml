kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "plane*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "plane*_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "plane*_t*"
modes = ["func"]
input_ns = [0.060, 0.512]

[[timing.port]]
name = "rel_t*"
modes = ["func"]
output_ns = [0.0, 0.341]

[[timing.port]]
name = "spill_t*"
modes = ["func"]
output_ns = [0.0, 0.470]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram7_256x34 = 1.5 }

[[goal]]
figure = "bench_release_gbps"
min = 396.0

[[goal]]
figure = "die_area_um2"
max = 110000.0
