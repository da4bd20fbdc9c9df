# Input diode check

proc fail {message} {
    puts "check_input_diodes: FAIL: $message"
    exit 1
}

if {![info exists env(DIODE_DB)] || $env(DIODE_DB) eq ""} {
    fail "DIODE_DB is not set"
}
set path $env(DIODE_DB)
if {![file isfile $path]} {
    fail "no database $path"
}
puts "check_input_diodes: reading $path"
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$path holds no block"
}

# Return the gap between two boxes in database units
proc gap {a b} {
    set x [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set y [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [expr {$x + $y}]
}

# Return the diodes on a net
proc net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        }
    }
    return $diodes
}

# Check each cell that an input port drives
# It must abut a diode on that net, so that the diode joins its gate on the gate's own metal.
set checked 0
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set diodes [net_diodes $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $diodes} {
            continue
        }
        incr checked
        set nearest ""
        foreach diode $diodes {
            set distance [gap [$inst getBBox] [$diode getBBox]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} {
            lappend bare "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]: no diode"
        } elseif {$nearest > 0} {
            lappend bare [format "%s/%s on %s: nearest diode %.2f um away" [$inst getName] \
                [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $nearest]]
        }
    }
}

# Report
if {$checked == 0} {
    fail "no cell driven by an input in $path"
}
foreach line [lrange $bare 0 19] {
    puts "check_input_diodes: $line"
}
if {[llength $bare]} {
    fail "[llength $bare] of $checked driven cells have no diode beside them"
}
puts "check_input_diodes: PASS: each of $checked cells driven by an input has a diode beside it"
