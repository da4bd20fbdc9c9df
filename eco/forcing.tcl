# SRAM enables forced low in scan

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
set base build/tau_block/final.odb
read_libraries
puts "Reading $base"
read_db $base
read_constraints
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/eco_procs.tcl

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Lift dont_touch from a spare and move one input from its tie net to a logic net
proc rewire_input {gate input net} {
    $gate setDoNotTouch 0
    set iterm [$gate findITerm $input]
    set tie_net [$iterm getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_tie_* [$tie_net getName]]} {
        flow_fail "forcing: [$gate getName]/$input is not on a spare tie net"
    }
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $tie_net $net
}

# Give a spare's unloaded output a net of its own
proc new_output {gate output name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_fail "forcing: cannot create net $name"
    }
    [$gate findITerm $output] connect $net
    lappend ::touched $net
    return $net
}

# Find the spare cells
set pins {A_MEN B_MEN A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN}
set used {}
for {set group 0} {$group < 8} {incr group} {
    foreach name [concat buf [string tolower $pins]] {
        set inst [$block findInst spare_${group}_$name]
        if {$inst eq "NULL"} {
            flow_fail "forcing: no spare spare_${group}_$name"
        }
    }
    lappend group_places [center [$block findInst spare_${group}_buf]]
}

# Pick the spine buffer nearest the middle of the eight macro groups
# The macro groups stand at the pin edges of the two bank pairs, so their middle is the gap between
# the pairs on the spine, and one buffer there reaches every group over about 700 um.
set middle [list [expr {[tcl::mathop::+ {*}[lmap place $group_places {lindex $place 0}]] / 8}] \
    [expr {[tcl::mathop::+ {*}[lmap place $group_places {lindex $place 1}]] / 8}]]
set spine_buffer ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_buf$} [$inst getName] -> number] || $number < 8} {
        continue
    }
    set reach [distance [center $inst] $middle]
    if {$spine_buffer eq "" || $reach < $spine_reach} {
        set spine_buffer $inst
        set spine_reach $reach
    }
}
if {$spine_buffer eq ""} {
    flow_fail "forcing: no spine spare buffer"
}
puts [format "Spine buffer %s, %.0f um from the middle of the macro groups" [$spine_buffer getName] \
    [ord::dbu_to_microns $spine_reach]]

# Find the scan_mode nets
# The port's input buffer and the buffers after it drive these nets. The spine buffer takes the one
# with a free load slot whose wire comes nearest, since the kit's fanout limit is eight.
set mode_nets {}
set pending [list [[$block findBTerm scan_mode] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend mode_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
set tap ""
foreach net $mode_nets {
    set count [loads $net]
    set nearest ""
    foreach iterm [$net getITerms] {
        set reach [distance [center [$iterm getInst]] [center $spine_buffer]]
        if {$nearest eq "" || $reach < $nearest} {
            set nearest $reach
        }
    }
    puts [format "scan_mode net %s: %d loads, nearest pin %.0f um from the spine buffer" [$net getName] $count \
        [ord::dbu_to_microns $nearest]]
    if {$count < 8 && ($tap eq "" || $nearest < $tap_reach)} {
        set tap $net
        set tap_reach $nearest
    }
}
if {$tap eq ""} {
    flow_fail "forcing: no scan_mode net has a free load slot"
}
puts "Tap: [$tap getName] with [loads $tap] loads"

# Start an incremental global route
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
set wires_before [net_wires]
start_reroute forcing_congestion

# Branch scan_mode to the macro groups
set ::touched {}
rewire_input $spine_buffer A $tap
set spine_net [new_output $spine_buffer X scan_mode_sram]
lappend used [$spine_buffer getName]
for {set group 0} {$group < 8} {incr group} {
    set buffer [$block findInst spare_${group}_buf]
    rewire_input $buffer A $spine_net
    set group_net($group) [new_output $buffer X scan_mode_sram$group]
    lappend used [$buffer getName]
}

# Force each enable pin low with scan_mode
# Each nor2b gives Y = B_N and not A, so the pin's present net goes to B_N and the group's scan_mode
# branch to A, and Y drives the pin alone.
for {set group 0} {$group < 8} {incr group} {
    set sram [$block findInst u_sram${group}.u_macro]
    if {$sram eq "NULL"} {
        flow_fail "forcing: no macro u_sram${group}.u_macro"
    }
    foreach pin $pins {
        set gate [$block findInst spare_${group}_[string tolower $pin]]
        set sram_pin [$sram findITerm $pin]
        set enable_net [$sram_pin getNet]
        if {$enable_net eq "NULL"} {
            flow_fail "forcing: [$sram getName]/$pin has no net"
        }
        rewire_input $gate A $group_net($group)
        $sram_pin disconnect
        rewire_input $gate B_N $enable_net
        set forced [new_output $gate Y [$gate getName]_forced]
        $sram_pin connect $forced
        lappend used [$gate getName]
        puts "Forced [$sram getName]/$pin: [$enable_net getName] through [$gate getName] onto [$forced getName]"
    }
}

# Route only the touched nets
route_touched "forcing"

# Mend antenna violations
# A neighbour that the router moved is routed again from its own guides first, as the base routed it.
# A net of the ECO, or a neighbour that still breaks the rule, takes the unused spare diode nearest its
# violating pin, since a new diode would change the base layers.
set eco_nets [lsort -unique [lmap net $::touched {$net getName}]]
set retried {}
set antenna_nets [check_antennas -report_file [report_file forcing_antenna]]
for {set round 1} {$antenna_nets > 0 && $round <= 4} {incr round} {
    puts "Antenna round $round: $antenna_nets nets"
    set report [open [report_file forcing_antenna]]
    set violations [dict create]
    while {[gets $report line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
        } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
            dict lappend violations $net_name $pin_name
        }
    }
    close $report
    if {[dict size $violations] == 0} {
        flow_fail "forcing: no violating pins read from [report_file forcing_antenna]"
    }
    start_reroute forcing_antenna_congestion
    set again {}
    dict for {name pin_names} $violations {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "forcing: antenna report names $name, which is not a net"
        }
        if {$name ni $eco_nets && $name ni $retried} {
            lappend retried $name
            lappend again $name
            puts "Neighbour $name routed again from its guides ([lsort -unique $pin_names])"
            continue
        }
        set pin_name [lindex $pin_names 0]
        set sink [$block findInst [lindex [split $pin_name /] 0]]
        set diode ""
        foreach inst [$block getInsts] {
            if {![string match spare_*_diode [$inst getName]] || [$inst getName] in $used} {
                continue
            }
            set reach [distance [center $inst] [center $sink]]
            if {$diode eq "" || $reach < $diode_reach} {
                set diode $inst
                set diode_reach $reach
            }
        }
        if {$diode eq ""} {
            flow_fail "forcing: no spare diode left for $name"
        }
        rewire_input $diode A $net
        lappend used [$diode getName]
        puts [format "Diode %s on %s, %.0f um from %s" [$diode getName] $name [ord::dbu_to_microns $diode_reach] $pin_name]
    }
    route_touched "antenna round $round" $again
    set antenna_nets [check_antennas -report_file [report_file forcing_antenna]]
}

# Join the wire runs that the extractor splits
write_db $::build/routed.odb
extract_database $::build/routed.odb routed
source flow/split_nets.tcl
repair_split_nets $::build/routed_nominal.spef

# Set dont_touch again on the spares and their tie nets
foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [lsort -unique $::touched] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Report the routed nets, the markers and the antennas
set names [lsort -unique [lmap net $::touched {$net getName}]]
puts "Touched nets: [llength $names]"
report_wire_length -net $names -detailed_route -verbose
set neighbours {}
foreach name [changed_nets $wires_before [net_wires]] {
    if {$name ni $names} {
        lappend neighbours $name
    }
}
puts "Neighbours moved by the router: [llength $neighbours]"
foreach name [lsort -dictionary $neighbours] {
    puts "Neighbour moved: $name"
}
report_wire_length -net $neighbours -detailed_route -verbose
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"
puts "Antenna nets: $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
    flow_fail "forcing: $markers markers and $antenna_nets antenna nets left"
}

# Write the used spares and the layout
set list [open $::build/used_spares.txt w]
puts $list "# Spares connected by eco/forcing.tcl on $base"
puts $list [join [lsort -dictionary $used] \n]
close $list
puts "Used spares: [llength $used], listed in $::build/used_spares.txt"
write_db $::build/final.odb
write_verilog $::build/final.v
write_def $::build/final.def
set tile_lef [lsearch -inline $::macro_lefs */tau_tile.lef]
if {[catch {exec $::env(PYTHON_EXE) flow/tau_block/gds.py --def $::build/final.def --top tau_block \
        --tile-lef $tile_lef --tile-gds $::env(TILE_GDS) --out $::build/final.gds >& $::build/gds.log} message]} {
    flow_fail "forcing: streaming failed, see $::build/gds.log"
}
puts "Wrote $::build/final.odb, final.v, final.def and final.gds"
check_whole_nets
