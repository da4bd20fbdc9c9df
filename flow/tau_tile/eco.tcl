# Tile timing ECO

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
load_stage route
set_routing_layers -signal $::signal_layers -clock $::signal_layers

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

define_process_corner -ext_model_index 0 X
extract_corners

# Measure the routed tile
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed tile: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup_before]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold_before]

# Repair the last violations on the extracted wires
# Only new and resized cells may move, so every other cell is locked around the legalization.
if {$setup_slack < 0 || $hold_slack < 0} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -repair_tns 100 -skip_pin_swap
    }
    repair_timing -hold -hold_margin 0.02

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

    # Reroute every net on a changed cell
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [report_file drc] -droute_end_iter 10 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        write_db $::build/eco_violations.odb
        flow_fail "eco: $markers routing violations left, see [report_file drc]"
    }
    check_antennas -report_file [report_file antenna]
} else {
    puts "ECO: nothing to repair"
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
