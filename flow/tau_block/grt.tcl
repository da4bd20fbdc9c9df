# Block global routing

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage cts
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl
source flow/tau_block/reset_tree.tcl
read_tile_latency

# Add a diode on a net at a point
# The reset tree's nets are kept from repair, so the hold is lifted while the diode is joined.
proc add_diode {name net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Protect the nets across the tile's edge with diodes
# Every tile input gets a diode beside its pin, in the spine, and every gate that a tile output drives
# gets one beside it, ahead of the routes. A diode joins the net on the layer that the router picks,
# so a wire on a lower layer can still break the rule, and the ECO's antenna repair judges those
# wires with the gate areas that the tile's abstract gives its inputs.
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

# Protect the SRAM inputs with diodes
# Each input of the macro carries a wire of its own (ANTENNAPARTIALMETALAREA) that takes up to 41% of
# the limit, and check_antennas does not add it to the route. Every connected input gets a diode
# just outside the halo at its pin's height.
set halo [ord::microns_to_dbu 3.0]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::sram_name} {
        continue
    }
    set sram_box [$sram getBBox]
    set pin_box [[$sram findITerm B_CLK] getBBox]
    set toward_east [expr {[$pin_box xMin] > ([$sram_box xMin] + [$sram_box xMax]) / 2}]
    set x [expr {$toward_east ? [$sram_box xMax] + $halo : [$sram_box xMin] - $halo - [ord::microns_to_dbu 1.44]}]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        add_diode diode_[incr diodes] $net $x [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
puts "Diodes beside the tiles and SRAMs: $diodes"
global_connect
detailed_placement
puts "Placed $diodes diodes at the tiles' pins and loads"

# Return a box of a master, in master units, at the place of an instance
proc place_box {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    switch [$inst getOrient] {
        R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { flow_fail "grt: [$inst getName] stands [$inst getOrient], which the tile obstruction does not handle" }
    }
}

# Close the tile's outline to routing
# The tile's abstract obstructs Metal1 to Metal5 only over its core, and leaves strips of 1.8 um on
# the west, 4.8 um on the east and 7.3 um on the far side open. Run 08's router entered u_tile2
# through the west strip and shorted cfg_address[5] to the tile's supply straps and obstruction, so
# each open strip gets a routing obstruction here. A strip that touches a signal pin is left open,
# because an obstruction over a pin would make it unreachable.
set blocked 0
foreach tile [$block getInsts] {
    set master [$tile getMaster]
    if {[$master getName] ne "tau_tile"} {
        continue
    }
    set pins {}
    set cover [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        dict lappend cover [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    dict for {name boxes} $cover {
        set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set low_y [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        set strips [list [list 0 0 $low_x $height] [list $high_x 0 $width $height] \
            [list 0 0 $width $low_y] [list 0 $high_y $width $height]]
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {$x1 <= $x0 || $y1 <= $y0} {
                continue
            }
            set touches 0
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$px1 > $x0 && $px0 < $x1 && $py1 > $y0 && $py0 < $y1} {
                    set touches 1
                }
            }
            if {$touches} {
                puts "Tile [$tile getName]: strip $strip on $name holds signal pins, left open"
                continue
            }
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}[place_box $tile {*}$strip]
            incr blocked
        }
    }
}
puts "Closed $blocked open strips of the tiles' outlines to routing"

# Keep Metal4 off the SRAMs
# The turned macros' Metal4 bars and obstruction stripes run east to west with gaps between them. The
# global router already counts no Metal4 there, but the detailed router used the gaps when guides
# crossed a macro, and a run ended with 107 shorts against the bars. Metal4 is blocked over each SRAM
# up to one gcell from its pin edge, as Metal5 is.
set pin_strip 7.2
set metal4 [[ord::get_db_tech] findLayer Metal4]
set sram_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set pin_x 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pin_count
    }
    if {$pin_x / $pin_count - $x1 < $x2 - $pin_x / $pin_count} {
        incr x1 [ord::microns_to_dbu $pin_strip]
    } else {
        incr x2 -[ord::microns_to_dbu $pin_strip]
    }
    odb::dbObstruction_create $block $metal4 $x1 [$box yMin] $x2 [$box yMax]
    incr sram_count
}
if {$sram_count != 8} {
    flow_fail "grt: found $sram_count SRAMs, 8 expected"
}
puts "Blocked Metal4 over $sram_count SRAMs"

# Route globally with the detailed router's layer adjustments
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

# Drive leaves, clock gates, tiles and lone registers again that the routed lengths show off the target
# The global routes see the detours round the SRAM banks and tiles that placement estimates miss, so
# each leaf, gated branch and tile is measured again here against the free registers' mean, and the
# block is routed again before the repair. A gate or tile within 0.1 ns of its due time keeps its
# source, so that a near miss does not cost a new wire. A second round follows, because the new route
# moved the free registers' mean by 0.27 ns in a trial and left the collector's gates 0.4 ns early.
set corner [lindex $::corners 0]
report_sink_groups
foreach round {1 2} {
    set target [group_mean "free registers" $corner]
    puts [format "Round %d, free registers' mean arrival (%s): %.3f ns" $round $corner $target]
    report_clock_gates $corner $target
    collect_clock_sources $corner
    set moved [choose_gate_sources $corner $target 0.1]
    incr moved [redrive_leaves $corner $target]
    incr moved [try_buffer_sources $corner $target 0.1]
    if {!$moved} {
        estimate_parasitics -global_routing
        break
    }
    estimate_parasitics -placement
    global_route -allow_congestion -congestion_iterations $::route_iterations -verbose \
        -congestion_report_file [report_file congestion_clock]
    estimate_parasitics -global_routing
    report_sink_groups
}

# Repair on the routed lengths, then setup with scan held and hold with scan free
# The margins cover the step to extracted wires, which cost run 11 0.4 ns of hold at the slow corner.
repair_design -slew_margin 60 -cap_margin 40
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.1
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.05
detailed_placement

# Route again from the start
# The incremental router ran on one thread for over 45 minutes after the repair, while a whole
# global route takes about a minute with few congestion iterations. This route gives the detailed
# router its guides, so it gets 50 congestion iterations. With ten, the shared enable gates and repeater
# nets of the mended RTL kept eight nets straight across an SRAM (210 overflowing gcells), and the
# detailed router ended on 107 Metal4 shorts over the south bank. Fifty left 2, in about 14 minutes.
global_route -allow_congestion -congestion_iterations 50 -verbose \
    -congestion_report_file [report_file congestion]

# Protect gates from long wires
# The repair reroutes its nets with congestion allowed. Without that, its reroute of 585 nets ran on
# one thread for more than ten minutes against the overflow left over the macros and in the spine.
hold_reset_tree 0
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
hold_reset_tree 1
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
