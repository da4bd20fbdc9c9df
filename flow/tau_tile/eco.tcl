# Tile routing and timing ECO

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage route
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Read the route stage's parasitics
# The extractor rewrites every wire in place as long paths through vias, which the router then
# misreads (DRT-1010 on port nets, and 233,871 markers once those nets were ripped up). The tile is
# therefore not extracted in this session until it has been routed.
foreach corner $::corners {
    set spef $::build/route_$corner.spef
    if {![file exists $spef]} {
        flow_fail "eco: no parasitics $spef from the route stage"
    }
    read_spef -corner $corner $spef
}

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

# Return the pins of each signal net with their cells' masters, locations and orientations
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Return the names of the nets whose pins differ between two snapshots
proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# Return each routed net's wire as its layers, points and vias
proc net_wires {} {
    set wires [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set shape {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $opcode {
                0 - 1 - 2 - 3 { lappend shape [[$decoder getLayer] getName] }
                4 { lappend shape [$decoder getPoint] }
                5 { lappend shape [$decoder getPoint_ext] }
                6 { lappend shape [[$decoder getVia] getName] }
                7 { lappend shape [[$decoder getTechVia] getName] }
            }
        }
        dict set wires [$net getName] $shape
    }
    return $wires
}

# Rip up the named nets and route them again on the routed tile
# The router keeps every other wire, but it may also move a neighbour to clear a marker, so the
# wires before and after are compared and the moved neighbours named.
proc route_nets {names label} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: routing [llength $names] nets again ($label): [lrange $names 0 9]"
    set before [net_wires]
    detailed_route -output_drc [report_file drc] -droute_end_iter 20 -verbose 1
    set after [net_wires]
    set moved {}
    dict for {name shape} $after {
        if {$name ni $names && (![dict exists $before $name] || [dict get $before $name] ne $shape)} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $names] nets routed again, [llength $moved] other wires moved by the router:\
        [lrange $moved 0 9]"
}

set block [ord::get_db_block]
lassign [read_markers $::build/route_markers.rpt] marker_nets marker_boxes
set markers [expr {[llength $marker_boxes] / 5}]
puts "Routing left $markers markers on [llength $marker_nets] nets"
if {$markers == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    puts "ECO: nothing to mend"
} else {
    set pins_before [net_pins]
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

    # Repair timing on the routed wires
    # Setup is repaired with a margin of 0.15 ns. Untouched paths keep their routed wires, and the worst
    # of them (row_data[223] into the row input register) read 0.106 ns on this extraction and 0.095 ns
    # at sign-off. Only new and resized cells may move, so every other cell is locked around the
    # legalization.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -repair_tns 100 -setup_margin 0.15 -skip_pin_swap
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

    # Route the touched nets again
    # A net is touched when a pin joined or left it, or its cell changed, moved or was mirrored. Nets
    # with markers are ripped up too.
    set touched [changed_nets $pins_before [net_pins]]
    foreach name $marker_nets {
        if {$name ni $touched} {
            lappend touched $name
        }
    }
    global_route -end_incremental -congestion_report_file [report_file congestion]
    route_nets $touched "pins changed or markers"

    # Repair antennas on the new wires
    # The diodes' nets get guides from an incremental global route and are then routed again.
    for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
        set pins_before [net_pins]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_route -end_incremental -congestion_report_file [report_file congestion_antenna]
        route_nets [changed_nets $pins_before [net_pins]] "antenna round $round"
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
