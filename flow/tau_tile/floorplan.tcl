# Tile floorplan

source flow/tau_tile/setup.tcl
load_netlist

# Remove synthesis buffers
# The delay script of ABC leaves about one buffer in thirty cells, which repair_design redoes with placement.
remove_buffers
set logic_cells 0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    incr logic_cells
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Synthesized cells without buffers: %d, area %.0f um2" $logic_cells $logic_area]

# Take the outline fixed at RTL freeze
# The core was sized from the scan netlist's area times 1.22 over the routed tile's 54% utilization.
# The tile's spares and shared ties change that area, so the outline is now a fixed number and the
# estimate is only reported.
set flop_count [llength [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]]
set routed_area [expr {($logic_area + 14.5152 * $flop_count) * 1.22}]
set core_width 857.76
set core_height 858.06
puts [format "Core %.2f x %.2f um, %.1f%% for an estimated routed cell area of %.0f um2" \
    $core_width $core_height [expr {100.0 * $routed_area / ($core_width * $core_height)}] $routed_area]

# Place rows with a margin of two rows for the pins
set margin_x 4.8
set margin_y 7.56
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width - 867.36) > 0.001 || abs($die_height - 873.18) > 0.001} {
    flow_fail [format "floorplan: die %.2f x %.2f um, the outline frozen at RTL freeze is 867.36 x 873.18 um" \
        $die_width $die_height]
}
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cell grid
# The kit's own track offsets miss the cells' pin grid, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Put every signal pin on the south edge
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend pins [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $pins -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96 -random

# Swap in scan flops before the grid
# scan_replace fails once the power grid exists, so an own swap runs here.
set swapped [swap_scan_flops]
if {$swapped != $flop_count} {
    flow_fail "scan: swapped $swapped of $flop_count flops"
}

# Build the power grid
# Metal1 and Metal5 both run east to west, so vertical Metal4 straps join the rails to the Metal5 straps,
# which are the tile's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width 2.0 -spacing 1.0 -pitch 75.6 -offset 36.0
add_pdn_stripe -grid tile_grid -layer Metal5 -width 2.2 -spacing 1.6 -pitch 75.6 -offset 36.0
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
pdngen

save_stage floorplan
