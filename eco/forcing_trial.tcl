# Metal-only forcing trial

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

# Find the scan_mode nets
# The port's input buffer and any repair buffers after it drive these nets. The group's A inputs join
# the one whose driver stands nearest the group.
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

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Pick the macro group farthest from scan_mode
# The longest new wire is the hardest case for routing and antennas.
set pins {A_MEN B_MEN A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN}
set group -1
if {[info exists ::env(TRIAL_GROUP)]} {
    set group $::env(TRIAL_GROUP)
}
set farthest -1
for {set number 0} {$number < 8} {incr number} {
    lassign [[$block findInst spare_${number}_a_men] getLocation] x y
    set nearest ""
    foreach net $mode_nets {
        lassign [driver_location $net] net_x net_y
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    set mode_net($number) [lindex $nearest 1]
    puts [format "Group %d: scan_mode net %s at %.0f um" $number [[lindex $nearest 1] getName] \
        [ord::dbu_to_microns [lindex $nearest 0]]]
    if {![info exists ::env(TRIAL_GROUP)] && [lindex $nearest 0] > $farthest} {
        set farthest [lindex $nearest 0]
        set group $number
    }
}
set sram [$block findInst u_sram${group}.u_macro]
if {$sram eq "NULL"} {
    flow_fail "trial: no macro u_sram${group}.u_macro"
}
puts "Trial on group $group at [$sram getName], scan_mode from [$mode_net($group) getName]"

# Start an incremental global route
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
start_reroute forcing_congestion

# Force each enable pin low with scan_mode
# Each nor2b gives Y = B_N and not A, so the pin's own net goes to B_N and scan_mode to A. The gates
# and the group's tie nets are dont_touch, which is lifted only for the edit.
set touched {}
foreach pin $pins {
    set gate [$block findInst spare_${group}_[string tolower $pin]]
    set sram_pin [$sram findITerm $pin]
    set enable_net [$sram_pin getNet]
    if {$gate eq "NULL" || $enable_net eq "NULL"} {
        flow_fail "trial: no spare or no net for $pin"
    }
    $gate setDoNotTouch 0
    foreach input {A B_N} {
        set tie_net [[$gate findITerm $input] getNet]
        $tie_net setDoNotTouch 0
        [$gate findITerm $input] disconnect
        lappend touched $tie_net
    }
    $sram_pin disconnect
    [$gate findITerm B_N] connect $enable_net
    [$gate findITerm A] connect $mode_net($group)
    set forced [odb::dbNet_create $block spare_${group}_[string tolower $pin]_forced]
    [$gate findITerm Y] connect $forced
    $sram_pin connect $forced
    $gate setDoNotTouch 1
    lappend touched $enable_net $forced
    puts "Forced [$sram getName]/$pin: [$enable_net getName] through [$gate getName] onto [$forced getName]"
}
lappend touched $mode_net($group)

# Route only the touched nets
route_touched "forcing of u_sram$group"
foreach net [lsort -unique $touched] {
    if {[$net getName] ne ""} {
        $net setDoNotTouch [string match spare_*_tie_* [$net getName]]
    }
}

# Report the routed nets and the antennas
set names [lsort -unique [lmap net $touched {$net getName}]]
report_wire_length -net $names -detailed_route -verbose
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file [report_file forcing_antenna]]
puts "Antenna nets: $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
    puts "TRIAL: the forcing left $markers markers and $antenna_nets antenna nets"
}

# Write the trial layout
write_db $::build/final.odb
write_verilog $::build/final.v
write_def $::build/final.def
set tile_lef [lsearch -inline $::macro_lefs */tau_tile.lef]
if {[catch {exec $::env(PYTHON_EXE) flow/tau_block/gds.py --def $::build/final.def --top tau_block \
        --tile-lef $tile_lef --tile-gds $::env(TILE_GDS) --out $::build/final.gds >& $::build/gds.log} message]} {
    flow_fail "trial: streaming failed, see $::build/gds.log"
}
puts "Wrote $::build/final.odb, final.def and final.gds"
