# Congestion and pictures of a stage

set stage place
if {[info exists ::env(SOURCE_STAGE)]} {
    set stage $::env(SOURCE_STAGE)
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
source flow/$::env(LEVEL)/setup.tcl
load_stage $stage
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Judge congestion with the detailed router's layer adjustments
# Metal2 is held back most, since crowding it slows detailed routing most. A level whose only horizontal
# signal layer is Metal3 sets its own adjustments, because holding back half of Metal3 there makes the
# router detour nets several times their length.
if {[info exists ::route_adjustments]} {
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
} else {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
global_route -allow_congestion -verbose -congestion_report_file [report_file congestion]

# Report timing on global routes
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_worst_slack -max
report_tns -max

# Draw the cells and the congestion map
# The placement keeps its first names, place.png and congestion.png.
set prefix [expr {$stage eq "place" ? "" : "${stage}_"}]
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 500.0}]
save_image -resolution $resolution -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Signal} false} $::build/images/${prefix}congestion.png
save_image -resolution $resolution $::build/images/[expr {$stage eq "place" ? "place" : $stage}].png
puts "Wrote $::build/images/${prefix}congestion.png and the picture of $stage"
