# Block timing and antenna ECO

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage route
set_routing_layers -signal $::signal_layers -clock $::signal_layers
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl
source flow/tau_block/reset_tree.tcl
source flow/tau_block/eco_procs.tcl

# Read the route stage's parasitics
# Placement estimates are made first, so that the repairs below estimate each net they change from
# its Steiner tree until it is routed, instead of giving it no wire at all (EST-0027). The SPEF is
# read over the estimates, so every other net keeps its routed values.
estimate_parasitics -placement
read_corners $::build/route.spef eco_route
lassign [report_slack "Routed block"] setup_slack
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup_before]
foreach corner $::corners {
    report_checks -scenes $corner -path_delay min -group_path_count 50 -format end -digits 3 \
        > [report_file hold_${corner}_before]
}

# Start an incremental global route with the global-route stage's adjustments
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment Metal3 0.3
set marker_nets [read_marker_nets $::build/reports/route_drc.rpt]
puts "Routing left markers on [llength $marker_nets] nets: $marker_nets"
start_reroute congestion

# Repair timing on the routed wires
# Setup is repaired with the scan ports held and hold with them free, as in the earlier stages. The
# nets that the repairs change are timed on estimates until they are routed, so both repairs keep
# margins. In run 11 a hold-only repair turned +0.024 ns of setup into -0.176 ns once the block was
# routed again, on a path where a nor2_1 drove 0.1 pF. Only new and resized cells may move, so every
# other cell is locked around the legalization.
set before [cell_masters]
repair_design -slew_margin 60 -cap_margin 40
remove_diode_fanout_buffers $before
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 0.15 -skip_pin_swap
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before
report_slack "Repaired block, changed nets estimated"

# Route the touched nets and the nets of the route stage's markers
# ALLOW_ROUTE_MARKERS can leave markers in route.odb, so their nets are ripped up too.
route_touched "repairs and markers" $marker_nets

repair_antenna_rounds 3

set ::clock_delays 0
read_tile_latency

# Repair the detailed routes in passes, then check, save and report the block
repair_routed $hold_margin
finish_eco
