# Block finishing

set ::clock_tree_built 1
source flow/tau_block/setup.tcl
load_stage hold
set block [ord::get_db_block]

# Fill the empty sites
# Only sg13g2_fill_* cells are placed, as in the tile, and none of the kit's decap cells. The fill cells
# carry only the Metal1 rails, which lie on the grid's own rails, so the router's result is not disturbed. The placement blockages beside the banks and between
# the tiles are removed first, because the filler leaves their 230,644 sites empty otherwise.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_legal
check_supplies

# Count the empty sites left in the rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr covered [expr {[$master getWidth] / $site_width}]
    }
}
set sites 0
foreach row [$block getRows] {
    incr sites [$row getSiteCount]
}
if {$covered != $sites} {
    flow_fail "fill: [expr {$sites - $covered}] of $sites sites left empty"
}
puts "Fill: every one of $sites sites covered"

# Join the wire runs that the extractor splits
source flow/split_nets.tcl
repair_split_nets $::build/hold_nominal.spef

# Write the database, netlist and DEF
save_stage final
write_def $::build/final.def

# Stream the GDS with the tile's layout
# TILE_GDS names the tile's stream. The routed tile's own stream is the default.
set tile_gds build/tau_tile/final.gds
if {[info exists ::env(TILE_GDS)]} {
    set tile_gds $::env(TILE_GDS)
}
set tile_lef [lsearch -inline $::macro_lefs */tau_tile.lef]
set gds_log $::build/gds.log
puts "Streaming $::build/final.gds with the tile from $tile_gds"
if {[catch {exec $::env(PYTHON_EXE) flow/tau_block/gds.py --def $::build/final.def --top tau_block \
        --tile-lef $tile_lef --tile-gds $tile_gds --out $::build/final.gds >& $gds_log} message]} {
    puts [exec tail -n 5 $gds_log]
    flow_fail "gds: streaming failed, see $gds_log"
}
puts [exec tail -n 4 $gds_log]

# Report the outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "Cell utilization: %.1f%%" [cell_utilization]]

# Draw the routed block
# Fill, the Metal1 rails and the supply nets are hidden to keep the picture small and the signal
# wires in the spine and the channels visible.
set ::env(QT_QPA_PLATFORM) offscreen
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}]
save_image -resolution $resolution \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Layers/Metal1} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::build/images/block_final.png
puts "Wrote $::build/images/block_final.png"

# Check that every net extracts whole
check_whole_nets
