# Supercell tau classifier tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 867.36 x 873.18 um, core at 54% routed utilization
[[goal]]
figure = "die_area_um2"
max = 757362
