# Metal5 supply straps

# Read supply shapes of one net on one layer as {x1 y1 x2 y2} in dbu
proc supply_boxes {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Read the places of one net's vias that stand on Metal1, by their y
proc rail_vias {net_name} {
    set places {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal1"} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend places $y $x
            }
        }
    }
    return $places
}

# Index one net's Metal5 shapes, wires and via landings alike, by the rows that they reach
proc metal5_index {net_name} {
    set step [expr {round($::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set index {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
                        lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                lassign $shape x1 y1 x2 y2
                for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
                    dict lappend index $row $shape
                }
            }
        }
    }
    return $index
}

# Index one net's vias that hold TopVia1 cuts, by the rows that they reach
proc top_via_index {net_name} {
    set step [expr {round($::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set index {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set cuts 0
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopVia1"} {
                    set cuts 1
                }
            }
            if {$cuts} {
                for {set row [expr {[$box yMin] / $step}]} {$row <= [$box yMax] / $step} {incr row} {
                    dict lappend index $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $index
}

# Make a via from Metal5 to TopMetal1 for a strap crossing
# Two cuts across the 2.2 um TopMetal1 strap, and two rows where the strap is wide enough for them with
# the kit's enclosures.
proc strap_top_via {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set via [$block findVia strap_top_via]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block strap_top_via]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    $params setXCutSize 420
    $params setYCutSize 420
    $params setXCutSpacing 420
    $params setYCutSpacing 420
    $params setNumCutRows [expr {$::strap_width >= 1.46 ? 2 : 1}]
    $params setNumCutCols 2
    $params setXBottomEnclosure 100
    $params setYBottomEnclosure 100
    $params setXTopEnclosure 420
    $params setYTopEnclosure 420
    $via setViaParams $params
    $via setViaGenerateRule [$tech findViaGenerateRule viaTop1Array]
    return $via
}

# Draw one strap line of one net from x1 to x2 at the centre y, all in dbu
# The line is cut where it would come within Metal5 spacing of the other net's shapes or of a closed
# box. Each piece is joined to every TopMetal1 strap of its net that crosses it, through a landing that
# is already there or a via of its own, and a piece that meets none is left out.
proc draw_strap {net_name y x1 x2 closed} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {round($::strap_width * $dbu) / 2}]
    set spacing [expr {round(0.24 * $dbu)}]
    set step [expr {round($::row_height * $dbu)}]
    set other [dict get {VDD VSS VSS VDD} $net_name]

    # Collect the blocked stretches
    set blocked {}
    for {set row [expr {($y - $half - $spacing) / $step}]} {$row <= ($y + $half + $spacing) / $step} {incr row} {
        foreach index [list [dict get $::metal5_shapes $other]] {
            if {[dict exists $index $row]} {
                foreach shape [dict get $index $row] {
                    lassign $shape bx1 by1 bx2 by2
                    if {$by1 < $y + $half + $spacing && $by2 > $y - $half - $spacing} {
                        lappend blocked [list [expr {$bx1 - $spacing}] [expr {$bx2 + $spacing}]]
                    }
                }
            }
        }
    }
    foreach box $closed {
        lassign $box bx1 by1 bx2 by2
        if {$by1 < $y + $half + $spacing && $by2 > $y - $half - $spacing} {
            lappend blocked [list [expr {$bx1 - $spacing}] [expr {$bx2 + $spacing}]]
        }
    }

    # Cut the line into pieces
    set pieces {}
    set start $x1
    foreach stretch [lsort -integer -index 0 $blocked] {
        lassign $stretch bx1 bx2
        if {$bx1 > $start} {
            lappend pieces [list $start [expr {min($bx1, $x2)}]]
        }
        set start [expr {max($start, $bx2)}]
        if {$start >= $x2} {
            break
        }
    }
    if {$start < $x2} {
        lappend pieces [list $start $x2]
    }

    # Draw each piece that meets a TopMetal1 strap of its net
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set own [dict get $::metal5_shapes $net_name]
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set drawn 0
    foreach piece $pieces {
        lassign $piece px1 px2
        set crossings {}
        foreach strap [dict get $::top_straps $net_name] {
            lassign $strap tx1 ty1 tx2 ty2
            if {$tx1 >= $px1 && $tx2 <= $px2 && $ty1 <= $y - $half && $ty2 >= $y + $half} {
                lappend crossings $strap
            }
        }
        if {![llength $crossings]} {
            continue
        }
        odb::dbSBox_create $swire $metal5 $px1 [expr {$y - $half}] $px2 [expr {$y + $half}] STRIPE
        incr drawn

        # Close the gaps to shapes of the same net
        # A landing that ends less than the Metal5 spacing short of the strap leaves a notch (M5.b), so
        # the gap is filled over the landing's width.
        for {set row [expr {($y - $half - $spacing) / $step}]} {$row <= ($y + $half + $spacing) / $step} {incr row} {
            if {![dict exists $own $row]} {
                continue
            }
            foreach shape [dict get $own $row] {
                lassign $shape bx1 by1 bx2 by2
                if {$bx2 <= $px1 || $bx1 >= $px2} {
                    continue
                }
                if {$by2 < $y - $half && $by2 > $y - $half - $spacing} {
                    odb::dbSBox_create $swire $metal5 [expr {max($bx1, $px1)}] $by2 [expr {min($bx2, $px2)}] [expr {$y - $half}] STRIPE
                } elseif {$by1 > $y + $half && $by1 < $y + $half + $spacing} {
                    odb::dbSBox_create $swire $metal5 [expr {max($bx1, $px1)}] [expr {$y + $half}] [expr {min($bx2, $px2)}] $by1 STRIPE
                }
            }
        }
        # Join each crossing that has no TopVia1 cuts of the net yet
        # A via of the grid within the cut spacing of the crossing already joins the strap, directly or
        # through the gap filled above, and a second array beside it would break TV1.a and TV1.b.
        set cut_spacing [expr {round(0.42 * $dbu)}]
        set top_vias [dict get $::top_vias $net_name]
        foreach strap $crossings {
            lassign $strap tx1 ty1 tx2 ty2
            set x [expr {($tx1 + $tx2) / 2}]
            set landed 0
            for {set row [expr {($y - $half - $cut_spacing) / $step}]} {$row <= ($y + $half + $cut_spacing) / $step} {incr row} {
                if {![dict exists $top_vias $row]} {
                    continue
                }
                foreach shape [dict get $top_vias $row] {
                    lassign $shape bx1 by1 bx2 by2
                    if {$bx1 < $tx2 + $cut_spacing && $bx2 > $tx1 - $cut_spacing && \
                            $by1 < $y + $half + $cut_spacing && $by2 > $y - $half - $cut_spacing} {
                        set landed 1
                    }
                }
            }
            if {!$landed} {
                odb::dbSBox_create $swire [strap_top_via] $x $y STRIPE
            }
        }
    }
    return $drawn
}

# Make a two-cut via for the rail stacks
# Two cuts across the rail close two Metal2 and two Metal4 tracks where a stack stands. Each metal keeps
# 0.05 um of enclosure along its own direction, which holds every pad above the layers' minimum area.
proc stack_via {level} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name rail_stack_via$level
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer Metal$level]
    $params setCutLayer [$tech findLayer Via$level]
    $params setTopLayer [$tech findLayer Metal[expr {$level + 1}]]
    $params setXCutSize 190
    $params setYCutSize 190
    $params setXCutSpacing 220
    $params setYCutSpacing 220
    $params setNumCutRows 1
    $params setNumCutCols 2
    # Metal1 fills the rail height, the vertical layers extend along y, the horizontal ones along x
    set enclosure {1 {50 125} 2 {5 50} 3 {50 50} 4 {5 50} 5 {50 5}}
    lassign [dict get $enclosure $level] bottom_x bottom_y
    lassign [dict get $enclosure [expr {$level + 1}]] top_x top_y
    $params setXBottomEnclosure $bottom_x
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure $top_x
    $params setYTopEnclosure $top_y
    $via setViaParams $params
    $via setViaGenerateRule [$tech findViaGenerateRule via${level}Array]
    return $via
}

# Stack each rail onto the strap above it
# Stacks stand on the half-site between two Metal2 tracks, one every stack_pitch, and keep clear of the
# grid's own stacks at the TopMetal1 crossings and of the rail ends.
proc stack_rails {net_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set pitch [expr {round($::stack_pitch * $dbu)}]
    set clearance [expr {round(2.0 * $dbu)}]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set vias [lmap level {1 2 3 4} {stack_via $level}]
    set width [expr {round($::strap_width * $dbu)}]
    set rails [supply_boxes $net_name Metal1]
    set existing [rail_vias $net_name]
    set rails_at {}
    foreach rail $rails {
        lassign $rail rx1 ry1 rx2 ry2
        dict lappend rails_at [expr {($ry1 + $ry2) / 2}] $rail
    }
    set stacks 0
    foreach strap [supply_boxes $net_name Metal5] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy2 - $sy1 != $width} {
            continue
        }
        set y [expr {($sy1 + $sy2) / 2}]
        if {![dict exists $rails_at $y]} {
            continue
        }
        set taken [expr {[dict exists $existing $y] ? [dict get $existing $y] : {}}]
        foreach rail [dict get $rails_at $y] {
            lassign $rail rx1 ry1 rx2 ry2
            set start [expr {max($sx1, $rx1) + $clearance}]
            set end [expr {min($sx2, $rx2) - $clearance}]
            set x [expr {(($start + $site - 1) / $site) * $site + $site / 2}]
            for {} {$x <= $end} {incr x $pitch} {
                set clear 1
                foreach px $taken {
                    if {abs($px - $x) < $clearance} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                foreach via $vias {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                incr stacks
            }
        }
    }
    return $stacks
}

# Check that every rail keeps its stacks and that no strap covers a rail of the other net
# The grid's stacks at the TopMetal1 crossings are taken before the straps and again after them. A strap
# over a rail of the other net leaves that rail without stacks under it, or shorts them.
proc check_rail_stacks {before} {
    set faults {}
    foreach net_name {VDD VSS} {
        set after [rail_vias $net_name]
        dict for {y places} [dict get $before $net_name] {
            set kept [expr {[dict exists $after $y] ? [dict get $after $y] : {}}]
            foreach x $places {
                if {$x ni $kept} {
                    lappend faults [format "%s rail at y %.2f um lost its stack at x %.2f um" $net_name \
                        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x]]
                }
            }
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {round($::row_height * $dbu)}]
    set width [expr {round($::strap_width * $dbu)}]
    foreach {net_name other} {VDD VSS VSS VDD} {
        set rails_at {}
        foreach rail [supply_boxes $other Metal1] {
            lassign $rail rx1 ry1 rx2 ry2
            dict lappend rails_at [expr {($ry1 + $ry2) / 2}] $rail
        }
        foreach strap [supply_boxes $net_name Metal5] {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sy2 - $sy1 < $width} {
                continue
            }
            set first [expr {(($sy1 - $step) / $step) * $step}]
            for {set y $first} {$y <= $sy2 + $step} {incr y $step} {
                if {![dict exists $rails_at $y]} {
                    continue
                }
                foreach rail [dict get $rails_at $y] {
                    lassign $rail rx1 ry1 rx2 ry2
                    if {$ry1 < $sy2 && $ry2 > $sy1 && $rx1 < $sx2 && $rx2 > $sx1} {
                        lappend faults [format "%s strap at y %.2f um covers a %s rail from x %.2f to %.2f um" \
                            $net_name [ord::dbu_to_microns [expr {($sy1 + $sy2) / 2}]] $other \
                            [ord::dbu_to_microns [expr {max($sx1, $rx1)}]] [ord::dbu_to_microns [expr {min($sx2, $rx2)}]]]
                    }
                }
            }
        }
    }
    return $faults
}

# Lay the block's straps and stack the rails onto them
proc lay_block_straps {pitch spine_bottom spine_top tiles} {
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set ::metal5_shapes [dict create VDD [metal5_index VDD] VSS [metal5_index VSS]]
    set ::top_straps [dict create VDD [supply_boxes VDD TopMetal1] VSS [supply_boxes VSS TopMetal1]]
    set ::top_vias [dict create VDD [top_via_index VDD] VSS [top_via_index VSS]]
    set core [$block getCoreArea]
    set closed {}
    foreach inst $tiles {
        set box [$inst getBBox]
        lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Pair the straps along the rails outside the spine
    set lines {}
    set core_y [ord::dbu_to_microns [$core yMin]]
    set core_top [ord::dbu_to_microns [$core yMax]]
    for {set y [expr {$core_y + $::row_height}]} {$y + $::row_height < $core_top} {set y [expr {$y + $pitch}]} {
        foreach {net center} [list VDD $y VSS [expr {$y + $::row_height}]] {
            if {$center + $::strap_width <= $spine_bottom || $center - $::strap_width >= $spine_top} {
                lappend lines $net $center
            }
        }
    }

    # Pair the straps along the spine's edges
    lappend lines VDD [expr {$spine_bottom + $::row_height}] VSS [expr {$spine_bottom + 2 * $::row_height}]
    lappend lines VSS [expr {$spine_top - 2 * $::row_height}] VDD [expr {$spine_top - $::row_height}]

    # Draw and stack
    set pieces 0
    foreach {net center} $lines {
        incr pieces [draw_strap $net [expr {round($center * $::dbu)}] [$core xMin] [$core xMax] $closed]
    }
    puts "Drew $pieces Metal5 strap pieces on [expr {[llength $lines] / 2}] lines"
    foreach net {VDD VSS} {
        puts "Stacked [stack_rails $net] $net rail places onto Metal5 straps"
    }
}
