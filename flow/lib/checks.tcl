# Stage checks

# Fail on an unconstrained endpoint, an unclocked register, a port without a delay or a loop
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    if {[regexp {Warning: There (is|are) [^\n]*} $messages line]} {
        flow_fail "constraints: $line"
    }
    puts "Constraints: every endpoint constrained"
}

# Fail on an open supply pin or a grid that does not reach every cell
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        flow_fail "supplies: $open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            flow_fail "supplies: check_power_grid on $net: $message"
        }
    }
    puts "Supplies: every supply pin connected, grid checked"
}

# Fail on a macro that is unplaced, off the manufacturing grid or outside the core
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid != 0} {
                flow_fail "macros: $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macros: $name lies outside the core"
        }
    }
    puts "Macros: $count placed legally"
}

# Fail on overlaps, cells off their rows or sites, and unplaced cells
proc check_legal {} {
    if {[catch {check_placement -verbose} message]} {
        flow_fail "placement: $message"
    }
    puts "Placement: legal"
}
