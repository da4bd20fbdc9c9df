# Spare cells and shared ties

# Cells of a spare group, by role
# A macro group adds one nor2b for each enable pin of its SRAM, so that a later metal fix can force
# that pin low with scan_mode (Y is B_N and not A).
set ::spare_cells {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    and2 sg13g2_and2_1 or2 sg13g2_or2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    buf sg13g2_buf_4 flop sg13g2_sdfrbp_1 diode sg13g2_antennanp
}
set ::spare_macro_cells {
    a_men sg13g2_nor2b_1 b_men sg13g2_nor2b_1 a_bist_en sg13g2_nor2b_1 b_bist_en sg13g2_nor2b_1
    a_bist_men sg13g2_nor2b_1 b_bist_men sg13g2_nor2b_1
}
set ::tie_loads 8

# Later supply connections skip the dont_touch spares, which are already joined, and warn for each
# cell. check_supplies still fails on any open supply pin.
suppress_message ODB 383

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# Create one tie cell and its net
proc add_tie {name master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    [$inst findITerm $output] connect $net
    return [list $inst $net]
}

# Create spare group number, of kind plain or macro, unplaced
# Every input is tied, low but for the flop's reset, with no tie cell above eight loads. The gates are
# dont_touch. The flop is left free, since the tree builder stops on a dont_touch flop, and its clock
# tied low keeps it off the tree.
proc create_spare_group {number kind} {
    set block [ord::get_db_block]
    set roles $::spare_cells
    if {$kind eq "macro"} {
        set roles [concat $roles $::spare_macro_cells]
    }

    # Create the cells
    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {role master} $roles {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${number}_$role]
        if {$inst eq "NULL"} {
            flow_fail "spares: cannot create spare_${number}_$role"
        }
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$role eq "flop" && [[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }

    # Tie the inputs, eight to a tie cell
    foreach {pins master kind_name} [list $low_pins sg13g2_tielo lo $high_pins sg13g2_tiehi hi] {
        for {set first 0} {$first < [llength $pins]} {incr first $::tie_loads} {
            lassign [add_tie spare_${number}_tie_${kind_name}_[expr {$first / $::tie_loads}] $master] tie net
            foreach iterm [lrange $pins $first [expr {$first + $::tie_loads - 1}]] {
                $iterm connect $net
            }
            lappend cells $tie
        }
    }

    return $cells
}

# Rows by height, each with its box and orientation
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    return [lsort -integer -index 0 $rows]
}

# Boxes that a spare group must not overlap: macros, fixed cells, hard blockages
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Split the cells into rows of about equal width, widest first
proc spare_rows_of {cells row_count} {
    set sized {}
    foreach inst $cells {
        lappend sized [list [[$inst getMaster] getWidth] $inst]
    }
    for {set row 0} {$row < $row_count} {incr row} {
        set filled($row) 0
        set members($row) {}
    }
    foreach item [lsort -integer -decreasing -index 0 $sized] {
        set best 0
        for {set row 1} {$row < $row_count} {incr row} {
            if {$filled($row) < $filled($best)} {
                set best $row
            }
        }
        lappend members($best) [lindex $item 1]
        incr filled($best) [lindex $item 0]
    }
    set result {}
    for {set row 0} {$row < $row_count} {incr row} {
        lappend result $filled($row) $members($row)
    }
    return $result
}

# Place a group's cells in adjacent rows at the free place nearest a point, and fix them there
# The point is in microns. The search steps a site width at a time up to reach_x across and a row at
# a time up to reach_rows up and down, and the group's box keeps a site clear of every obstacle.
proc place_spare_group {cells x y {reach_x 200.0} {reach_rows 24}} {
    set rows [spare_rows]
    set obstacles [spare_obstacles]
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set row_count [expr {int(ceil($total / double([ord::microns_to_dbu 32.0])))}]
    set layout [spare_rows_of $cells $row_count]
    set width 0
    foreach {filled members} $layout {
        set width [expr {max($width, $filled)}]
    }
    set site [lindex $rows 0 5]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]

    # Find the row nearest the point, among rows that the group's width fits in
    set heights [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
    set nearest 0
    for {set index 0} {$index < [llength $heights]} {incr index} {
        if {abs([lindex $heights $index] - $target_y) < abs([lindex $heights $nearest] - $target_y)} {
            set nearest $index
        }
    }

    # Try places in order of distance from the point
    set candidates {}
    set steps [expr {int($reach_x / 4.8)}]
    for {set row_step -$reach_rows} {$row_step <= $reach_rows} {incr row_step} {
        for {set step -$steps} {$step <= $steps} {incr step} {
            set dx [expr {$step * [ord::microns_to_dbu 4.8]}]
            set dy [expr {$row_step * [ord::microns_to_dbu 3.78]}]
            lappend candidates [list [expr {hypot($dx, $dy)}] $step $row_step]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance step row_step
        set first [expr {$nearest + $row_step}]
        if {$first < 0 || $first + $row_count > [llength $heights]} {
            continue
        }
        set x1 [expr {$target_x - $width / 2 + $step * [ord::microns_to_dbu 4.8]}]
        set x1 [expr {$x1 - $x1 % $site}]
        set x2 [expr {$x1 + $width}]
        set y1 [lindex $heights $first]

        # Each row of the group must lie inside one row of the core
        set placed_rows {}
        foreach height [lrange $heights $first [expr {$first + $row_count - 1}]] {
            set found {}
            foreach row $rows {
                lassign $row row_y row_x1 row_x2 row_y2 orient
                if {$row_y == $height && $row_x1 <= $x1 && $row_x2 >= $x2 && ($x1 - $row_x1) % $site == 0} {
                    set found [list $row_y $orient $row_y2]
                }
            }
            if {$found eq ""} {
                break
            }
            lappend placed_rows $found
        }
        if {[llength $placed_rows] != $row_count} {
            continue
        }
        set y2 [lindex $placed_rows end 2]

        # Keep a site clear of every obstacle
        set clear 1
        foreach box $obstacles {
            lassign $box ox1 oy1 ox2 oy2
            if {$ox1 < $x2 + $site && $ox2 > $x1 - $site && $oy1 < $y2 && $oy2 > $y1} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }

        # Place each row's cells from the west end
        set index 0
        foreach {filled members} $layout {
            lassign [lindex $placed_rows $index] row_y orient
            set cursor $x1
            foreach inst $members {
                $inst setOrient $orient
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [[$inst getMaster] getWidth]
            }
            incr index
        }
        return [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
    flow_fail "spares: no free place for [[lindex $cells 0] getName] within $reach_x um of ($x, $y)"
}

# Add the spare groups at the given points, in microns, and connect their supplies
# Each item is a group number, its kind and its point. Returns the number of spare cells.
proc add_spare_groups {groups} {
    set spares {}
    foreach {number kind x y} $groups {
        set cells [create_spare_group $number $kind]
        lassign [place_spare_group $cells $x $y] placed_x placed_y
        puts [format "Spare group %d (%s): %d cells at (%.2f, %.2f) um for (%.2f, %.2f)" \
            $number $kind [llength $cells] $placed_x $placed_y $x $y]
        lappend spares {*}$cells
    }

    # Connect the supplies, then keep the gates, ties and tie nets from repair
    # The flop stays free. global_connect skips dont_touch cells, so it runs first.
    global_connect
    foreach inst $spares {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    return [llength $spares]
}

# Tie cells of a level, with their count and area, spares left out
proc tie_summary {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_tie* [$master getName]] && ![is_spare $inst]} {
            incr count
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return [list $count $area]
}

# Share tie cells among pins that lie close together, at most eight pins to a tie
# Only movable ties whose nets reach instance pins alone are taken, so ports, fixed ties and spares
# keep theirs. Pins are ordered in strips of strip_um up one strip and down the next, and each tie
# takes the next pins in that order that lie within reach_um of its first. The new tie is placed at
# the centre of its pins for the legalizer.
proc share_ties {{strip_um 20.0} {reach_um 30.0}} {
    set block [ord::get_db_block]
    lassign [tie_summary] count_before area_before
    set strip [ord::microns_to_dbu $strip_um]
    set reach [ord::microns_to_dbu $reach_um]
    set made 0
    foreach {master output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {

        # Collect the pins of the movable ties
        set pins {}
        set old_ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master || [is_spare $inst] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] ok x y
                    if {!$ok} {
                        lassign [[$iterm getInst] getLocation] x y
                    }
                    lappend pins [list [expr {$x / $strip}] $x $y $iterm]
                }
            }
            lappend old_ties $inst $net
        }

        # Order the pins in strips, up one strip and down the next
        set ordered {}
        foreach item [lsort -integer -index 1 $pins] {
            lappend by_strip([lindex $item 0]) $item
        }
        foreach strip_index [lsort -integer [array names by_strip]] {
            set direction [expr {$strip_index % 2 ? "-decreasing" : "-increasing"}]
            lappend ordered {*}[lsort -integer $direction -index 2 $by_strip($strip_index)]
        }
        array unset by_strip

        # Remove the old ties
        foreach {inst net} $old_ties {
            odb::dbInst_destroy $inst
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }

        # Make one tie for each run of close pins
        set cluster {}
        foreach item [concat $ordered [list {}]] {
            if {$cluster ne "" && ($item eq "" || [llength $cluster] == $::tie_loads ||
                    abs([lindex $item 1] - [lindex $cluster 0 1]) + abs([lindex $item 2] - [lindex $cluster 0 2]) > $reach)} {
                set name [expr {$master eq "sg13g2_tiehi" ? "tie_hi" : "tie_lo"}]_$made
                lassign [add_tie $name $master] tie net
                set sum_x 0
                set sum_y 0
                foreach member $cluster {
                    [lindex $member 3] connect $net
                    incr sum_x [lindex $member 1]
                    incr sum_y [lindex $member 2]
                }
                set width [[$tie getMaster] getWidth]
                set height [[$tie getMaster] getHeight]
                $tie setLocation [expr {$sum_x / [llength $cluster] - $width / 2}] [expr {$sum_y / [llength $cluster] - $height / 2}]
                $tie setPlacementStatus PLACED
                incr made
                set cluster {}
            }
            if {$item ne ""} {
                lappend cluster $item
            }
        }
    }
    global_connect
    lassign [tie_summary] count_after area_after
    puts [format "Ties: %d cells of %.0f um2 before sharing, %d of %.0f um2 after, %.0f um2 freed" \
        $count_before $area_before $count_after $area_after [expr {$area_before - $area_after}]]
    return [list $count_before $area_before $count_after $area_after]
}
