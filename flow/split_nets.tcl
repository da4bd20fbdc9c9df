# Nets that the extractor splits

# Return the nets of a SPEF whose resistors leave a pin apart from the net's other pins
proc split_nets {spef} {
    set channel [open $spef]
    set names [dict create]
    set split {}
    set section ""
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        switch -glob -- [lindex $words 0] {
            "\*D_NET" {
                set net [lindex $words 1]
                set pins {}
                array unset parent
                set section ""
            }
            "\*CONN" - "\*CAP" - "\*RES" {
                set section [string range [lindex $words 0] 1 end]
            }
            "\*END" {
                set roots {}
                foreach pin $pins {
                    set node $pin
                    while {[info exists parent($node)]} {
                        set node $parent($node)
                    }
                    if {$node ni $roots} {
                        lappend roots $node
                    }
                }
                if {[llength $roots] > 1} {
                    lappend split [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
                }
                set section ""
            }
            default {
                if {$section eq "CONN" && [lindex $words 0] in {*I *P}} {
                    lappend pins [lindex $words 1]
                } elseif {$section eq "RES" && [llength $words] >= 4} {
                    set first [lindex $words 1]
                    set second [lindex $words 2]
                    while {[info exists parent($first)]} {
                        set first $parent($first)
                    }
                    while {[info exists parent($second)]} {
                        set second $parent($second)
                    }
                    if {$first ne $second} {
                        set parent($first) $second
                    }
                } elseif {$section eq "" && [regexp {^\*[0-9]+$} [lindex $words 0]] && [llength $words] == 2} {
                    dict set names [lindex $words 0] [lindex $words 1]
                }
            }
        }
    }
    close $channel
    return $split
}

# Add each straight run of a net's wire as one segment
# The extractor leaves out a segment that starts on a point where a Via1 and a Via2 stack and other
# segments end, and the pins beyond it get no parasitics. In run 13 this hit net4856 of the tile, whose
# LVS and routing were clean. With one more segment over the whole straight run, which adds no new
# shape, the net extracts whole. Only runs of two or more touching two-point segments are added.
proc merge_wire_runs {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                lappend paths $path
                set path [list [$decoder getLayer] [$decoder getWireType]]
            }
            4 { lappend path [$decoder getPoint] }
            default { lappend path other }
        }
    }
    lappend paths $path

    # Sort the straight two-point segments into lines
    set lines [dict create]
    foreach path $paths {
        if {[llength $path] != 4 || "other" in $path} {
            continue
        }
        lassign $path layer type first second
        lassign $first x0 y0
        lassign $second x1 y1
        if {$y0 == $y1} {
            dict lappend lines [list $layer $type y $y0] [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
        } elseif {$x0 == $x1} {
            dict lappend lines [list $layer $type x $x0] [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
    }

    # Join the touching pieces of each line
    set runs {}
    dict for {line pieces} $lines {
        set run ""
        foreach piece [lsort -integer -index 0 $pieces] {
            if {$run ne "" && [lindex $piece 0] <= [lindex $run 1]} {
                lset run 1 [expr {max([lindex $run 1], [lindex $piece 1])}]
                lset run 2 [expr {[lindex $run 2] + 1}]
                continue
            }
            if {$run ne "" && [lindex $run 2] > 1} {
                lappend runs [concat $line [lrange $run 0 1]]
            }
            set run [concat $piece 1]
        }
        if {[lindex $run 2] > 1} {
            lappend runs [concat $line [lrange $run 0 1]]
        }
    }

    # Append the runs to the wire
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach run $runs {
        lassign $run layer type axis position low high
        $encoder newPath $layer $type
        if {$axis eq "y"} {
            $encoder addPoint $low $position
            $encoder addPoint $high $position
        } else {
            $encoder addPoint $position $low
            $encoder addPoint $position $high
        }
    }
    $encoder end
    return [llength $runs]
}

# Join the wire runs of the nets that an earlier extraction left in pieces
# The extractor orders a net's wire in place, so the nets are taken from the SPEF that the previous
# stage wrote after saving its database, and this database's wires are still as the router wrote them.
proc repair_split_nets {spef} {
    if {![file exists $spef]} {
        flow_fail "extract: no $spef from the previous stage"
    }
    set split [split_nets $spef]
    puts "Extraction: [llength $split] nets in pieces in $spef"
    set block [ord::get_db_block]
    foreach name $split {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "extract: no net $name in the database"
        }
        puts "Extraction: $name, [merge_wire_runs $net] straight runs added"
    }
}

# Extract the wires and fail on any net left in pieces
# Run this last, after the database is written, since the extractor reorders the wires.
proc check_whole_nets {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    set spef $::build/$::env(STAGE)_nominal.spef
    write_spef $spef
    set split [split_nets $spef]
    if {[llength $split]} {
        flow_fail "extract: [llength $split] nets in pieces: [lrange $split 0 9]"
    }
    puts "Extraction: every net whole"
}
