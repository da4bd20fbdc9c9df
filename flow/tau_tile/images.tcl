# Pictures of the finished tile

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
set stage final
if {[info exists ::env(SOURCE_STAGE)]} {
    set stage $::env(SOURCE_STAGE)
}
load_stage $stage
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Draw the whole tile without fill
# Fill and the Metal1 rails are hidden to keep the picture small and the cells readable.
set resolution [expr {$height / 360.0}]
save_image -resolution $resolution \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Layers/Metal1} false} \
    $::build/images/${stage}.png
puts "Wrote $::build/images/${stage}.png"

# Draw a corner of the tile at wire level
# The south-west corner holds the signal pins, the power grid's edge and the densest Metal2.
set side 60.0
set area [list 0 0 $side $side]
save_image -resolution [expr {$side / 420.0}] -area $area $::build/images/${stage}_corner.png
puts "Wrote $::build/images/${stage}_corner.png"
