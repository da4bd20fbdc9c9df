# Tile placement

source flow/tau_tile/setup.tcl
load_stage floorplan
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Place cells, then pins beside their cells
global_placement -skip_io -density 0.62
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.62

# Stitch scan chains by location
# The chains are stitched ahead of repair_design so that their long nets are buffered with the rest.
stitch_scan_chains [scan_flops] 2
check_scan_chains

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup on the worst paths
repair_timing -setup -repair_tns 20 -verbose

# Legalize
detailed_placement
optimize_mirroring
check_legal
check_macros

# Check constraints and supplies
check_constraints
global_connect
check_supplies

save_stage place

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

