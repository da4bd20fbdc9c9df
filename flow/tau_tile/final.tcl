# Tile finishing

set ::clock_tree_built 1
source flow/tau_tile/setup.tcl
set source eco
if {[info exists ::env(TILE_FINAL_FROM)]} {
    set source $::env(TILE_FINAL_FROM)
}
if {$source ni {eco route}} {
    flow_fail "final: TILE_FINAL_FROM must be eco or route, not $source"
}
load_stage $source

# Fill the empty sites
# The kit's decap cells are left out, and the fill cells carry only the Metal1 rails, which lie on the
# grid's own rails, so the router's result stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_legal
check_supplies

# Count the empty sites left in the rows
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set covered 0
foreach inst [$block getInsts] {
    incr covered [expr {[[$inst getMaster] getWidth] / $site_width}]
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
repair_split_nets $::build/${source}_nominal.spef

# Write the database, netlist and DEF
save_stage final
write_def $::build/final.def

# Stream the GDS
set gds_log $::build/gds.log
if {[catch {exec $::env(PYTHON_EXE) flow/tau_tile/gds.py --def $::build/final.def --top tau_tile \
        --out $::build/final.gds >& $gds_log} message]} {
    flow_fail "gds: streaming failed, see $gds_log"
}
puts [exec tail -n 3 $gds_log]

# Report the outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "Cell utilization: %.1f%%" [cell_utilization]]

# Check that every net extracts whole
check_whole_nets
