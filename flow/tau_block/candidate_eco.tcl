# Registered candidate port, as an ECO on the released top: the repairs
#
# Reads the patch stage of BLOCK_BUILD (build/tau_block_eco) that candidate_patch.tcl wrote, repairs it on
# extracted wires in passes as the top's ECO stage does, and writes the eco stage, which the top's final
# stage finishes.

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage patch
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl
source flow/tau_block/reset_tree.tcl
source flow/tau_block/eco_procs.tcl
estimate_parasitics -placement
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
set cells_before [cell_masters]

# Repair the detailed routes in passes as the top's ECO does, then check, save and report
# The released block met hold by +0.031 ns, under the top ECO's 0.05 ns margin, so the passes repair
# hold only below zero and leave the released paths as they are.
set ::clock_delays 0
read_tile_latency
set hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_routed $hold_margin
finish_eco

# Count what the repairs changed against the patch
set cells_after [cell_masters]
set added {}
set resized {}
dict for {name master} $cells_after {
    if {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $master} {
        lappend resized $name
    }
}
set removed [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]
puts "Candidate repairs: [llength $added] cells added: $added"
puts "Candidate repairs: [llength $resized] cells resized: $resized"
puts "Candidate repairs: [llength $removed] cells removed: $removed"
