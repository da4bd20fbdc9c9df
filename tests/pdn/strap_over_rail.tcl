# Strap over a rail of the other net

# Read the floorplan with its grid
set ::row_height 3.78
set ::site_width 0.48
set ::strap_width 2.0
set path build/tau_block/floorplan.odb
if {[info exists ::env(BLOCK_DB)]} {
    set path $::env(BLOCK_DB)
}
if {![file exists $path]} {
    puts "strap_over_rail: FAIL: no database $path"
    exit 1
}
read_db $path
source flow/tau_block/pdn_straps.tcl
set block [ord::get_db_block]
set before [dict create VDD [rail_vias VDD] VSS [rail_vias VSS]]

# Check the grid as built
set faults [check_rail_stacks $before]
puts "strap_over_rail: the grid as built has [llength $faults] rail faults"
if {[llength $faults]} {
    puts "strap_over_rail: FAIL: the grid as built should have none"
    exit 1
}

# Lay a VSS strap over a VDD rail in the west channel of the south bank
# The strap covers the rail at y 502.74 um from x 270 to 350 um, and the VDD stacks in that stretch are
# removed, as pdngen removes them under a strap of the other net.
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(502.74 * $dbu)}]
set x1 [expr {round(270.0 * $dbu)}]
set x2 [expr {round(350.0 * $dbu)}]
set half [expr {round($::strap_width * $dbu) / 2}]
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box yMin] < $y && [$box yMax] > $y && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "strap_over_rail: laid a VSS strap over the VDD rail and removed $removed VDD vias under it"

# Expect the check to fail
set faults [check_rail_stacks $before]
foreach fault [lrange $faults 0 4] {
    puts "strap_over_rail:   $fault"
}
set covered [llength [lsearch -all $faults "VSS strap*covers a VDD rail*"]]
set lost [llength [lsearch -all $faults "VDD rail*lost its stack*"]]
if {$covered == 0 || ($removed > 0 && $lost == 0)} {
    puts "strap_over_rail: FAIL: the rail check missed the strap ($covered covered, $lost lost stacks)"
    exit 1
}
puts "strap_over_rail: PASS: the rail check found $covered covered rails and $lost lost stacks"
