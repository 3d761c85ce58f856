# pair tile, hardened partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned cells of one tile (17,500), doubled as a ceiling
cells = 35000

[limits]
# 3% per rail in all, shared as 1.0% pair tile and 2.0% top
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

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

# outline at the RTL freeze: the routed tile at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 566400
