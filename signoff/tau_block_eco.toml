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
# unchanged. The ECO changes registers' inputs and clock, adds and removes cells and routes their nets
# again, so the netlist, logic, placement and clock tree are not kept. The cells it changed:
# - u_collector.cand_filled[3:0]: now the valid registers, with the enable term at D, the free clock and
#   the synchronized reset; renamed from $_DFF_P_ to $_DFF_PN0_ for the reset, as synthesis names them
# - eco_candidate_enable, eco_candidate_next0..3: the and2 gates in front of them, and
#   eco_candidate_enable_buffer, which carries the enable term 630 um east to the registers
# - eco_enable_repeater0..5: the enable port's branch to the collector, about 3 mm
# - candidate_local_clock_buffer0..1, reset_candidate_buffer: their clock and reset buffers
# - _10912_, _10911_, _10910_, _14384_ (removed): the and3 gates that gated cand_valid after the registers
# - _17766_, _17764_, _17763_, _17398_ (removed): the tie cells that held the registers' reset pins high
# No other cell moves: the ECO legalizes with every other cell locked, and only fill under the new
# cells is taken out and put back.
[frozen]
start = "build/tau_block/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_collector.cand_filled*", "eco_candidate_*", "eco_enable_repeater*", "candidate_local_clock_buffer*",
    "reset_candidate_buffer", "_10912_", "_10911_", "_10910_", "_14384_", "_17766_", "_17764_", "_17763_",
    "_17398_"]
reason = "the registered candidate port (eco/README.md) moves the valid gating in front of the cand_filled registers, which then drive cand_valid[3:0] through buffers only, and needs the enable port at the collector"

[[mode]]
name = "func"
sdc = ["constraints/tau_block_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_block_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tau_block_bist.sdc"]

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
reason = "rst_n asserts asynchronously and is released through the two-flop synchronizer tau_reset_sync; scan_mode bypasses it in the shift mode"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and chained by location after placement, and the tiles' chains are wired to the block's scan ports only in the layout"
