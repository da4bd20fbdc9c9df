# Placement congestion and pictures

source flow/$::env(LEVEL)/setup.tcl
load_stage place
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Judge congestion with the detailed router's layer adjustments
# Metal2 is held back most, since crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
if {$::level eq "tau_block"} {
    set_global_routing_layer_adjustment Metal5 0.15
}
global_route -allow_congestion -verbose -congestion_report_file [report_file congestion]

# Report timing on global routes
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_worst_slack -max
report_tns -max

# Draw the placement and the congestion map
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 1200.0}]
save_image -resolution $resolution $::build/images/place.png
save_image -resolution $resolution \
    -display_option {{Nets/Signal} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::build/images/congestion.png
puts "Wrote $::build/images/place.png and $::build/images/congestion.png"
