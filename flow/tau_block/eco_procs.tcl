# Procedures of the top's ECO stages

# The routed block's ECO and the registered candidate port's ECO on the released block share these.

# Read a nominal SPEF at each corner
# The extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as sign-off does for its maximum and minimum RC.
proc read_corners {nominal prefix} {
    if {![file exists $nominal]} {
        flow_fail "eco: no parasitics $nominal"
    }
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        flow_fail "eco: no capacitance unit of 1 PF in $nominal"
    }
    foreach corner $::corners {
        set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
        set channel [open $::build/${prefix}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $::build/${prefix}_$corner.spef
    }

    # Refer the port budgets to the register at the mean again
    # The budgets name the register nearest the mean arrival when the constraints are read. Read with
    # the database, before any parasitics, they named bist_read_data[0], 0.15 ns after the register
    # that sign-off names on the routed block, and in run 17 the hold repair left three link inputs
    # 0.126 ns short at slow.
    read_constraints
    time_reset_removal
    hold_outputs_for_flat
}

# Time the removal of rst_n as the shift mode does
# With scan_mode high the synchronizer is bypassed and rst_n is an ordinary input, at the mean arrival
# at minimum, while the synchronizer's own two registers clock about 0.3 ns after the mean. The
# functional constraints drop the hold check of rst_n, which reaches only the synchronizer there, so
# no hold repair saw it and run 17 missed removal in shift mode by 0.180 ns. The shift mode's minimum
# delay and hold check are added here for the repairs. The delay is given for both checks, because
# with a minimum alone the set_max_delay from rst_n found no path.
proc time_reset_removal {} {
    unset_path_exceptions -hold -from [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
}

# Repair output hold for the flat reading
# Flat timing refers the top's outputs to the register nearest the mean of the whole hierarchy, a tile
# register whose clock came 0.05 ns after the top's own reference at fast in run 21, where
# bist_read_data[17] read +0.012 ns flat against +0.051 ns at the top. The repairs therefore see every
# output 0.05 ns stricter for hold. Sign-off's constraints keep their zero minimum.
proc hold_outputs_for_flat {} {
    set_output_delay {*}[at_mean_arrival clk] -min -0.05 [all_outputs]
}

# Extract a saved database in a child session and read its parasitics here
# The extractor rewrites every wire in place as long paths through vias, and the router misreads
# such wires (DRT-1010 on port nets). The block is therefore never extracted in this session.
proc extract_database {database prefix} {
    set nominal $::build/${prefix}_nominal.spef
    set log $::build/${prefix}_extract.log
    file delete $nominal
    set script [join [list "read_db $database" "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules" "write_spef $nominal"] "\n"]
    puts "ECO: extracting $database into $nominal"
    if {[catch {exec -ignorestderr openroad -no_init -no_splash -exit -threads $::threads -log $log << $script} message]} {
        flow_fail "eco: extraction of $database failed, see $log: $message"
    }
    read_corners $nominal $prefix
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

# Return the signal nets of a router violation report
proc read_marker_nets {report} {
    if {![file exists $report]} {
        flow_fail "eco: no router violation report $report"
    }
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

# Return the route guides of each signal net
proc net_guides {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set guides [$net getName] [lsort $boxes]
    }
    return $guides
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

# Return the names of the nets that differ between two snapshots
proc changed_nets {before after} {
    set names {}
    dict for {name value} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $value} {
            lappend names $name
        }
    }
    return $names
}

# Start an incremental global route and note every net's pins and guides
# The router takes the name of its congestion report from this call, keeps only a pointer to it, and
# writes the report at -end_incremental. With a name that was gone by then, runs 14 and 15 left
# reports with garbage names in the working folder, so the name is held in a global variable until
# the route ends.
proc start_reroute {report} {
    set ::pins_before [net_pins]
    set ::guides_before [net_guides]
    set ::congestion_report [report_file $report]
    global_route -start_incremental -congestion_report_file $::congestion_report
}

# End the incremental global route and route the touched nets again in detail
# A net is touched when a pin joined or left it, its cell changed or moved, or its guides changed.
# Every other wire is kept, but the router may also move a neighbour to clear a marker, so the wires
# before and after are compared and the moved neighbours named.
proc route_touched {label {extra {}}} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_report
    set block [ord::get_db_block]
    set names [changed_nets $::pins_before [net_pins]]
    foreach name [concat [changed_nets $::guides_before [net_guides]] $extra] {
        if {$name ni $names && [$block findNet $name] ne "NULL"} {
            lappend names $name
        }
    }
    if {[llength $names] == 0} {
        puts "ECO: no net to route again ($label)"
        return
    }
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: routing [llength $names] nets again ($label): [lrange $names 0 9]"
    set before [net_wires]
    detailed_route -output_drc [report_file drc] -droute_end_iter 20 -verbose 1
    set ::routed_here 1
    set moved {}
    foreach name [changed_nets $before [net_wires]] {
        if {$name ni $names} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $names] nets routed again, [llength $moved] other wires moved by the router:\
        [lrange $moved 0 9]"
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

    # Legalize with a reach of half a tile channel
    # The tile channels are blocked for placement, and a hold buffer on a tile's scan output was put
    # beside the tile's pin, 420 um from either end of its channel. The default reach of 100 rows
    # (378 um) left it unplaced (DPL-0036), so the reach is 450 um up and down and 240 um across.
    detailed_placement -max_displacement {240 450}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_legal
    puts "ECO: $changed cells added or resized"
}

# Remove the fanout buffers that only diodes called for
# repair_design counts an antenna diode as a load, while sign-off's fanout check does not. Each antenna
# round could then take a net to nine loads, and the next pass put one more buf_1 ahead of the rest.
# In a trial the enable_q branch to the north bank's read gates went through four such buffers and
# missed setup by 0.248 ns. A new fanout buffer whose input and output nets hold eight loads or fewer
# besides diodes is taken out again, one at a time, so that no merged net exceeds the limit.
proc remove_diode_fanout_buffers {before} {
    set block [ord::get_db_block]
    set removed 0
    set tried {}
    while {1} {
        set found ""
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] || ![string match fanout* $name] || $name in $tried} {
                continue
            }
            set loads 0
            foreach pin {A X} {
                set net [[$inst findITerm $pin] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]
                            && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                        incr loads
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        incr loads
                    }
                }
            }
            if {$loads <= 8} {
                set found $name
                break
            }
        }
        if {$found eq ""} {
            break
        }
        lappend tried $found
        remove_buffers $found
        if {[$block findInst $found] ne "NULL"} {
            puts "ECO: $found could not be removed"
            continue
        }
        incr removed
    }
    puts "ECO: $removed fanout buffers that only diodes called for removed"
}

# Repair antennas on the detailed routes
# The diodes' nets get guides from an incremental global route before the block is routed again.
# In run 13 one round took the count from 44 nets to 13, so up to three rounds run.
proc repair_antenna_rounds {rounds} {
    set antenna_nets [check_antennas]
    puts "Antenna violations on $antenna_nets nets"
    for {set round 1} {$antenna_nets > 0 && $round <= $rounds} {incr round} {
        start_reroute congestion_antenna
        hold_reset_tree 0
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        hold_reset_tree 1
        route_touched "antenna round $round"
        set antenna_nets [check_antennas]
        puts "Antenna violations after round $round on $antenna_nets nets"
    }
}

# Trim the tiles' clock pins and the earliest registers toward the top's mean
# Each tile's pin is due the tile's latency before the mean of the top's registers, so that the
# tile's registers straddle that mean. The tiles' buffers hang on trunk nets chosen on the global
# routes, and after the detailed routes of run 20 the six pins came 0.15 to 0.49 ns before that
# time at slow, so the earliest port register of u_tile1 clocked 0.636 ns before the top's mean
# against the 0.5 ns of the specification. An early tile gets buffers in series between its clock
# buffer and its pin, about 0.09 ns each at slow. Their wires are a few um long, so the estimates
# time them well, and the trunk wire keeps its route. A tile whose pin comes late is driven from an
# earlier net instead (advance_tile).
# The tree builder also hung a few registers on branch nets beside the leaf buffers, and in run 20
# macro_write_data[5] clocked 0.497 ns before the mean, 4 ps inside the port skew limit. A register
# more than 0.4 ns early gets a buffer beside it, which adds about 0.1 ns.
proc trim_clocks {corner tolerance apply} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk $corner]
    set due [expr {$mean - $::tile_latency($corner)}]
    set added 0
    set late_tiles {}
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "tau_tile"} {
            continue
        }
        set pin [$tile findITerm clk]
        set arrival [clock_arrival [sta_pin $pin] $corner]
        set early [expr {$due - $arrival}]
        if {$early < -$tolerance} {
            lappend late_tiles [list [expr {-$early}] $tile $arrival]
            continue
        }
        if {$early <= $tolerance} {
            continue
        }
        set count [expr {max(1, int(round($early / 0.09)))}]
        incr added $count
        if {!$apply} {
            continue
        }
        lassign [[$block findInst [$tile getName]_clock_buffer] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name [$tile getName]_clock_delay[incr ::clock_delays]
            set output [add_clock_buffer $name sg13g2_buf_8 [$pin getNet] [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y]]
            $pin disconnect
            $pin connect $output
        }
        puts [format "%s: clock pin at %.3f ns against %.3f ns due at %s, %d buffers added" [$tile getName] \
            $arrival $due $corner $count]
    }

    # Bring the late tiles forward, latest first
    foreach entry [lsort -real -decreasing -index 0 $late_tiles] {
        lassign $entry late tile arrival
        incr added [advance_tile $tile $arrival $due $corner $tolerance $apply]
    }
    foreach pin [all_registers -clock_pins] {
        if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq "" || $mean - $arrival <= 0.4} {
            continue
        }
        incr added
        if {!$apply} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_center $iterm] x y
        set name [[$iterm getInst] getName]_clock_delay[incr ::clock_delays]
        set output [add_clock_buffer $name sg13g2_buf_4 [$iterm getNet] $x $y]
        $iterm disconnect
        $iterm connect $output
        puts [format "%s: %.3f ns against a mean of %.3f ns at %s, a buffer added" [get_full_name $pin] \
            $arrival $mean $corner]
    }
    return $added
}

# Return the clock pin of a net nearest a point, other than a given pin, with its distance in um
proc nearest_clock_pin {net x y skip} {
    set best ""
    set best_distance ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $skip} {
            continue
        }
        lassign [pin_center $iterm] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Return the clock nets that buffers alone separate from the clk port
# Repair buffers on the trunk (wire*) count, clock gates end a branch, and the tiles' own buffers and
# delay buffers are left out.
proc free_clock_nets {} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm clk] getNet]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]
                || [string match u_tile*_clock_* [$inst getName]]} {
                continue
            }
            lappend queue [[$inst findITerm X] getNet]
        }
    }
    return $nets
}

# Bring a late tile's clock pin forward
# In run 31 the global-route stage hung u_tile5's clock buffer on a leaf net of the free tree and
# expected its pin at 1.804 ns, and on the extracted routes the pin came 0.5 ns after its due time, so
# the tile's latest port register clocked 0.592 ns after the top's mean. Both east tiles are fed over
# a detour of about 2 mm from the west half of the tree, and the only earlier free net east of the
# collector ends 640 um from their buffers. Delay buffers that an earlier pass added are taken out
# first. Otherwise the buffer is driven from the free clock net within 700 um whose nearest pin, plus
# the present wire rate and the buffer's own delay, brings the tile's pin nearest its due time. The
# middle tiles' buffers are fed over 650 um already. The new wire is measured in the next pass, which
# adds delay buffers if the pin then comes early.
proc advance_tile {tile arrival due corner tolerance apply {reach 700.0}} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set name [$tile getName]
    set pin [$tile findITerm clk]
    set late [expr {$arrival - $due}]
    set buffer [$block findInst ${name}_clock_buffer]
    set input [$buffer findITerm A]
    set source [$input getNet]

    # Take out delay buffers of earlier passes
    set driver [net_driver [$pin getNet]]
    if {[string match ${name}_clock_delay* [[$driver getInst] getName]]} {
        if {$apply} {
            set removed 0
            while {$late > 0.045 && [string match ${name}_clock_delay* [[$driver getInst] getName]]} {
                redrive $pin [[[$driver getInst] findITerm A] getNet]
                set late [expr {$late - 0.09}]
                set driver [net_driver [$pin getNet]]
                incr removed
            }
            puts [format "%s: clock pin at %.3f ns against %.3f ns due at %s, %d delay buffers removed" \
                $name $arrival $due $corner $removed]
        }
        return 1
    }

    # Measure the present source's wire from its driver and the buffer's delay
    lassign [pin_center $input] x y
    set source_driver [net_driver $source]
    lassign [pin_center $source_driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set driver_arrival [clock_arrival [sta_pin $source_driver] $corner]
    set input_arrival [clock_arrival [sta_pin $input] $corner]
    set rate [expr {$distance > 10.0 ? max(0.0, ($input_arrival - $driver_arrival) / $distance) : 0.0002}]
    set through [expr {$arrival - $input_arrival}]

    # Rank the free clock nets within the reach
    # A net that feeds another tile's buffer is taken only when no other net brings the pin within
    # the tolerance, because a second buffer slowed the first tile's pin by up to 0.17 ns in a trial
    # on estimated wires. A net with eight loads already is left out.
    set best ""
    set best_error [expr {abs($late)}]
    set nets [free_clock_nets]
    foreach shared {0 1} {
        if {$shared && $best_error <= $tolerance} {
            break
        }
        foreach net $nets {
            if {$net eq $source || [llength [$net getITerms]] > 8} {
                continue
            }
            set feeds_tile 0
            foreach iterm [$net getITerms] {
                if {[string match u_tile*_clock_buffer [[$iterm getInst] getName]]} {
                    set feeds_tile 1
                }
            }
            if {$feeds_tile != $shared} {
                continue
            }
            lassign [nearest_clock_pin $net $x $y ""] candidate_tap candidate_distance
            if {$candidate_distance > $reach} {
                continue
            }
            set candidate_arrival [clock_arrival [sta_pin $candidate_tap] $corner]
            if {$candidate_arrival eq ""} {
                continue
            }
            set predicted [expr {$candidate_arrival + $rate * $candidate_distance + $through}]
            set error [expr {abs($predicted - $due)}]
            if {$error < $best_error - 0.05} {
                set best [list $net $predicted $candidate_distance]
                set best_error $error
            }
        }
    }
    if {$best eq ""} {
        puts [format "%s: clock pin at %.3f ns against %.3f ns due at %s, no earlier clock net within %.0f um" \
            $name $arrival $due $corner $reach]
        return 0
    }
    lassign $best net predicted distance
    if {$apply} {
        redrive $input $net
        puts [format "%s: clock pin at %.3f ns against %.3f ns due at %s, buffer now driven from %s %.0f um away, %.3f ns expected" \
            $name $arrival $due $corner [$net getName] $distance $predicted]
    }
    return 1
}
# Repair slew, capacitance, setup and hold on the detailed routes
# The repair above works on estimated wires. In run 13 a new buf_1 south of an SRAM drove the macro's
# address pin 566 um away at 1.19 ns against the pin's 0.595 ns. The estimates also give long wires
# too much delay. On run 15's route, upsizing _13415_ took the fast hold slack at
# u_sram7.u_macro/A_DIN[28] from +0.004 ns to -0.054 ns once routed, while the repair had seen
# +0.050 ns. A copy of the routed block is therefore extracted and repaired once more.
# The antenna rounds come first, because their diodes and new wires change hold. In a trial on run
# 17's route they routed 70 nets again after the last hold check, most of them link inputs, and
# link_data[74] ended 0.034 ns short. Every pass therefore ends with an extraction, and the ECO goes
# on only from one that is clean or after the third pass.
proc repair_routed {hold_margin} {
    for {set pass 1} {1} {incr pass} {
        write_db $::build/eco_scratch.odb
        extract_database $::build/eco_scratch.odb eco_routed
        file delete $::build/eco_scratch.odb
        set slacks [report_slack "Routed pass $pass"]
        set setup_slack [lindex $slacks 0]
        set hold_slack [tcl::mathfunc::min {*}[lrange $slacks 1 end]]
        set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        puts "ECO: $violations slew and capacitance violations on the detailed routes"
        if {$violations > 0} {
            report_check_types -max_slew -max_capacitance -violators
        }
        set delays [trim_clocks [lindex $::corners 0] 0.15 0]
        if {$violations == 0 && $hold_slack >= 0 && $setup_slack >= 0 && $delays == 0} {
            break
        }
        if {$pass > 3} {
            puts "ECO: setup, hold, electrical or clock arrival misses left after three passes"
            break
        }
        set before [cell_masters]
        start_reroute congestion_electrical
        trim_clocks [lindex $::corners 0] 0.15 1
        repair_design -slew_margin 20 -cap_margin 20
        remove_diode_fanout_buffers $before

        # Repair setup again where the routes lost it
        # In a trial the repair met setup by 0.233 ns on estimates, and one endpoint came out 0.356 ns
        # short once routed, so the passes repair setup on the extracted wires too.
        if {$setup_slack < 0} {
            set_case_analysis 0 [get_ports {scan_enable scan_mode}]
            repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_pin_swap
            unset_case_analysis [get_ports scan_enable]
            unset_case_analysis [get_ports scan_mode]
        }
        repair_timing -hold -hold_margin $hold_margin
        legalize_changes $before
        route_touched "slew, capacitance, setup and hold, pass $pass"
        repair_antenna_rounds 2
    }
}

# Stop on markers
# ALLOW_ROUTE_MARKERS=1 keeps them, as in the route stage. The router counts only what it routed in this
# session, so a stage that routed nothing leaves the count to the stage that did, which checked it.
proc check_markers {} {
    if {![info exists ::routed_here]} {
        puts "No detailed route in this stage: the markers were checked where the block was last routed"
        return
    }
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        puts "ROUTING MARKERS: $markers left, see [report_file drc]"
        if {!([info exists ::env(ALLOW_ROUTE_MARKERS)] && $::env(ALLOW_ROUTE_MARKERS) eq "1")} {
            write_db $::build/$::env(STAGE)_markers.odb
            flow_fail "eco: $markers routing markers left, saved as $::env(STAGE)_markers.odb (set ALLOW_ROUTE_MARKERS=1 to keep them)"
        }
    }
    puts "Routing markers: none"
}

# Check the repaired block, save it as the eco stage and report its timing on extracted wires
proc finish_eco {} {
    set antenna_nets [check_antennas -report_file [report_file antenna]]
    puts "Antenna violations left on $antenna_nets nets"

    check_markers

    # Check placement, constraints and supplies
    check_legal
    check_constraints rst_n
    global_connect
    check_supplies

    save_stage eco

    # Report timing and clock arrivals on the extracted wires
    extract_database $::build/eco.odb eco
    report_slack "After the ECO"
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
}
