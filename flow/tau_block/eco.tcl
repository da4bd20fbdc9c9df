# Block timing and antenna ECO

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage route
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl

# Extract the wires and read them at each corner
# The extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as sign-off does for its maximum and minimum RC.
proc extract_corners {} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    set spef $::build/eco_nominal.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        flow_fail "eco: no capacitance unit of 1 PF in $spef"
    }
    foreach corner $::corners {
        set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
        set channel [open $::build/eco_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $::build/eco_$corner.spef
    }
}

# Report setup in the functional mode and hold with the scan ports free
proc report_slack {label} {
    set_case_analysis 0 [get_ports {scan_enable scan_mode}]
    set setup [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports scan_mode]
    set hold [lmap corner $::corners {sta::worst_slack -min -scene $corner}]
    puts [format "%s: setup %.3f ns (TNS %.3f), hold %s ns at %s" $label $setup $tns \
        [join [lmap value $hold {format %.3f $value}] " and "] [join $::corners " and "]]
    return [concat $setup $hold]
}

define_process_corner -ext_model_index 0 X
extract_corners
lassign [report_slack "Routed block"] setup_slack
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup_before]
foreach corner $::corners {
    report_checks -scenes $corner -path_delay min -group_path_count 50 -format end -digits 3 \
        > [report_file hold_${corner}_before]
}

# Route every net again from its guides
# The router cannot read back its own wires here. On a routed database it stopped with DRT-1010 (a
# non-orthogonal segment) on 62, then 50 and 44 further nets whose wires end at macro and port pins,
# and with only those 3,970 wires destroyed it started from 208,314 markers. So every wire is
# destroyed and the whole block is routed again on the guides, which takes about as long as the
# route stage.
proc route_again {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO: routing all $count nets again from their guides"
    detailed_route -output_drc [report_file drc] -droute_end_iter 20 -verbose 1
}

# Return each cell's master by name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize the cells that a repair added or resized, with every other cell locked in place
proc legalize_changes {before} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_legal
    puts "ECO: $changed cells added or resized"
}

# Start an incremental global route with the global-route stage's adjustments
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
global_route -start_incremental

# Repair timing on the extracted wires
# Setup is repaired with the scan ports held and hold with them free, as in the earlier stages. The
# whole block is routed again afterwards, so both repairs keep margins. In run 11 a hold-only repair
# turned +0.024 ns of setup into -0.176 ns once the block was routed again, on a path where a nor2_1
# drove 0.1 pF. Only new and resized cells
# may move, so every other cell is locked around the legalization.
set before [cell_masters]
repair_design -slew_margin 60 -cap_margin 40
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.15 -skip_pin_swap
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before

# Route the touched nets globally, then the block in detail
global_route -end_incremental -allow_congestion -congestion_report_file [report_file congestion]
route_again

# Repair slew and capacitance on the detailed routes
# The repair above sizes new buffers on estimated wires. In run 13 one of them, a buf_1 in the strip
# south of an SRAM, drove the macro's address pin 566 um away up the channel at 1.19 ns against the
# pin's 0.595 ns. The routed wires are extracted and repaired once more, mostly by resizing drivers.
extract_corners
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $violations slew and capacitance violations on the detailed routes"
if {$violations > 0} {
    set before [cell_masters]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    legalize_changes $before
    global_route -end_incremental -allow_congestion -congestion_report_file [report_file congestion_electrical]
    route_again
}

# Repair antennas on the detailed routes
# The diodes' nets get guides from an incremental global route before the block is routed again.
# Without a congestion report file, that route wrote its report to a file with a garbage name in
# the working folder.
# check_antennas cannot see the gates behind the tile's input pins, which the global-route stage
# covers with its own diodes.
# In run 13 one round took the count from 44 nets to 13, so up to three rounds run.
set antenna_nets [check_antennas]
puts "Antenna violations after routing on $antenna_nets nets"
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_route -end_incremental -allow_congestion -congestion_report_file [report_file congestion_antenna]
    route_again
    set antenna_nets [check_antennas]
    puts "Antenna violations after round $round on $antenna_nets nets"
}
set antenna_nets [check_antennas -report_file [report_file antenna]]
puts "Antenna violations left on $antenna_nets nets"

# Stop on markers
# ALLOW_ROUTE_MARKERS=1 keeps them, as in the route stage.
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    puts "ROUTING MARKERS: $markers left, see [report_file drc]"
    if {!([info exists ::env(ALLOW_ROUTE_MARKERS)] && $::env(ALLOW_ROUTE_MARKERS) eq "1")} {
        write_db $::build/eco_markers.odb
        flow_fail "eco: $markers routing markers left, saved as eco_markers.odb (set ALLOW_ROUTE_MARKERS=1 to keep them)"
    }
}

# Check placement, constraints and supplies
check_legal
check_constraints rst_n
global_connect
check_supplies

save_stage eco

# Report timing and clock arrivals on the extracted wires
extract_corners
report_slack "After the ECO"
read_tile_latency
report_sink_groups
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
foreach corner $::corners {
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > [report_file hold_$corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
puts [format "Cell utilization: %.1f%%" [cell_utilization]]
