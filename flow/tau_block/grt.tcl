# Block global routing

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage cts
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]

# Add a diode on a net at a point
proc add_diode {name net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Protect the nets across the tile's edge with diodes
# The tile's abstract carries no antenna values, so check_antennas and repair_antennas cannot see
# the gates behind its input pins or the wires that its outputs drive. Every tile input gets a diode
# beside its pin, in the spine, and every gate that a tile output drives gets one beside it.
set diodes 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "tau_tile"} {
        continue
    }
    set tile_box [$tile getBBox]
    set clock_box [[$tile findITerm clk] getBBox]
    set toward_north [expr {[$clock_box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2}]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set y [expr {$toward_north ? [$tile_box yMax] + [ord::microns_to_dbu 4.0] : [$tile_box yMin] - [ord::microns_to_dbu 8.0]}]
            add_diode diode_[incr diodes] $net [$box xMin] $y
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $tile || ![$load isInputSignal]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode diode_[incr diodes] $net $x $y
        }
    }
}
global_connect
detailed_placement
puts "Placed $diodes diodes at the tiles' pins and loads"

# Route globally with the detailed router's layer adjustments
# Only a few congestion iterations run. With 30, the router took 20 minutes and moved the nets that
# cross the SRAMs on Metal5 around the banks, which left 1,044 overflows and cost 8.5 ns of setup.
# Metal3 keeps 70% of its tracks here instead of half. The spine carries the row broadcast, the seeds
# and the configuration bus past the tiles, and with half of Metal3 it overflowed by 1,292, so the
# router ran some of those nets along the tiles' pin rows, where no wire fits.
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
global_route -allow_congestion -congestion_iterations $::route_iterations -verbose \
    -congestion_report_file [report_file congestion_first]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed lengths, then setup with scan held and hold with scan free
repair_design -slew_margin 60 -cap_margin 40
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.03
detailed_placement

# Route again from the start
# The incremental router ran on one thread for over 45 minutes after the repair, while a whole
# global route takes about a minute with few congestion iterations.
global_route -allow_congestion -congestion_iterations $::route_iterations -verbose \
    -congestion_report_file [report_file congestion]

# Protect gates from long wires
# The repair reroutes its nets with congestion allowed. Without that, its reroute of 585 nets ran on
# one thread for more than ten minutes against the overflow left over the macros and in the spine.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_antennas -report_file [report_file antenna]

# Check legality, constraints and supplies
check_legal
check_constraints rst_n
global_connect
check_supplies

save_stage grt

# Report timing on the global routes in the functional mode
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
estimate_parasitics -global_routing
report_clock_skew -digits 3 > [report_file skew]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes slow -path_delay max -group_path_count 200 -format end -digits 3 > [report_file setup_ends]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
puts [format "Cell utilization: %.1f%%" [cell_utilization]]

# Draw the congestion map
# The picture is drawn offscreen, because the flow runs without a display. Signal wires and supplies
# are hidden, so the map shows over the macros and cells.
set ::env(QT_QPA_PLATFORM) offscreen
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 520.0}]
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::build/images/block_congestion.png
puts "Wrote $::build/images/block_congestion.png"
