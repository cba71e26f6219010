# Babusar-TSU sign-off limits of the deep-buffer derivative of the 900 MHz block, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis, per instance
[power]
# the kit's models give the 256-entry plane-set macro the access power and leakage of the 64-entry one,
# so it keeps the plane-set buffer's 2.0 mW
macro_mw = { fakeregfile_32x46 = 0.5, fakeregfile_128x64 = 1.2, fakeram7_256x256 = 2.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# scan capture, at the tester's clock of scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# port budgets, each way, from the mean clock arrival
[[timing.port]]
name = ["vtx_*", "tri_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ps_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# throughput on the strip workload, relative to plane setup's rate
[[goal]]
figure = "bench_setup_cycles"
min = 3
max = 6

[[goal]]
figure = "strip_rate_share"
value = "bench_strip_rate * bench_setup_cycles"
min = 0.9

# throughput with the rasterizer stalled: ps_ready low for 1,000 clk cycles in every 2,000
[[goal]]
figure = "stall_rate_share"
value = "bench_stall_rate * bench_setup_cycles"
min = 0.9

# the deep-buffer derivative's outline: 1.4:1 at about 65% starting utilization with the two
# 256-entry plane-set macros, at most 25,600 um2 of die
[[goal]]
figure = "die_area_um2"
max = 25600
