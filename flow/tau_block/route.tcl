# Block detailed routing

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage grt
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]

# Route on the guides of the global-route stage
# The routing layers stay Metal2 to Metal5 as set above, because the grid holds TopMetal1 and
# TopMetal2 stays empty. The iterations are capped so that a run with markers still ends. On 4
# threads an early iteration takes about 10 minutes here, and a trial came down from 13,674
# violations to 2,341 and 1,954 in its first three. ROUTE_ITERATIONS sets another cap.
set iterations 8
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
}
detailed_route -output_drc [report_file drc] -droute_end_iter $iterations -verbose 1
set markers [detailed_route_num_drvs]

# Count the markers by type, layer and area
# The areas are over an SRAM, over a tile, the spine between the tile rows, and the rest of the core,
# which holds the banks' logic channels and margins.
set spine_low 0
set spine_high 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tau_tile"} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set spine_low [ord::dbu_to_microns [$box yMax]]
        } else {
            set spine_high [ord::dbu_to_microns [$box yMin]]
        }
    }
}

proc marker_area {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] &&
            $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
            return [expr {[$master getName] eq "tau_tile" ? "over a tile" : "over an SRAM"}]
        }
    }
    if {$y > $::spine_low && $y < $::spine_high} {
        return "spine"
    }
    return "channels"
}

set channel [open [report_file drc]]
set text [read $channel]
close $channel
set counts [dict create]
set pattern {violation type: ([^\n]+)\n[^\n]*\n(?:[^\n]*comment[^\n]*\n)?\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
foreach {match type x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    set area [marker_area [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr counts [list [string trim $type] $layer $area]
}
set summary [open [report_file drc_summary] w]
puts $summary [format "%-40s %-10s %-16s %6s" type layer area count]
dict for {key count} $counts {
    lassign $key type layer area
    puts $summary [format "%-40s %-10s %-16s %6d" $type $layer $area $count]
}
close $summary
puts [exec cat [report_file drc_summary]]

# Stop on markers unless they are allowed
# A first pass may keep its markers with ALLOW_ROUTE_MARKERS=1. The database is then saved as
# route.odb, and the count is printed here and again at the end.
set allowed [expr {[info exists ::env(ALLOW_ROUTE_MARKERS)] && $::env(ALLOW_ROUTE_MARKERS) eq "1"}]
if {$markers > 0} {
    puts "ROUTING MARKERS: $markers left after $iterations iterations, see [report_file drc] and [report_file drc_summary]"
    if {!$allowed} {
        write_db $::build/route_markers.odb
        flow_fail "routing: $markers markers left, saved as route_markers.odb (set ALLOW_ROUTE_MARKERS=1 to keep them)"
    }
}

# Check antennas on the detailed routes
check_antennas -report_file [report_file antenna]

# Check placement, constraints and supplies
check_legal
check_constraints rst_n
global_connect
check_supplies

save_stage route

# Report timing on the extracted wires in the functional mode
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
# The extracted values reach the timer only through a SPEF read back. Timed straight after the
# extraction, the wires had no capacitance, and hold at the SRAM inputs read 0.99 ns short.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
write_spef $::build/route.spef
read_spef $::build/route.spef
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
if {$markers > 0} {
    puts "ROUTING MARKERS: $markers left, route.odb is not clean"
}
