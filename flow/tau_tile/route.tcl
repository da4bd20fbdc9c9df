# Tile detailed routing

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage grt
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Fill the rows before routing
# The kit's decap cells are left out, and fill placed ahead of the router stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_legal

# Route on the guides of the global-route stage
detailed_route -output_drc [report_file drc] -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $::build/route_violations.odb
    flow_fail "routing: $markers violations left, see [report_file drc] and route_violations.odb"
}

# Check antennas, constraints and supplies
check_antennas -report_file [report_file antenna]
check_constraints
check_supplies

save_stage route

# Report timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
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
