# Routed tile utilization

# Pass a routed tile whose utilization rounds to the specification's 54%, which is stated to a whole
# percent, so from 53.5% up to but not including 54.5%.
set lowest 53.5
set highest 54.5

proc fail {message} {
    puts "tile_utilization: FAIL: $message"
    exit 1
}

set path build/tau_tile/final.odb
if {[info exists env(TILE_DB)]} {
    set path $env(TILE_DB)
}
if {![file exists $path]} {
    fail "missing $path"
}
puts "tile_utilization: reading $path"
read_db $path
set block [ord::get_db_block]
if {[$block getName] ne "tau_tile"} {
    fail "$path holds [$block getName], not tau_tile"
}

# Check that every signal net with two or more pins is routed
set nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "tile_utilization: [expr {$nets - [llength $unrouted]}] of $nets signal nets routed"
if {$nets == 0 || $unrouted ne ""} {
    fail "[llength $unrouted] of $nets signal nets have no routing, first [lrange $unrouted 0 4]"
}

# Sum every placed standard cell, with ties, clock tree, repair buffers and antenna diodes
# Fill and decap cells are both of class CORE SPACER in the kit, and are left out.
set area 0.0
set cells 0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {$unplaced ne ""} {
    fail "[llength $unplaced] cells unplaced, first [lrange $unplaced 0 4]"
}

# Compare with the core area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set verdict [expr {$utilization >= $lowest && $utilization < $highest ? "PASS" : "FAIL"}]
puts [format "tile_utilization: %.2f%% (%d cells, %.0f um2 over a core of %.2f x %.2f um), band %.1f%% to %.1f%%: %s" \
    $utilization $cells $area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $lowest $highest $verdict]
exit [expr {$verdict eq "FAIL"}]
