# Supercell tau classifier block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["link_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["cand_*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["enable"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_seeds_per_cycle"
min = 6.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline fixed at RTL freeze: 3911.52 x 1988.28 um, about 2:1
[[goal]]
figure = "die_area_um2"
max = 7777197
