# Block hold fix

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage eco
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl
source flow/tau_block/reset_tree.tcl
source flow/tau_block/eco_procs.tcl

# Time the ECO stage's extracted wires
estimate_parasitics -placement
read_corners $::build/eco_nominal.spef hold_eco
report_slack "ECO stage"

# Find the hold misses that the repair left
# repair_timing can end with an endpoint unrepaired and no buffer inserted. In run 35 it left
# u_sram3's A_DIN[23] 4 ps short at slow through every pass of the ECO stage, and sign-off failed on
# it. Every endpoint below the margin at either corner is listed here, with the scan ports free.
proc hold_misses {margin} {
    set misses {}
    foreach corner $::corners {
        foreach path [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 50 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [$path pin]]
            puts [format "Hold at %s: %.3f ns at %s" $corner [$path slack] $pin]
            if {$pin ni $misses} {
                lappend misses $pin
            }
        }
    }
    if {[llength $misses] > 20} {
        flow_fail "hold: [llength $misses] endpoints below $margin ns, which is a repair's job, not this stage's"
    }
    return $misses
}

# Delay each miss by a buffer ahead of its pin
# A buf_1 adds about 0.08 ns at slow. The pins listed here have nanoseconds of setup to spare, which
# the report after the route confirms.
proc delay_pins {pins} {
    foreach pin $pins {
        set index [incr ::hold_delays]
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] -buffer_name hold_delay_$index \
            -net_name hold_delay_${index}_net
        puts "Hold: hold_delay_$index ahead of $pin"
    }
}

set margin 0.02
set misses [hold_misses $margin]
set ::clock_delays 0
set ::hold_delays 0
set before [cell_masters]
start_reroute congestion
delay_pins $misses

# Drive each pin over its slew limit from a buffer beside it
# In run 37 two SRAM data pins, each 400 um up a crowded bank channel from its buf_8, saw 1.0 and
# 1.1 ns at slow against the macro's 0.595 ns, and the ECO stage's repair_design left them. A buf_4 at
# the pin takes the long wire on its input, whose limit is the cell's.
set slew_pins {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
        lappend slew_pins [lindex $line 0]
    }
}
if {[sta::max_slew_violation_count] > 0 && ![llength $slew_pins]} {
    flow_fail "hold: slew violations counted but none read from the report"
}
set index 0
foreach pin $slew_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[$iterm isOutputSignal]} {
        flow_fail "hold: slew over the limit at the output $pin"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location [pin_center $iterm] \
        -buffer_name slew_buffer_$index -net_name slew_buffer_${index}_net
    puts "Slew: slew_buffer_$index beside $pin"
    incr index
}

# Clock late registers from an earlier free clock net through delay buffers
# A register clocked more than 0.4 ns after the mean of the top's registers moves to the latest free
# clock net within 300 um that arrives at least 0.1 ns before the mean and has a free load slot, and a
# chain of buf_8 beside the register makes up the difference at about 0.09 ns a stage, as the tiles'
# delay chains do. In run 37 enable_q, in the middle of the spine, hung alone on a long branch of the
# tree and clocked 0.675 ns after the mean at slow, over the specification's 0.5 ns for port
# registers, and the free nets near it are the tiles' early trunks. A buffer left without a load is
# removed.
# A net takes a new chain only while it has fewer than 6 loads, and a late register within 50 um of a
# chain's first register joins that chain while its end has a free load. In run 40, 23 ingress and SRAM
# address registers in the bank channels were late, and without these limits eleven chains hung on one
# net, whose buffer then drove 15 loads and clocked its other registers up to 0.29 ns later, which
# broke hold at fast by 0.061 ns. The chain stands beside the pin it taps, so the early net gains only
# a short wire and the chain's last buffer drives the wire to its registers. In run 41, chains beside
# their registers added about 380 um of wire to one net, and a register on it saw a clock slew of
# 201 ps at typical against 150 ps, and 161 ps in run 43 with the chains at their taps, where the net
# had been filled to 8 loads.
proc input_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

set corner [lindex $::corners 0]
set mean [mean_clock_arrival clk $corner]
set candidates {}
foreach net [free_clock_nets] {
    if {[input_loads $net] >= 8} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || !([string match sg13g2_*df* $master] || [string match sg13g2_buf* $master])} {
            continue
        }
        set arrival [clock_arrival [sta_pin $iterm] $corner]
        if {$arrival ne "" && $arrival <= $mean - 0.1} {
            lappend candidates [list $iterm $arrival]
        }
    }
}
set chain_ends {}
foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq "" || $arrival - $mean <= 0.4} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    lassign [pin_center $iterm] x y

    # Join a chain that ends nearby
    set shared ""
    foreach chain_end $chain_ends {
        lassign $chain_end end_net end_x end_y
        if {$end_net ne $old_net && abs($end_x - $x) + abs($end_y - $y) <= 50.0 && [input_loads $end_net] < 8} {
            set shared $end_net
            break
        }
    }
    if {$shared ne ""} {
        $iterm disconnect
        $iterm connect $shared
        puts [format "Clock: %s at %.3f ns against a mean of %.3f ns joined the chain ending in %s" \
            [get_full_name $pin] $arrival $mean [$shared getName]]
    } else {

        # Start a chain from the latest early net with a free slot
        set best ""
        foreach candidate $candidates {
            lassign $candidate candidate_pin candidate_arrival
            lassign [pin_center $candidate_pin] candidate_x candidate_y
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {[$candidate_pin getNet] ne $old_net && $distance <= 300.0 && [input_loads [$candidate_pin getNet]] < 6
                && ($best eq "" || $candidate_arrival > $best_arrival)} {
                set best $candidate_pin
                set best_arrival $candidate_arrival
            }
        }
        if {$best eq ""} {
            flow_fail "hold: no free clock net within 300 um of [get_full_name $pin] arrives before the mean with a free load"
        }
        set count [expr {max(1, int(round(($mean - $best_arrival) / 0.09)))}]
        lassign [pin_center $best] tap_x tap_y
        $iterm disconnect
        $iterm connect [$best getNet]
        for {set index 0} {$index < $count} {incr index} {
            set name [[$iterm getInst] getName]_clock_delay[incr ::clock_delays]
            set output [add_clock_buffer $name sg13g2_buf_8 [$iterm getNet] $tap_x $tap_y]
            $iterm disconnect
            $iterm connect $output
        }
        lappend chain_ends [list [$iterm getNet] $x $y]
        puts [format "Clock: %s at %.3f ns against a mean of %.3f ns moved to %s at %.3f ns with %d buffers" \
            [get_full_name $pin] $arrival $mean [[$best getNet] getName] $best_arrival $count]
    }
    while {[input_loads $old_net] == 0} {
        set driver ""
        foreach load [$old_net getITerms] {
            set driver [$load getInst]
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            break
        }
        set input_net [[$driver findITerm A] getNet]
        puts "Clock: [$driver getName] left without a load, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
}
legalize_changes $before
route_touched "hold delays"
repair_antenna_rounds 2

# Check and save the block
proc save_block {} {
    set antenna_nets [check_antennas -report_file [report_file antenna]]
    puts "Antenna violations left on $antenna_nets nets"
    check_markers
    check_legal
    check_constraints rst_n
    global_connect
    check_supplies
    save_stage hold
}
save_block

# Report timing on the extracted wires
extract_database $::build/hold.odb hold
lassign [report_slack "After the hold fix"] setup_slack

# Delay the misses that the clock moves left
# A moved register's clock arrives as the extracted wires say, so the misses are listed again on them,
# delayed as above, and the block is routed, saved and extracted again. In run 42 a chain's wire from
# its tap left the scan hop into g_link[7].u_writer.link_data[11] at -0.000 ns at fast.
set misses [hold_misses $margin]
if {[llength $misses]} {
    set before [cell_masters]
    start_reroute congestion_second
    delay_pins $misses
    legalize_changes $before
    route_touched "second hold delays"
    repair_antenna_rounds 2
    save_block
    extract_database $::build/hold.odb hold
    lassign [report_slack "After the second hold pass"] setup_slack
}
foreach corner $::corners {
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > [report_file hold_$corner]
}
