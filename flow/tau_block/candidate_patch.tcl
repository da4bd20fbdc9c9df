# Registered candidate port, as an ECO on the released top: the patch
#
# Starts from release 1.1's finished top (START_ODB, build/tau_block/final.odb by default) and writes the
# patch stage of BLOCK_BUILD (build/tau_block_eco), patched, legalized and routed, which
# candidate_eco.tcl then repairs. The change is the one of eco/registered_candidates.patch:
# the four cand_filled registers drive cand_valid[3:0] through buffers only, load on the free clock with
# enable_q's reset, and take best_valid & {4{final_valid && keep && enable}}.
#
# The patch is written on nets that the database already has. final_valid && keep is the D input of
# u_collector.output_valid, which the patched RTL keeps, so the new logic is one and2 for the enable
# port and one and2 for each slot. Synthesis of the patched RTL rebuilds the whole discard term, about
# 80 gates, in front of the four registers, and copying that cone would duplicate logic that the layout
# already has. The resynthesized netlist is the sign-off configuration's files.synth, and sign-off's
# equivalence check proves the patched layout against it register by register.

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
set start_odb build/tau_block/final.odb
if {[info exists ::env(START_ODB)]} {
    set start_odb $::env(START_ODB)
}
set eco_netlist build/eco/tau_block.v
if {[info exists ::env(ECO_NETLIST)]} {
    set eco_netlist $::env(ECO_NETLIST)
}
read_libraries
puts "Reading $start_odb"
read_db $start_odb
read_constraints
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl
source flow/tau_block/reset_tree.tcl
source flow/tau_block/eco_procs.tcl

# Names
set slots {0 1 2 3}
proc released_flop {slot} { return "u_collector.cand_filled\\\[$slot\\\]\$_DFF_P_" }
proc patched_flop {slot} { return "u_collector.cand_filled\\\[$slot\\\]\$_DFF_PN0_" }
set output_valid_flop {u_collector.output_valid$_DFF_PN0_}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "candidate ECO: no cell $name in the released database"
    }
    return $inst
}

proc iterm_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "candidate ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Check the registers against the resynthesized netlist
# Every register of the patched netlist must be in the database under its name, and the other way
# round, except the four cand_filled registers, whose suffix changes with the added reset. A patch that
# changed any other register would need more than this script does.
proc netlist_registers {path} {
    if {![file isfile $path]} {
        flow_fail "candidate ECO: no resynthesized netlist $path (make eco-synth)"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline {\n\s*sg13g2_\w*df\w*\s+\\?(\S+)\s*\(} $text] {
        lappend names $name
    }
    return [lsort $names]
}
set netlist_names [netlist_registers $eco_netlist]
set layout_names {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend layout_names [string map {\\ {}} [$inst getName]]
    }
}
set only_netlist {}
foreach name $netlist_names {
    if {$name ni $layout_names} {
        lappend only_netlist $name
    }
}
set only_layout {}
foreach name $layout_names {
    if {$name ni $netlist_names} {
        lappend only_layout $name
    }
}
set expected_netlist [lmap slot $slots {string map {\\ {}} [patched_flop $slot]}]
set expected_layout [lmap slot $slots {string map {\\ {}} [released_flop $slot]}]
if {[lsort $only_netlist] ne [lsort $expected_netlist] || [lsort $only_layout] ne [lsort $expected_layout]} {
    flow_fail "candidate ECO: registers differ from $eco_netlist beyond the four cand_filled:\
        netlist only [lrange $only_netlist 0 5], layout only [lrange $only_layout 0 5]"
}
puts "Candidate ECO: [llength $netlist_names] registers in $eco_netlist, all in the layout but the four renamed cand_filled"

# Time the released block on its own extracted wires
# Placement estimates come first, so that the new nets are timed on their Steiner trees until routed.
estimate_parasitics -placement
extract_database $start_odb eco_start
report_slack "Released block"

# Name the registers as the patched netlist does
# The suffix follows the added reset. The names change before anything is noted or routed: the router
# keeps the names it has read, and a rename after its first run stops the next one (DRT-0297).
foreach slot $slots {
    set flop [find_inst [released_flop $slot]]
    $flop rename [patched_flop $slot]
    puts "Renamed [released_flop $slot] to [$flop getName]"
}

# Start an incremental global route with the top's adjustments
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
set cells_before [cell_masters]
set names_before [dict keys $cells_before]
start_reroute congestion
set touched_nets {}

# New cells
# A new cell is placed at a point and the fill under a window around it is removed, so that the
# legalizer finds free sites beside the point. Every other cell stays locked.
proc add_cell {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        flow_fail "candidate ECO: cannot create $name"
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set x_dbu [expr {round($x * 1000) - [[$inst getMaster] getWidth] / 2}]
    set y_dbu [expr {round($y * 1000)}]
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$filler getBBox]
        if {[$box xMax] > $x_dbu - 15000 && [$box xMin] < $x_dbu + 15000 \
                && [$box yMax] > $y_dbu - 8000 && [$box yMin] < $y_dbu + 8000} {
            lappend ::removed_fill [$filler getName]
            odb::dbInst_destroy $filler
        }
    }
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    lappend ::added_cells $name
    return $inst
}
set ::removed_fill {}
set ::added_cells {}
set ::removed_cells {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_fail "candidate ECO: cannot create net $name"
    }
    return $net
}

proc remove_cell {inst} {
    lappend ::removed_cells [$inst getName]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

# 1. The valid outputs
# Each cand_filled register fed cand_valid[k] through an and3 with output_valid and enable_q. The and3
# is removed, and its output's loads, the port's buffers, move to the register's own output net, which
# keeps its load in the scan chain.
set output_valid [find_inst $output_valid_flop]
set output_valid_q [iterm_net $output_valid Q]
foreach slot $slots {
    set flop [find_inst [patched_flop $slot]]
    set q [iterm_net $flop Q]
    set gates {}
    foreach iterm [$q getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $flop && ![is_flop $inst]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 1 || ![string match sg13g2_and3_* [[[lindex $gates 0] getMaster] getName]]} {
        flow_fail "candidate ECO: cand_filled\[$slot\] does not drive one and3: [lmap g $gates {$g getName}]"
    }
    set gate [lindex $gates 0]
    set gated_inputs [lmap pin {A B C} {[iterm_net $gate $pin] getName}]
    if {[$output_valid_q getName] ni $gated_inputs} {
        flow_fail "candidate ECO: [$gate getName] is not gated by output_valid ($gated_inputs)"
    }
    set out [iterm_net $gate X]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend loads $iterm
        }
    }
    set gate_name [$gate getName]
    remove_cell $gate
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $q
    }
    lappend touched_nets [$q getName]
    odb::dbNet_destroy $out
    puts "cand_valid\[$slot\]: $gate_name removed, [llength $loads] loads moved to [$q getName]"
}

# 2. The registers' reset
# Each cand_filled register had its reset pin tied high. The tie cells go, and the four pins hang on a
# buffer of the planned reset tree, driven from the nearest tree net with room for one more load. It is
# named like the tree's buffers, so that repairs leave it alone as they do the tree.
hold_reset_tree 0
set reset_pins {}
foreach slot $slots {
    set flop [find_inst [patched_flop $slot]]
    set pin [$flop findITerm RESET_B]
    set net [$pin getNet]
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $flop} {
            lappend ties [$iterm getInst]
        }
    }
    if {[llength $ties] != 1 || ![string match sg13g2_tiehi [[[lindex $ties 0] getMaster] getName]]} {
        flow_fail "candidate ECO: the reset of cand_filled\[$slot\] is not tied high by one tie cell"
    }
    remove_cell [lindex $ties 0]
    odb::dbNet_destroy $net
    lappend reset_pins $pin
}
set points [lmap pin $reset_pins {pin_center $pin}]
set reset_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 4.0}]
set reset_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 4.0}]
set reset_source ""
set best 1e9
foreach inst [$block getInsts] {
    if {![string match reset_* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
    }
    set net [iterm_net $inst X]
    if {[llength [$net getITerms]] > 8} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [pin_center $iterm] x y
        set distance [expr {abs($x - $reset_x) + abs($y - $reset_y)}]
        if {$distance < $best} {
            set best $distance
            set reset_source $net
        }
    }
}
if {$reset_source eq ""} {
    flow_fail "candidate ECO: no reset tree net with room for a load"
}
set reset_buffer [add_cell reset_candidate_buffer sg13g2_buf_2 $reset_x $reset_y]
set reset_net [new_net reset_candidate_buffer_net]
[$reset_buffer findITerm A] connect $reset_source
[$reset_buffer findITerm X] connect $reset_net
foreach pin $reset_pins {
    $pin connect $reset_net
}
hold_reset_tree 1
lappend touched_nets [$reset_source getName]
puts [format "Reset: the four registers on a buffer at (%.1f, %.1f) from %s, whose nearest load is %.0f um away" \
    $reset_x $reset_y [$reset_source getName] $best]

# 3. The registers' clock
# The registers move from the output clock gate's leaves to the free clock. Every register near them is
# behind a gate (cand_data, best_data), and the free leaves in reach are full, so they get buffers of
# their own, as lone registers do in the clock stage. The free nets with room near them arrive 0.5 to
# 1.1 ns before the mean of the free registers at slow, and a single buffer left the registers 0.53 ns
# early in a trial, beyond the port skew of 0.5 ns that cand_valid now has from them. Two buf_4 in series,
# one halfway along the wire and one beside the registers, add about 0.5 ns: the source is the free net
# whose arrival plus that comes nearest the mean.
set corner [lindex $::corners 0]
set clock_pins [lmap slot $slots {[find_inst [patched_flop $slot]] findITerm CLK}]
set points [lmap pin $clock_pins {pin_center $pin}]
set clock_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 4.0}]
set clock_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 4.0}]
set target [group_mean "free registers" $corner]
collect_clock_sources $corner
lassign [pick_source $clock_x $clock_y $target 0.5] clock_source clock_arrival
lassign [pin_center [net_driver $clock_source]] source_x source_y
set clock_net $clock_source
set index 0
foreach {x y} [list [expr {($source_x + $clock_x) / 2.0}] [expr {($source_y + $clock_y) / 2.0}] $clock_x $clock_y] {
    set name candidate_local_clock_buffer$index
    set clock_buffer [add_cell $name sg13g2_buf_4 $x $y]
    set output [new_net ${name}_clock]
    $output setSigType CLOCK
    [$clock_buffer findITerm A] connect $clock_net
    [$clock_buffer findITerm X] connect $output
    set clock_net $output
    incr index
}
lappend touched_nets [$clock_source getName]
foreach pin $clock_pins {
    set old [$pin getNet]
    lappend touched_nets [$old getName]
    $pin disconnect
    $pin connect $clock_net
    puts "Clock: [[$pin getInst] getName] from [$old getName] to [$clock_net getName]"
}
puts [format "Clock: two buffers from %s at (%.1f, %.1f), which arrives at %.3f ns against a mean of %.3f ns at %s" \
    [$clock_source getName] $source_x $source_y $clock_arrival $target $corner]

# 4. The enable branch
# The valid registers sample the enable port. The port sits on the south edge in the channel between
# the west bank and u_tile0, and the collector in the east half of the spine, about 3 mm of wire away.
# Repeaters every 600 um or less run north up the channel to the middle of the spine and east along it,
# and end at the and2 beside u_collector.output_valid. They are buf_8: in a trial, buf_4 took 0.26 to
# 0.41 ns a stage at slow, 2.0 ns in all, where the path has about 3 ns from the port's 4.5 ns budget.
set enable_port [$block findBTerm enable]
set enable_net [$enable_port getNet]
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set spine_y 0
foreach inst [$block getInsts] {
    if {[$inst getName] eq "u_tile0"} {
        set spine_bottom [ord::dbu_to_microns [[$inst getBBox] yMax]]
    } elseif {[$inst getName] eq "u_tile3"} {
        set spine_top [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
lassign [pin_center [$output_valid findITerm D]] end_x end_y
set path_length [expr {($spine_y - $core_y) + abs($end_x - $port_x) + abs($end_y - $spine_y)}]
set segments [expr {int(ceil($path_length / 600.0))}]
set step [expr {$path_length / $segments}]
proc path_point {distance port_x core_y spine_y end_x} {
    set rise [expr {$spine_y - $core_y}]
    if {$distance <= $rise} {
        return [list $port_x [expr {$core_y + $distance}]]
    }
    set run [expr {min($distance - $rise, abs($end_x - $port_x))}]
    return [list [expr {$port_x + ($end_x > $port_x ? $run : -$run)}] $spine_y]
}
set driver_net $enable_net
lappend touched_nets [$enable_net getName]
for {set index 0} {$index < $segments} {incr index} {
    lassign [path_point [expr {$index * $step + 5.0}] $port_x $core_y $spine_y $end_x] x y
    set name eco_enable_repeater$index
    set repeater [add_cell $name sg13g2_buf_8 $x $y]
    set net [new_net ${name}_net]
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm X] connect $net
    set driver_net $net
    puts [format "Enable branch: %s at (%.1f, %.1f)" $name $x $y]
}

# 5. The valid registers' data
# eco_candidate_enable = final_valid && keep && enable, from output_valid's D input and the branch, beside
# output_valid. It reaches the four registers about 630 um east through a buf_4 halfway: in a trial an
# and2_1 that drove the whole wire and the four gates took 0.95 ns with a 1.0 ns slew.
# Each slot's register then loads best_valid[k] & eco_candidate_enable.
set output_valid_d [iterm_net $output_valid D]
set enable_gate [add_cell eco_candidate_enable sg13g2_and2_2 $end_x $end_y]
set enable_local [new_net eco_candidate_enable_net]
[$enable_gate findITerm A] connect $output_valid_d
[$enable_gate findITerm B] connect $driver_net
[$enable_gate findITerm X] connect $enable_local
lappend touched_nets [$output_valid_d getName]
set points [lmap slot $slots {pin_center [[find_inst [patched_flop $slot]] findITerm D]}]
set data_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / 4.0}]
set data_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / 4.0}]
set enable_buffer [add_cell eco_candidate_enable_buffer sg13g2_buf_4 [expr {($end_x + $data_x) / 2.0}] \
    [expr {($end_y + $data_y) / 2.0}]]
set enable_term [new_net eco_candidate_enable_buffer_net]
[$enable_buffer findITerm A] connect $enable_local
[$enable_buffer findITerm X] connect $enable_term
foreach slot $slots {
    set flop [find_inst [patched_flop $slot]]
    set d [$flop findITerm D]
    set best_valid [$d getNet]
    set driver [net_driver $best_valid]
    if {$driver eq "" || ![string match "u_collector.best_valid*" [[$driver getInst] getName]]} {
        flow_fail "candidate ECO: cand_filled\[$slot\] does not load best_valid directly"
    }
    lassign [pin_center $d] x y
    set gate [add_cell eco_candidate_next$slot sg13g2_and2_1 $x $y]
    set next [new_net eco_candidate_next${slot}_net]
    $d disconnect
    [$gate findITerm A] connect $best_valid
    [$gate findITerm B] connect $enable_term
    [$gate findITerm X] connect $next
    $d connect $next
    lappend touched_nets [$best_valid getName]
    puts "cand_filled\[$slot\]: loads [$best_valid getName] & eco_candidate_enable"
}

# Legalize the new cells with every other cell locked
legalize_changes $cells_before
report_slack "Patched block, new nets estimated"
puts "Candidate ECO: [llength $::added_cells] cells added ($::added_cells), [llength $::removed_cells] removed\
    ($::removed_cells), [llength $::removed_fill] fill cells removed around them"

# Route what the patch touched
route_touched "candidate port" $touched_nets

repair_antenna_rounds 3

# Count what the patch changed against the released block
# Fill is left out, and the four registers that changed only their names are counted apart.
set cells_after [cell_masters]
set added {}
foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name] && [[[$block findInst $name] getMaster] getType] ne "CORE_SPACER"} {
        lappend added $name
    }
}
puts "Candidate patch: 4 registers renamed, [llength $added] cells added: $added"
puts "Candidate patch: [llength $::removed_cells] cells removed: $::removed_cells"
puts "Candidate patch: [llength $::removed_fill] fill cells removed under the new cells"

# Save the patched block
# The repairs run in a session of their own. In this one, after the edits above, the first repair_design
# stopped with EST-0104 (inconsistent parasitics state).
check_markers
check_legal
save_stage patch
