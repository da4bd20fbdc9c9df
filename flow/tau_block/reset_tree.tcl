# Reset tree

# Add a buffer at a place in um, driving a new net
proc reset_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [expr {round($x * 1000) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    lappend ::reset_tree_buffers $inst
    return $inst
}

proc buffer_net {inst} {
    return [[$inst findITerm X] getNet]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Split loads into at most eight groups by halving the longer side three times
proc split_loads {loads depth} {
    if {$depth == 0 || [llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [iterm_center $load] 0}]
    set ys [lmap load $loads {lindex [iterm_center $load] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap load $loads {list $load [lindex [iterm_center $load] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
        lappend groups {*}[split_loads [lmap pair $part {lindex $pair 0}] [expr {$depth - 1}]]
    }
    return $groups
}

# Build a branch over loads and return the pins that its parent must drive, at most eight
# Each buffer drives at most eight pins from their centroid. Buffers over loads are buf_4, those over
# buffers buf_8.
proc build_branch {loads prefix} {
    if {[llength $loads] <= 8} {
        return $loads
    }
    set inputs {}
    set index 0
    foreach group [split_loads $loads 3] {
        set pins [build_branch $group ${prefix}_$index]
        set points [lmap pin $pins {iterm_center $pin}]
        set x [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[::tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set master [expr {$pins eq $group ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        set buffer [reset_buffer ${prefix}_$index $master $x $y]
        foreach pin $pins {
            $pin disconnect
            $pin connect [buffer_net $buffer]
        }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# Plan the tree from the synchronizer's output
# A trunk of buf_8 runs along the middle of the spine to a buffer under each column of tiles, and each
# tile's rst_n pin is driven by a buf_4 in the spine's first row beside it, the drive at which the tile's
# timing views are characterized. The top's own reset pins hang on a branch of their own.
proc plan_reset_tree {spine_bottom spine_top} {
    set block [ord::get_db_block]
    set ::reset_tree_buffers {}

    # Remove the buffers that timing-driven placement put on the reset
    set root_net [[[$block findInst u_tile0] findITerm rst_n] getNet]
    while {1} {
        set source ""
        foreach pin [$root_net getITerms] {
            if {[$pin isOutputSignal]} {
                set source [$pin getInst]
            }
        }
        if {$source eq "" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
            break
        }
        set root_net [[$source findITerm A] getNet]
    }
    set buffers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    foreach inst $buffers {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach pin [$output getITerms] {
            if {[$pin getInst] ne $inst} {
                $pin disconnect
                $pin connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "Removed [llength $buffers] buffers from the reset net [$root_net getName]"
    set driver ""
    set tile_pins {}
    set loads {}
    foreach pin [$root_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        } elseif {[[[$pin getInst] getMaster] getName] eq "tau_tile"} {
            dict set tile_pins [[$pin getInst] getName] $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || [dict size $tile_pins] != 6} {
        flow_fail "reset tree: [$root_net getName] has [expr {$driver eq "" ? "no" : "a"}] driver and [dict size $tile_pins] tiles"
    }
    puts "Reset tree from [[$driver getInst] getName] over 6 tiles and [llength $loads] own pins"

    # Buffer the root
    lassign [iterm_center $driver] x y
    set root [reset_buffer reset_root_buffer sg13g2_buf_16 $x $y]
    [$root findITerm A] connect $root_net

    # Run the trunk to the tile columns
    set middle [expr {($spine_bottom + $spine_top) / 2}]
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set previous $root
    foreach column {0 1 2} {
        set south [dict get $tile_pins u_tile$column]
        set north [dict get $tile_pins u_tile[expr {$column + 3}]]
        set x [lindex [iterm_center $south] 0]
        set trunk [reset_buffer reset_trunk_$column sg13g2_buf_8 $x $middle]
        [$trunk findITerm A] connect [buffer_net $previous]
        foreach {pin y} [list $south $spine_bottom $north [expr {$spine_top - $row_height}]] {
            set tile [[$pin getInst] getName]
            set buffer [reset_buffer reset_${tile}_buffer sg13g2_buf_4 $x $y]
            [$buffer findITerm A] connect [buffer_net $trunk]
            $pin disconnect
            $pin connect [buffer_net $buffer]
        }
        set previous $trunk
    }

    # Branch to the top's own reset pins
    lassign [iterm_center $driver] x y
    set branch_root [reset_buffer reset_branch_root sg13g2_buf_8 $x $y]
    foreach pin $loads {
        $pin disconnect
    }
    foreach pin [build_branch $loads reset_branch] {
        $pin connect [buffer_net $branch_root]
    }
    [$branch_root findITerm A] connect [buffer_net $root]

    # Keep the tree from repair
    foreach inst $::reset_tree_buffers {
        $inst setDoNotTouch 1
        [buffer_net $inst] setDoNotTouch 1
    }
    puts "Reset tree: [llength $::reset_tree_buffers] buffers"
}

# Lift or restore the hold on the reset tree
# Diodes from the antenna repair must reach the tree's nets, which are otherwise kept from repair.
proc hold_reset_tree {kept} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match reset_*_buffer [$inst getName]] || [string match reset_trunk_* [$inst getName]] \
                || [string match reset_branch* [$inst getName]]} {
            $inst setDoNotTouch $kept
            [[$inst findITerm X] getNet] setDoNotTouch $kept
            incr count
        }
    }
    return $count
}
