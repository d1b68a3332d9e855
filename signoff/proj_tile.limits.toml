# proj_tile: projector tile, hardened partition of proj_cluster
kind = "block"
kit = "asap7"
cells = 48000

[limits]
# tile share of the 3% static IR limit; the top holds 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 58% utilization of the routed tile's cell area (about 4,840 um2)
[[goal]]
figure = "die_area_um2"
max = 8750
