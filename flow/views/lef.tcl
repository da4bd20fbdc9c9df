# Abstract LEF

namespace eval views {}

proc views::read_text {path} {
    if {![file isfile $path]} {
        flow_fail "views: missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc views::write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Write the abstract and obstruct the whole outline on every routing layer
# The writer obstructs the core alone. The first pin of the spine edge lies 45 nm inside the core's west
# edge, and in run 13 the top's router left a Metal2 spacing marker between that pin's wire and the
# obstruction's edge at two tiles. Every pin already lies inside the obstruction, so access to the pins
# does not change.
proc views::write_lef {path} {
    write_abstract_lef -bloat_occupied_layers $path
    set text [views::read_text $path]
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        flow_fail "abstract: no SIZE in $path"
    }
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        flow_fail "abstract: no OBS section in $path"
    }
    lassign $section first last
    set obstruction [string range $text $first $last]
    set count [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstruction "RECT 0 0 $width $height ;" obstruction]
    if {$count == 0} {
        flow_fail "abstract: no obstruction rectangle in $path"
    }
    views::write_text $path [string replace $text $first $last $obstruction]
    puts "Wrote $path, with $count obstructions over the whole outline"
}

# Read the antenna areas of the macros' pins: {macro {pin {gate area diff area}}}
proc views::antenna_areas {lefs} {
    set areas {}
    foreach lef $lefs {
        set macro ""
        set pin ""
        foreach line [split [views::read_text $lef] "\n"] {
            if {[regexp {^MACRO (\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^  PIN (\S+)} $line -> pin]} {
                dict set areas $macro $pin {gate 0.0 diff 0.0}
            } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.eE+-]+)} $line -> kind value]} {
                set kind [string tolower $kind]
                dict set areas $macro $pin $kind [expr {[dict get $areas $macro $pin $kind] + $value}]
            } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            }
        }
    }
    return $areas
}

# Give each signal pin the antenna areas that its net reaches inside the level
# write_abstract_lef writes none, so an antenna check at the level above would see a wire into the level
# as unloaded. A pin gets the gate area of every input and the diffusion area of every driver on its
# net, as their own LEF gives them, on the pin's layer as the kit's macros do. Antenna diodes are left
# out, because the router may join a diode through a metal above the pin's: in run 40, 7 of the 12 tile
# inputs whose gate met the pin on Metal2 had their diode joined only through Metal3, and the top's
# repair, told of the diode, left a 150 um Metal2 wire on one such pin at a ratio of 323.
proc views::add_antennas {path lefs} {
    set areas [views::antenna_areas $lefs]
    set block [ord::get_db_block]
    set text [views::read_text $path]
    set lines {}
    set pin ""
    set added 0
    set bare {}
    foreach line [split $text "\n"] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set pending {}
        } elseif {$pin ne "" && $line eq "    USE SIGNAL ;"} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                flow_fail "abstract: pin $pin has no net in the database"
            }
            set gate 0.0
            set diff 0.0
            foreach iterm [[$bterm getNet] getITerms] {
                set master [[$iterm getInst] getMaster]
                set name [[$iterm getMTerm] getName]
                if {![dict exists $areas [$master getName] $name]} {
                    lappend bare "[$master getName]/$name"
                    continue
                }
                set gate [expr {$gate + [dict get $areas [$master getName] $name gate]}]
                if {[$master getName] ne "sg13g2_antennanp"} {
                    set diff [expr {$diff + [dict get $areas [$master getName] $name diff]}]
                }
            }
            lappend lines $line
            set pending [list $gate $diff]
            continue
        } elseif {$pin ne "" && [info exists pending] && [llength $pending] && [regexp {^      LAYER (\S+) ;} $line -> layer]} {

            # Insert the areas ahead of the pin's first port, once its layer is known
            lassign $pending gate diff
            set port [lindex $lines end]
            set lines [lrange $lines 0 end-1]
            if {$diff > 0} {
                lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
            }
            if {$gate > 0} {
                lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
            }
            lappend lines $port
            set pending {}
            incr added
        } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        lappend lines $line
    }
    if {[llength $bare]} {
        set bare [lsort -unique $bare]
        flow_fail "abstract: no antenna data for [llength $bare] cell pins, first [lrange $bare 0 3]"
    }
    views::write_text $path [join $lines "\n"]
    puts "Wrote antenna areas on $added signal pins of $path"
}
