# Block placement

source flow/tau_block/setup.tcl
load_stage floorplan
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Fix the SRAM capture flops beside their pins
source flow/tau_block/place_setup.tcl

# Place cells around the fixed macros and pins
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the top's own registers into four chains
# The synchronizer's second stage follows its first, so no chain ends on the first stage.
set block [ord::get_db_block]
set first [$block findInst {u_reset_sync.stage[0]$_DFF_PN0_}]
set second [$block findInst {u_reset_sync.stage[1]$_DFF_PN0_}]
if {$first eq "NULL" || $second eq "NULL"} {
    flow_fail "scan: reset synchronizer flops not found"
}
stitch_scan_chains [scan_flops] 4 0 [dict create $second $first]
check_scan_chains

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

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

