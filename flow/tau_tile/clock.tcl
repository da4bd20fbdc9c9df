# Tile clock tree

source flow/tau_tile/setup.tcl
load_stage place
set_routing_layers -signal $::signal_layers -clock $::signal_layers
estimate_parasitics -placement

# Build the tree
# The kit's fanout limit of 8 binds clock nets too, so sinks are clustered by eight.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which the SDC measures when it is read.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin 0.05

# Legalize
detailed_placement
check_legal

# Check constraints and supplies
check_constraints
global_connect
check_supplies

save_stage cts

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew > [report_file skew]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
