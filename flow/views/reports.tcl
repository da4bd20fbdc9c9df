# Hand-off timing reports

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/views/calibrate.tcl
views::use_signoff_libraries

# Run each mode at slow and fast in a session of its own, a few at a time
if {![info exists ::env(MODE)]} {
    set sessions {}
    foreach {mode sdc} [views::modes $level] {
        foreach corner {slow fast} {
            set log $::env(VIEWS_DIR)/logs/${level}_report_${mode}_$corner.log
            lappend sessions [list $log [list MODE=$mode CORNERS=$corner THREADS=1] \
                [list openroad -no_init -no_splash -exit -threads 1 [info script]]]
        }
    }
    views::run_sessions $sessions $::threads
    exit
}
set mode $::env(MODE)
if {[llength $::corners] != 1} {
    flow_fail "views: load exactly one corner, not $::corners"
}
set corner [lindex $::corners 0]
set output $::env(VIEWS_DIR)/$level
set spef $output/${level}_$corner.spef
set sdc [dict get [views::modes $level] $mode]

# Read the layout and the mode's constraints as sign-off does
# The flow's own loader frees the scan ports for hold repair, so the mode is read here without it.
read_libraries
puts "Reading $::build/final.odb"
read_db $::build/final.odb
read_spef $spef
set ::clock_tree_built 1
puts "Reading $sdc"
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Report the worst paths
set prefix $output/reports/${level}_${mode}_$corner
file mkdir $output/reports
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 > ${prefix}_$name.rpt
}

# Summarize
set channel [open ${prefix}_summary.rpt w]
puts $channel "$level, mode $mode, corner $corner, from $::build/final.odb with $spef"
puts $channel ""
puts $channel [format "%-24s %12s %12s %10s" check "WNS (ns)" "TNS (ns)" violations]
foreach {side name} {max setup min hold} {
    puts $channel [format "%-24s %12.4f %12.4f %10d" $name [worst_slack -$side] [total_negative_slack -$side] \
        [sta::endpoint_violation_count $side]]
}

# Tabulate the worst slack of each port group
proc port_slack {direction patterns side} {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        flow_fail "views: no port matches $patterns"
    }
    set paths [find_timing_paths -[expr {$direction eq "in" ? "from" : "to"}] $ports -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return none
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
    return [format %.4f $slack]
}

set port_groups [dict get {
    tau_block {
        link_* in {link_data[*] link_valid[*] link_frame_start[*]}
        cand_* out {cand_data[*] cand_valid[*]}
        enable in enable
        "bist_* inputs" in {bist_enable bist_write_* bist_read_enable bist_read_select[*] bist_read_address[*]}
        bist_read_data out {bist_read_data[*]}
        scan_in in {scan_in[*]}
        scan_out out {scan_out[*]}
        rst_n in rst_n
    }
    tau_tile {
        "row_*" in {row_data[*] row_valid row_index[*]}
        "cfg_*" in {cfg_write cfg_address[*] cfg_data[*]}
        "enable, rst_n" in {enable rst_n}
        tile_column in {tile_column[*]}
        "seed_*" out {seed_data[*] seed_valid}
        scan_in in {scan_in[*]}
        scan_out out {scan_out[*]}
    }
} $level]
puts $channel ""
puts $channel [format "%-24s %-4s %12s %12s" "port group" "" "setup (ns)" "hold (ns)"]
foreach {label direction patterns} $port_groups {
    puts $channel [format "%-24s %-4s %12s %12s" $label $direction [port_slack $direction $patterns max] \
        [port_slack $direction $patterns min]]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
set limits [string trim [sta::redirect_string_end]]
puts $channel ""
if {$limits eq ""} {
    puts $channel "No slew, capacitance or fanout limit is broken."
} else {
    puts $channel "The timer counts antenna diodes among a pin's loads, which sign-off's electrical check leaves out."
    puts $channel ""
    puts $channel $limits
}
close $channel
puts [exec cat ${prefix}_summary.rpt]

# Write the mode's constraints as the timer holds them
if {$corner eq "slow"} {
    write_sdc -no_timestamp $output/${level}_$mode.sdc
    puts "Wrote $output/${level}_$mode.sdc"
}

# Time the edges of scan_enable around the capture edge
# Every mode holds scan_enable by case analysis, so no mode times its edges. In capture it is held to
# the budget of every other port, 40% of the period after an edge, and this lifts the case analysis
# to report that.
if {$mode eq "capture"} {
    unset_case_analysis [get_ports scan_enable]
    set_input_delay {*}[at_mean_arrival clk] -max [expr {0.4 * $clock_period}] [get_ports scan_enable]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_enable]
    set channel [open ${prefix}_summary.rpt a]
    puts $channel ""
    puts $channel [format "%-24s %-4s %12s %12s" "scan_enable, untied" in [port_slack in scan_enable max] \
        [port_slack in scan_enable min]]
    close $channel
    puts [exec tail -n 1 ${prefix}_summary.rpt]
}
