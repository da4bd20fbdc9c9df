# Block power grid

# Connect supplies
# The SRAM array supply joins VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# Metal1 and Metal5 both run east to west, so the rails reach the vertical TopMetal1 straps through
# via stacks. The TopMetal1 straps run over the macros as well and are the block's supply pins.
# A pair every 75.6 um halves the stacks in the channels and the spine, each of which closes tracks
# on Metal2 to Metal5. The offset puts a VDD strap over the 47 um band of every SRAM where its short
# VDD! bars lie, which at this pitch holds for offsets of 53.0 to 58.0 um.
define_pdn_grid -name block_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block_grid -layer TopMetal1 -width 2.2 -spacing 3.0 -pitch 75.6 -offset 55.5
add_pdn_connect -grid block_grid -layers {Metal1 TopMetal1}

# Join the SRAMs
# Turned 90 degrees, the macros' Metal4 supply bars run east to west, parallel to Metal5. The block's
# TopMetal1 straps cross them and join them through via stacks that land on Metal5. Two rows of cuts
# a stack keep the Metal5 landings short, because Metal5 is the only free signal layer over a macro
# and full-width landings would close half of its tracks there.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1} -max_rows 2

# Join the tiles
# The block's TopMetal1 straps cross each tile's horizontal Metal5 supply straps, which are its pins.
define_pdn_grid -name tile_grid -macro -cells tau_tile -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

# Lay the Metal5 straps
# In one grid with the rails pdngen takes Metal5 as the layer above them, finds every rail between two
# straps unjoined and stops with PDN-0179. Laid by pdngen over the finished grid, straps that meet only
# the rails' landings count as floating and are removed. The straps are therefore drawn here. Each is
# centred on a rail of its own net, clears the neighbouring rails of the other net by 2.96 um, joins
# TopMetal1 at every crossing and is stacked onto the rail under it.
source flow/tau_block/pdn_straps.tcl
set rail_vias_before [dict create VDD [rail_vias VDD] VSS [rail_vias VSS]]
set strap_width 1.2
set stack_pitch [expr {42 * $site_width}]

# Cover the banks, channels and margins, and line the spine
# Every rail outside the spine and the tiles carries a strap. The drop sits on the rails that have no
# strap, so pitches of two to eight rail pairs left the worst drop where it was and one pair halved it
# (runs/22). The spine has one pair along each edge, on the first two rails inside it with VSS outermost
# at the north edge, and the broadcast tracks between them stay open. The tiles keep their own Metal5
# straps. Stacks every 20.16 um gave the drop of stacks every 10.08 um and close half the tracks.
set strap_pitch [expr {2 * $row_height}]
lay_block_straps $strap_pitch $spine_bottom $spine_top $tiles

# Check the rails under the straps
set faults [check_rail_stacks $rail_vias_before]
foreach fault [lrange $faults 0 9] {
    puts "  rail fault: $fault"
}
if {[llength $faults]} {
    flow_fail "grid: [llength $faults] rail faults under the Metal5 straps"
}
puts "Rail check passed: every rail keeps its stacks and no strap covers a rail of the other net"

# Check the grid
foreach net {VDD VSS} {
    file delete -force [report_file grid_$net]
    if {[catch {check_power_grid -net $net -error_file [report_file grid_$net]} message]} {
        flow_fail "grid: $net is not connected everywhere ($message)"
    }
    puts "Grid check passed for $net"
}
