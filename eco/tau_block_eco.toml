include = "signoff/tau_block.limits.toml"
design = "eco/tau_block_eco.json"

# The tile's views: the finished tile's by default, a placed tile's with -D tile_views=...
[vars]
tile_views = "build/tau_tile/abstract"

# The macros quiet in scan: the patched RTL's netlist from make eco-synth, the layout from the
# metal-only ECO on the base top (make eco-final)
[files]
synth = "build/eco/tau_block.v"
odb = "build/tau_block_eco/final.odb"
gds = "build/tau_block_eco/final.gds"

# Only the metal layers may change
# The ECO wires spare nor2b gates and buf_4 repeaters that the base already holds, so every cell of
# the base, fill included, stays where it is, and the clock tree and the TopMetal1 grid are kept.
[frozen]
start = "build/tau_block/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only ECO that forces each SRAM's MEN, BIST_MEN and BIST_EN pins low with scan_mode through the spare nor2b gates at its pin edge"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Bound on the nets that the ECO routes again
# The forcing routes 116 nets (the 48 forced pin nets, the pins' present nets, the scan_mode tap and
# its nine branch nets, the tie nets that the spares left, and three diode nets), and the router
# moved 37 neighbours to make room in the ECO's own run (153 in all). The ceiling allows a few more
# neighbours and no second forcing.
[[goal]]
figure = "nets_rerouted"
max = 160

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
# Only scan_enable is held: scan_mode is free, so that the forcing of the SRAM enables, which the
# patched RTL holds, is compared in scan as well as in functional mode.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and chained by location after placement, and the tiles' chains are wired to the block's scan ports only in the layout"
