# Block global routing

source flow/tau_block/setup.tcl
load_stage place
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Time the functional mode
# The clock is still ideal here and no hold is repaired, so scan stays held as in placement.
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# Route globally with the detailed router's layer adjustments
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::route_iterations -verbose \
    -congestion_report_file [report_file congestion]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# Repair on the routed lengths
# Placement saw the Manhattan distance, and several long nets (the BIST read multiplexer across both
# banks, the configuration bus to the east tiles) came out on weak drivers.
repair_design -slew_margin 60 -cap_margin 40
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair]

# Check legality, constraints and supplies
check_legal
check_constraints rst_n
check_supplies

save_stage grt

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes slow -path_delay max -group_path_count 200 -format end -digits 3 > [report_file setup_ends]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_design_area

# Draw the block
# The pictures are drawn offscreen because the flow runs without a display. Cells are too small to
# show at this scale, so the placed block is drawn as its placement density. The display options
# persist from one picture to the next, so each picture sets every option it depends on.
set ::env(QT_QPA_PLATFORM) offscreen
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 560.0}]
set wires [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -area $area -resolution $resolution {*}$wires {*}$supplies \
    -display_option {{Heat Maps/Placement Density} true} $::build/images/block_place.png
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution {*}$wires {*}$supplies \
    -display_option {{Heat Maps/Placement Density} false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::build/images/block_congestion.png
save_image -area $area -resolution $resolution {*}$wires \
    -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    -display_option {{Heat Maps/Routing Congestion} false} $::build/images/block_grid.png
puts "Wrote block_place.png, block_congestion.png and block_grid.png to $::build/images"
