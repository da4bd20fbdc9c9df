# Tile clock tree

source flow/tau_tile/setup.tcl
load_stage place
set_routing_layers -signal $::signal_layers -clock $::signal_layers
estimate_parasitics -placement

# Build the tree
# The kit's fanout limit of 8 binds clock nets too, so sinks are clustered by eight. Every register sits
# behind one of the 103 clock gates, so levels are balanced across the gates to keep the large pipeline
# branches level with the small configuration branches. The tree gets no double-spacing rule, because
# the router held four Metal2 markers beside a gated clock's root wire under it in runs 07 and 10.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Read the constraints again on the built tree
# Port delays now count from the registers' mean clock arrival, which the SDC measures when it is read.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max

# Pull the column register back to the median arrival
# The column register hangs off the root, and the builder's delay chain lands it 0.1 to 0.2 ns behind
# the gated registers. Its input is a port, so it must stay near the registers' mean arrival.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set column_pin [get_pins {column[0]$_DFF_P_/CLK}]
set excess [expr {[get_property $column_pin arrival_max_rise] - $median}]
set chain {}
set net [get_nets -of_objects $column_pin]
while {[set driver [get_pins -of_objects $net -filter "direction == output"]] ne ""} {
    set inst [get_cells -of_objects $driver]
    if {[string match delaybuf_* [get_name $inst]]} {
        lappend chain [get_name $inst]
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
}
set count [expr {min(int(round($excess / 0.1)), [llength $chain])}]
puts [format "Column register %.3f ns behind the median, %d delay buffers of %d removed" $excess $count [llength $chain]]
if {$count > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    estimate_parasitics -placement
    report_clock_skew -digits 3
}

# Repair setup, then hold at both corners
# The SDC's hold uncertainty of 50 ps covers the tree. The margin only covers the step to routed wires,
# and hold is repaired again on the global routes.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.02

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
report_clock_skew -digits 3 > [report_file skew]
report_clock_latency -digits 3 >> [report_file skew]
foreach corner $::corners {
    puts [format "Mean clock arrival at the registers (%s): %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
