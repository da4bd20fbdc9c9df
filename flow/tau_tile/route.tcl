# Tile detailed routing

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage grt
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Route on the guides of the global-route stage
# The router reaches a handful of Metal2 markers within 20 iterations and then holds them through
# further iterations at up to 15 minutes each, so it stops at 20.
# Fill is left to the final stage, so that antenna diodes still find free sites here.
file delete -force [report_file drc]
set route_options [list -output_drc [report_file drc] -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options

# Repair antennas on the detailed routes
# Each round adds diodes and routes again, and the router's first passes run over the whole tile.
# repair_antennas reports success even when it finds nothing, so the check decides each round.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    puts "Antenna round $round: diodes added, routing again"
    detailed_route -output_drc [report_file drc] -droute_end_iter 8 -verbose 1
}
check_antennas -report_file [report_file antenna]

# Keep the markers for the ECO stage
# The ECO stage routes the tile again in a session of its own and fails on any markers left.
set markers [detailed_route_num_drvs]
puts "Routing: $markers violations left for the ECO stage"
if {[file exists [report_file drc]]} {
    file copy -force [report_file drc] $::build/route_markers.rpt
} elseif {$markers == 0} {
    close [open $::build/route_markers.rpt w]
} else {
    flow_fail "route: $markers markers but no report [report_file drc]"
}

# Check placement, constraints and supplies
check_legal
check_constraints
global_connect
check_supplies

save_stage route

# Report timing on the routed wires
extract_corners
report_clock_skew -digits 3 > [report_file skew]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts [format "Cell utilization: %.1f%%" [cell_utilization]]
