# Picture of the spare groups

set level $::env(LEVEL)
source flow/$level/setup.tcl
set output $::env(VIEWS_DIR)/$level
puts "Reading $::build/final.odb"
read_db $::build/final.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Draw the die without fill
# The picture covers the die exactly, so that a point in microns maps to a pixel by scale alone.
set picture $output/${level}_layout.png
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200.0}] \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Layers/Metal1} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture

# Frame the groups of the inventory
if {[catch {exec $::env(PYTHON_EXE) scripts/mark_spares.py --image $picture --inventory $output/${level}_spares.csv \
        --die $width $height --out $output/${level}_spares.png} message]} {
    puts $message
    flow_fail "spares: marking the picture failed"
}
puts $message
file delete $picture
