# Input diode check

proc fail {message} {
    puts "check_input_diodes: FAIL: $message"
    exit 1
}

foreach name {DIODE_DB DIODE_LEVEL} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set path $env(DIODE_DB)
set level $env(DIODE_LEVEL)
if {$level ni {tau_tile tau_block}} {
    fail "unknown level $level, expected tau_tile or tau_block"
}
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

# Check each pin against the nearest diode on its net
# In the tile, every cell that an input port drives must abut a diode on that net. In the top, every
# connected SRAM input must have a diode on its net within 12 um of the pin: the halo of 2.88 um, the
# diode's own width and the spread of diodes whose pins share a row.
proc check_pin {iterm box reach} {
    set net [$iterm getNet]
    set nearest ""
    foreach diode [net_diodes $net] {
        set distance [gap $box [$diode getBBox]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    incr ::checked
    if {$nearest eq "" || $nearest > [ord::microns_to_dbu $reach]} {
        set text [expr {$nearest eq "" ? "none" : [format "%.2f um" [ord::dbu_to_microns $nearest]]}]
        lappend ::bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]: nearest diode $text"
    }
}

set checked 0
set bare {}
if {$level eq "tau_tile"} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                check_pin $iterm [$inst getBBox] 0.0
            }
        }
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                check_pin $iterm [$iterm getBBox] 12.0
            }
        }
    }
}

# Report
if {$checked == 0} {
    fail "no pin to check in $path"
}
foreach line [lrange $bare 0 19] {
    puts "check_input_diodes: $line"
}
if {[llength $bare]} {
    fail "[llength $bare] of $checked pins have no diode beside them"
}
puts "check_input_diodes: PASS: each of $checked pins has a diode beside it"
