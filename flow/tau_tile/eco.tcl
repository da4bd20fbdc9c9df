# Tile routing and timing ECO

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage route
set_routing_layers -signal $::signal_layers -clock $::signal_layers

extract_corners

# Measure the routed tile
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed tile: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup_before]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold_before]

# Return the signal nets and marker boxes of a router violation report
proc read_markers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    return [list $nets $boxes]
}

# Mirror the standard cells under the markers about their vertical axis
# Run 07 held four Metal2 spacing markers between an o21ai_1 output pin, the input pin of its abutting
# neighbour and a gated clock's root wire on the track at their shared edge. Mirroring keeps each cell
# on its sites and moves those pins to the far edges.
proc mirror_cells {boxes} {
    set mirrored {}
    foreach {match x0 y0 x1 y1} $boxes {
        foreach inst [[ord::get_db_block] getInsts] {
            set bbox [$inst getBBox]
            if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || $inst in $mirrored ||
                [ord::dbu_to_microns [$bbox xMax]] <= $x0 || [ord::dbu_to_microns [$bbox xMin]] >= $x1 ||
                [ord::dbu_to_microns [$bbox yMax]] <= $y0 || [ord::dbu_to_microns [$bbox yMin]] >= $y1} {
                continue
            }
            set location [$inst getLocation]
            $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            $inst setLocation {*}$location
            lappend mirrored $inst
        }
    }
    return $mirrored
}

# Destroy every wire and route the tile again on its guides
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

set block [ord::get_db_block]
lassign [read_markers $::build/route_markers.rpt] marker_nets marker_boxes
set markers [expr {[llength $marker_boxes] / 5}]
puts "Routing left $markers markers on [llength $marker_nets] nets"
if {$markers == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    puts "ECO: nothing to mend"
} else {
    global_route -start_incremental

    # Clear the markers
    # A clock net with a marker also loses any non-default rule.
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "eco: net $name of a marker is not in the database"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts "ECO: $name loses rule [[$net getNonDefaultRule] getName]"
            $net setNonDefaultRule NULL
        }
    }
    set mirrored [mirror_cells $marker_boxes]
    puts "ECO: mirrored [lmap inst $mirrored {$inst getName}]"

    # Repair timing on the extracted wires
    # The tile is routed again afterwards, so setup keeps a margin. Only new and resized cells may
    # move, so every other cell is locked around the legalization.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_pin_swap
    repair_timing -hold -hold_margin 0.03
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "ECO: [llength $changed] cells added or resized"

    # Route every net again from its guides
    # A router started on a routed database stops with DRT-1010 (a non-orthogonal segment) on wires
    # that end at port pins, and destroying only those wires did not help, so every wire is destroyed
    # and the tile is routed again on the guides, which takes about as long as the route stage.
    global_route -end_incremental -congestion_report_file [report_file congestion]
    route_again

    # Repair antennas on the new wires
    # The diodes' nets get guides from an incremental global route before the tile is routed again.
    for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_route -end_incremental -congestion_report_file [report_file congestion_antenna]
        puts "Antenna round $round: diodes added, routing again"
        route_again
    }
    if {[check_antennas -report_file [report_file antenna]] > 0} {
        flow_fail "eco: antenna violations left, see [report_file antenna]"
    }

    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        write_db $::build/eco_violations.odb
        flow_fail "eco: $markers routing violations left, see [report_file drc] and eco_violations.odb"
    }
}

check_legal
global_connect
check_supplies
save_stage eco

# Report timing on the extracted wires
extract_corners
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_worst_slack -max
report_worst_slack -min
puts [format "Cell utilization: %.1f%%" [cell_utilization]]
