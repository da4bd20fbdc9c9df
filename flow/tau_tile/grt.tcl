# Tile global routing

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage cts
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Route globally with the detailed router's layer adjustments
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file [report_file congestion] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

# Repair slew and capacitance on the routed lengths
# Nets are also split at 400 um, because a weak configuration gate left a 650 um net to a clock gate
# whose slow slew raised the gate's setup time, and repair_timing did not buffer it.
repair_design -slew_margin 60 -cap_margin 40 -max_wire_length 400
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_design]

# Repair setup, then hold at both corners
# The margins cover the step to extracted wires. Run 10 left -0.017 ns of setup at a clock gate and
# +0.007 ns of hold at sign-off after repair here with no setup margin and 0.02 ns of hold margin.
# A second setup pass took the worst datapath endpoint of run 12 from -0.11 ns to a pass.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -setup -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_timing]

# Add a diode beside each cell that an input drives
# The block joins an input pin with a long wire on a higher metal than the tile's own route to its
# gates, and the block's antenna check cannot see that route. A diode beside each driven cell joins
# the gate on the gate's own low metal, wherever the route of the block runs. The input logic fills
# the rows along the pin edge, where legalization put a plain diode 40 to 140 um away, so each
# driven cell is first padded on its right by a diode's width for each of its input nets and
# legalized, and its diodes then take that gap.
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set diode_sites [expr {[$diode_master getWidth] / $site_width}]
set driven [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend driven [[$iterm getInst] getName] $net
        }
    }
}
dict for {name nets} $driven {
    set_placement_padding -instances [get_cells $name] -right [expr {$diode_sites * [llength $nets]}]
}
detailed_placement
dict for {name nets} $driven {
    set_placement_padding -instances [get_cells $name] -right 0
}

set diodes 0
dict for {name nets} $driven {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [$box xMax]
    foreach net $nets {
        set diode [odb::dbInst_create $block $diode_master input_diode_[incr diodes]]
        [$diode findITerm A] connect $net
        $diode setOrient [$inst getOrient]
        $diode setLocation $x [$box yMin]
        $diode setPlacementStatus PLACED
        set x [expr {$x + [$diode_master getWidth]}]
    }
}
puts "Input diodes: $diodes beside [dict size $driven] cells"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_diodes]

# Protect gates from long wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file [report_file antenna]

# Check legality, constraints and supplies
check_legal
check_constraints
global_connect
check_supplies

save_stage grt

# Report timing on the global routes
estimate_parasitics -global_routing
report_clock_skew -digits 3 > [report_file skew]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
puts [format "Cell utilization: %.1f%%" [cell_utilization]]
