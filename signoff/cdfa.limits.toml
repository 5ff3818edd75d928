kind = "block"
kit = "asap7"
cells = 158000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rpl_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "byt_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_score_slices"
min = 8
max = 32

[[goal]]
figure = "sweep_slice_cycles"
value = "bench_sweep_cycles * bench_score_slices"
max = 49152

[[goal]]
figure = "bench_decision_cycles"
max = 16

[[goal]]
figure = "bench_token_rate"
min = 2.0

[[goal]]
figure = "bench_lane_rate"
min = 1.0

# outline fixed at RTL freeze: die 428.112 um x 344.520 um from the 62% rule
[[goal]]
figure = "die_area_um2"
min = 147490
max = 147500

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
max = 1.25
