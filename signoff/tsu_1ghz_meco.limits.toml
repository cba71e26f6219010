# Babusar-TSU sign-off limits of the 1 GHz grade's first metal-only stepping on the spare-cell base, from the specification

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
macro_mw = { fakeregfile_32x46 = 0.5, fakeregfile_128x64 = 1.2, fakeram7_64x256 = 2.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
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

# port budgets, each way, from the mean clock arrival; the top's budgets outside the block stay those of
# the 900 MHz grade, so the whole cut of the period falls inside the block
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

# release 1.0's frozen outline, so the grade drops into the same place in the top
[[goal]]
figure = "die_area_um2"
min = 26426
max = 26427
