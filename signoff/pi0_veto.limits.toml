# pi0 veto block, top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned own cells of the top (10,000), doubled as a ceiling
cells = 20000

[limits]
# 3% per rail in all, shared as 2.0% top and 1.0% pair tile
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift first, so that shift is not held to the functional clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# cluster and configuration stream, north edge; in_ready takes the stream's budget
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

# veto stream, south edge; out_ready takes the stream's budget
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

# every other port in functional mode: scan and test pins, held or unobserved there
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

# scan shift at the tester's 25 MHz: a quarter of the period on each side, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# sustained workload: one window every 72 cycles
[[goal]]
figure = "bench_window_period_cycles"
max = 72

# last cluster in to last veto record out
[[goal]]
figure = "bench_window_latency_cycles"
max = 160

# outline at the RTL freeze: four tiles, twelve SRAMs with keep-outs, and the top's
# routed cells at 52% of the area left to them, in a 4:1 strip
[[goal]]
figure = "die_area_um2"
max = 4600000

# the die plan's 4:1 strip: die width over die height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.98
max = 4.02
