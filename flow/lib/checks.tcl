# Stage checks

# Fail on an unconstrained endpoint, an unclocked register, a port without a delay or a loop
# An asynchronous input named by the caller may go without an input delay, but only if every path from
# it is bounded by a set_max_delay, since an input with neither would go untimed.
proc check_constraints {{asynchronous_inputs {}}} {

    # Propagate the constants again
    # After the ties were shared at the top, check_setup once took every tied pin for an unconstrained
    # endpoint until the constants were found again.
    sta::find_logic_constants
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]

    # Count the spare flops' pins on their own
    # A spare flop has its clock tied low and is unclocked by design. A warning that lists any other
    # pin, or none, fails.
    set spare_pins 0
    set warnings {}
    foreach line [split $messages "\n"] {
        if {[regexp {^Warning: There (is|are) } $line]} {
            lappend warnings $line
            set listed($line) 0
        } elseif {[llength $warnings] > 0 && [regexp {^\s+(\S+)$} $line -> pin]} {
            set warning [lindex $warnings end]
            incr listed($warning)
            if {![string match spare_* $pin]} {
                flow_fail "constraints: $warning ($pin)"
            }
            incr spare_pins
        } elseif {[string trim $line] ne ""} {
            flow_fail "constraints: unexpected line from check_setup: $line"
        }
    }
    foreach warning $warnings {
        if {$listed($warning) == 0} {
            flow_fail "constraints: $warning"
        }
    }
    if {$spare_pins > 0} {
        puts "Constraints: $spare_pins pins of spare flops unclocked or unconstrained, left out"
    }

    # Accept only bounded asynchronous inputs without an input delay
    utl::teeStringBegin
    check_setup -verbose -no_input_delay
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> port]} {
            continue
        }
        if {$port ni $asynchronous_inputs} {
            flow_fail "constraints: input $port has no set_input_delay"
        }
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        if {$ends eq ""} {
            flow_fail "constraints: asynchronous input $port reaches no timed endpoint"
        }
        foreach end $ends {
            if {![$end is_path_delay]} {
                flow_fail "constraints: asynchronous input $port reaches [get_full_name [$end pin]] without a set_max_delay"
            }
        }
        puts "Constraints: $port is asynchronous, [llength $ends] endpoints bounded by set_max_delay"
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
