# Tile placement

source flow/tau_tile/setup.tcl
load_stage floorplan
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Clock the gates early on the ideal clock
# Once the tree is built, a configuration gate's clock pin is reached about 0.65 ns before the registers'
# mean arrival, from which the port budgets count. The decode into the gates is placed and repaired
# against that early clock here. The zero latency on the gated clocks keeps the registers behind the
# gates on the ideal clock.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set_clock_latency -0.7 [get_pins -of_objects $gates -filter "name == CLK"]
set_clock_latency 0.0 [get_pins -of_objects $gates -filter "name == GCLK"]

# Place cells, then pins beside their cells
global_placement -skip_io -density 0.62
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

# Buffer the inputs ahead of the final placement
# Every port meets a buffer of its own, so that the views show one buffer's load and drive at each
# pin. Inserted after placement, the 274 input buffers stacked at the pins in the south-west corner
# (98% of its area) and global routing overflowed there.
buffer_ports -inputs -buffer_cell sg13g2_buf_4
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.62

# Stitch scan chains by location
# The chains are stitched ahead of repair_design so that their long nets are buffered with the rest.
stitch_scan_chains [scan_flops] 2
check_scan_chains

# Buffer the scan inputs and the outputs
# The chains have just been joined to their ports, and the command skips inputs that have a buffer.
# The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || $net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set cell [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && ![string match sg13g2_buf_* $cell]} {
            flow_fail "place: port [$port getName] meets $cell at [[$pin getInst] getName] unbuffered"
        }
    }
}

# Share the tie cells
# Every flop without a reset had its own tie-high cell on its reset pin. One tie now serves up to eight
# pins that lie close together.
share_ties

# Add the spare groups
# A 6 x 6 grid of groups over the core leaves every cell within about 100 um of one. The groups are
# fixed before legalization, which moves the logic around them.
set core [[ord::get_db_block] getCoreArea]
set groups {}
for {set row 0} {$row < 6} {incr row} {
    for {set column 0} {$column < 6} {incr column} {
        lappend groups [expr {6 * $row + $column}] plain \
            [expr {[ord::dbu_to_microns [$core xMin]] + ($column + 0.5) * [ord::dbu_to_microns [$core dx]] / 6}] \
            [expr {[ord::dbu_to_microns [$core yMin]] + ($row + 0.5) * [ord::dbu_to_microns [$core dy]] / 6}]
    }
}
puts "Spares: [add_spare_groups $groups] cells in [expr {[llength $groups] / 4}] groups"

# Repair slew, capacitance and fanout
# The kit allows 2.5 ns of slew and 0.3 pF on a x1 output, so repair works to 40% of the slew limit and 60%
# of the capacitance limit. A weak gate otherwise keeps a long net, which costs over 1 ns once routed.
estimate_parasitics -placement
repair_design -slew_margin 60 -cap_margin 40

# Repair setup on the worst paths
repair_timing -setup -repair_tns 100 -verbose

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

puts [format "Cell utilization: %.2f%%" [cell_utilization]]
