# Metal-only forcing trial
include = "signoff/tau_block.limits.toml"
design = "designs/tau_block.json"

# The tile's views: the finished tile's by default, a placed tile's with -D tile_views=...
[vars]
tile_views = "build/tau_tile/abstract"

[files]
synth = "build/synth/tau_block.v"
odb = "build/forcing_trial/final.odb"
gds = "build/forcing_trial/final.gds"

# Only the metal layers may change
# The trial wires one macro group's nor2b gates into its SRAM's MEN and BIST_EN nets. Every cell of
# the base, fill included, must stay where it is, and the supply grid on TopMetal1 is kept.
[frozen]
start = "build/tau_block/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only trial of the forcing of one SRAM's MEN and BIST_EN pins with scan_mode through the spare nor2b gates beside its pin edge"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/tau_block_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_block_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tau_block_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tau_block_capture.sdc"]

# Hardened tile, placed six times
[[macro]]
name = "tau_tile"
lef = "$tile_views/tau_tile.lef"
gds = "build/tau_tile/final.gds"
lib = { slow = "$tile_views/tau_tile_slow.lib", typical = "$tile_views/tau_tile_typ.lib", fast = "$tile_views/tau_tile_fast.lib" }

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through the two-flop synchronizer tau_reset_sync; scan_mode bypasses it in the shift and capture modes"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and chained by location after placement, and the tiles' chains are wired to the block's scan ports only in the layout"
