include = "signoff/tau_tile.limits.toml"
design = "designs/tau_tile.json"

# The tile is tested inside the block's bench, which needs the SRAM model
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The tile's own bench checks seed words at the tile's ports, where the collector's row tags hide them
[[extra_bench]]
top = "tau_tile_tb"
files = ["tb/tau_tile_tb.sv"]
inc = ["tb"]
plusargs = ["+test=traffic", "+test=reset"]

[files]
synth = "build/synth/tau_tile.v"
odb = "build/tau_tile/final.odb"
gds = "build/tau_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tau_tile_capture.sdc"]

[[timing.port]]
name = ["enable", "rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["row_*", "tile_column"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["seed_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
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

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and chained by location after placement, so scan_in and scan_out are wired only in the layout"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile receives a reset that the block has already synchronized and bypassed in scan mode, so scan_mode has no load inside the tile; the port keeps every tile's scan interface the same as the block's"
