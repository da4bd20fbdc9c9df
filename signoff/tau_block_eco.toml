include = "signoff/tau_block.limits.toml"
design = "designs/tau_block_eco.json"

# The tile's views: the finished tile's by default, a placed tile's with -D tile_views=...
[vars]
tile_views = "build/tau_tile/abstract"

# Registered candidate port: the patched RTL's netlist from make eco-synth, the layout from the ECO
# stage on the released top (make candidate-final)
[files]
synth = "build/eco/tau_block.v"
odb = "build/tau_block_eco/final.odb"
gds = "build/tau_block_eco/final.gds"

# What the ECO keeps of the released top
# The ports, their pins and order, the outline and the top grid's TopMetal1 straps and TopVia1 cuts are
# unchanged. No cell of the released top moves and none is removed but those listed, and the clock
# tree keeps its cells, places and sinks but for the four registers and their two new buffers. The
# logic and the netlist change by design; the equivalence check holds the layout to files.synth.
# The ECO's changes:
# - u_collector.cand_filled[3:0]: now the valid registers, with the enable term at D, the free clock and
#   the synchronized reset; renamed from $_DFF_P_ to $_DFF_PN0_ for the reset, as synthesis names them,
#   so that the tree and placement see each as removed and added
# - candidate_local_clock_buffer0..1: their clock buffers on the free clock (added to the tree)
# - _10912_, _10911_, _10910_, _14384_ (removed): the and3 gates that gated cand_valid after the registers
# - _17766_, _17764_, _17763_, _17398_ (removed): the tie cells that held the registers' reset pins high
# Added cells that no kept group sees, so that except cannot name them (it refuses names that match no
# change): eco_candidate_enable, eco_candidate_enable_buffer and eco_candidate_next0..3, the gates in
# front of the registers; eco_enable_repeater0..5, the enable port's branch to the collector, about
# 3 mm; reset_candidate_buffer, the registers' reset buffer. The ECO legalizes with every other cell
# locked, and takes out only fill under the new cells, which the final stage puts back.
[frozen]
start = "build/tau_block/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_collector.cand_filled*", "candidate_local_clock_buffer*", "_10912_", "_10911_", "_10910_", "_14384_",
    "_17766_", "_17764_", "_17763_", "_17398_"]
reason = "the registered candidate port (eco/README.md) moves the valid gating in front of the cand_filled registers, which then drive cand_valid[3:0] through buffers only, clocks them on the free clock with the synchronized reset, and brings the enable port to the collector"

# Bounds on the ECO's size
# The patch adds 15 cells and renames 4 registers (counted as added and removed), removes 8 and routes
# about 45 nets again in the trial on the released database. The repairs may add a few buffers.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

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
