# Tile detailed routing

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage grt
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Return the signal nets named in the router's violation report
proc violating_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Route on the guides of the global-route stage
# The router reaches a handful of Metal2 markers within 20 iterations and then holds them through
# further iterations at up to 15 minutes each, so it stops at 20 and the nets with markers are routed again.
# Fill is left to the final stage, so that antenna diodes still find free sites here.
set route_options [list -output_drc [report_file drc] -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_options

# Return the marker boxes of the router's violation report, in microns
proc marker_boxes {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

# Mirror every standard cell under a marker about its vertical axis
# Run 07 held four Metal2 spacing markers through 20 iterations and a reroute without the tree's
# double-spacing rule: the output pin of one o21ai_1 and the input pin of its abutting neighbour left
# no room for a clock root's vertical wire on the track at their shared edge. Mirroring keeps each
# cell on its sites and moves those pins to the cells' far edges. Returns the cells' signal nets.
proc mirror_cells_under_markers {report} {
    set block [ord::get_db_block]
    set nets {}
    set mirrored {}
    foreach {match x0 y0 x1 y1} [marker_boxes $report] {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$inst isFixed] || [$inst getName] in $mirrored} {
                continue
            }
            set bbox [$inst getBBox]
            if {[ord::dbu_to_microns [$bbox xMax]] <= $x0 || [ord::dbu_to_microns [$bbox xMin]] >= $x1 ||
                [ord::dbu_to_microns [$bbox yMax]] <= $y0 || [ord::dbu_to_microns [$bbox yMin]] >= $y1} {
                continue
            }
            set location [$inst getLocation]
            set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setOrient $flipped
            $inst setLocation [lindex $location 0] [lindex $location 1]
            lappend mirrored [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    puts "Mirrored under markers: $mirrored"
    return $nets
}

# Route the nets with markers again, after mirroring the cells under the markers
# A round that keeps its markers does not lose them in later iterations, so rounds stop at 10.
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
    set nets [violating_nets [report_file drc]]
    if {$nets eq ""} {
        break
    }
    puts "Reroute round $round: [detailed_route_num_drvs] violations on [llength $nets] nets: $nets"
    file copy -force [report_file drc] [report_file drc_round$round]
    foreach name [mirror_cells_under_markers [report_file drc]] {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    foreach name $nets {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    check_placement
    detailed_route -output_drc [report_file drc] -droute_end_iter 10 -verbose 1
}

# Repair antennas on the detailed routes
# Each round adds diodes and routes again, and the router's first passes run over the whole tile.
for {set round 1} {$round <= 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10]} {
        break
    }
    puts "Antenna round $round: diodes added, routing again"
    detailed_route {*}$route_options
}
check_antennas -report_file [report_file antenna]

# Stop on any violation left by the router
set markers [detailed_route_num_drvs]
if {$markers > 0} {
    write_db $::build/route_violations.odb
    flow_fail "routing: $markers violations left, see [report_file drc] and route_violations.odb"
}

# Check placement, constraints and supplies
check_legal
check_constraints
global_connect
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
