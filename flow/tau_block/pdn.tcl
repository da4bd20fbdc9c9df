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
# via stacks. Metal5 carries no straps, since pdngen takes Metal5 as the layer above the rails and,
# with no layer between them in the grid, stops with PDN-0179. The TopMetal1 straps run over the
# macros as well and are the block's supply pins.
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

# Check the grid
foreach net {VDD VSS} {
    file delete -force [report_file grid_$net]
    if {[catch {check_power_grid -net $net -error_file [report_file grid_$net]} message]} {
        flow_fail "grid: $net is not connected everywhere ($message)"
    }
    puts "Grid check passed for $net"
}
