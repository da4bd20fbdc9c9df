# Block placement setup

# Put a cell in the row level with a macro pin, at the channel end of that row
# Cells that share a row are lined up outward from the macro, and each is held FIRM through placement.
proc place_beside_pin {cell iterm} {
    set block [ord::get_db_block]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set facing_east [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2}]

    # Find the row on the channel side
    set chosen NULL
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} {
            continue
        }
        if {$facing_east && [$row_box xMin] >= [$macro_box xMax] && [$row_box xMin] - [$macro_box xMax] < 10000} {
            set chosen $row
        }
        if {!$facing_east && [$row_box xMax] <= [$macro_box xMin] && [$macro_box xMin] - [$row_box xMax] < 10000} {
            set chosen $row
        }
    }
    if {$chosen eq "NULL"} {
        flow_fail "placement: no row beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # Take the next free place in that row
    set row_box [$chosen getBBox]
    set name [$chosen getName]
    set width [[$cell getMaster] getWidth]
    if {![info exists ::row_fill($name)]} {
        set ::row_fill($name) 0
    }
    if {$facing_east} {
        set x [expr {[$row_box xMin] + $::row_fill($name)}]
    } else {
        set x [expr {[$row_box xMax] - $::row_fill($name) - $width}]
    }
    set ::row_fill($name) [expr {$::row_fill($name) + $width}]
    $cell setOrient [$chosen getOrient]
    $cell setLocation $x [$row_box yMin]
    $cell setPlacementStatus FIRM
}

# Place the read capture registers beside the SRAM pins
# B_DOUT arrives 6.95 ns after the clock at the slow corner with derate, which leaves about 0.6 ns
# for the wire and the flop's setup, so each capture flop goes next to its pin.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" ? $inst : [continue]}
}]
set capture_flops {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }

        # Find the flop that takes this bit
        set flop NULL
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[string match sg13g2_sdfrbp* [[$cell getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                set flop $cell
            }
        }
        if {$flop eq "NULL"} {
            flow_fail "placement: no capture flop on [$inst getName]/[[$iterm getMTerm] getName]"
        }

        # Check that nothing else loads the pin
        # A second load would let repair_design put its long-wire buffers ahead of the flop.
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $flop} {
                flow_fail "placement: [$inst getName]/[[$iterm getMTerm] getName] also drives [[$load getInst] getName]"
            }
        }

        place_beside_pin $flop $iterm
        lappend capture_flops $flop
    }
}
puts "Placed [llength $capture_flops] read capture flops beside their SRAM pins"

# Place each read gate beside its SRAM's B_CLK pin
# Left to the placer, the gates landed up to 230 um from their pins, in the margin south of the bank.
# The gated clock net is not buffered by the tree builder, since it has one sink, and such a net
# reached B_CLK with 1.1 ns of slew, which raised the macro's hold time at B_ADDR to 2.15 ns.
set read_gates {}
foreach inst $srams {
    regexp {^(u_sram[0-9]+)} [$inst getName] -> wrapper
    set gate [$block findInst $wrapper.u_read_gate.u_cell]
    if {$gate eq "NULL"} {
        flow_fail "placement: no read gate $wrapper.u_read_gate.u_cell"
    }
    place_beside_pin $gate [$inst findITerm B_CLK]
    lappend read_gates $gate
}
puts "Placed [llength $read_gates] read gates beside their B_CLK pins"

# Share the tie cells of the SRAM pins and place them beside the pins
# About 200 pins of each macro are tied (byte masks, the unused data inputs of each port, DLY). Left to
# the global placer, these ties landed 170 to 290 um from their pins on average, many across the spine
# or the macro, and their nets crowded the channels. Runs of up to eight neighbouring pins tied alike,
# spread over at most 20 um of the edge, now share one tie beside the middle pin.
lassign [tie_summary] ties_before area_before
set ties 0
set pins_tied 0
foreach inst $srams {
    regexp {^u_sram([0-9]+)} [$inst getName] -> number
    set tied {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$cell getMaster] getName]]} {
                lassign [$iterm getAvgXY] - - pin_y
                lappend tied [list [[$cell getMaster] getName] $pin_y $iterm $cell]
            }
        }
    }

    # Take runs along the edge, one tie kind at a time
    foreach master {sg13g2_tiehi sg13g2_tielo} {
        set run {}
        set sorted [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $master]]
        foreach item [concat $sorted [list {}]] {
            if {$run ne "" && ($item eq "" || [llength $run] == $::tie_loads ||
                    [lindex $item 1] - [lindex $run 0 1] > [ord::microns_to_dbu 20.0])} {
                lassign [add_tie tie_sram${number}_$ties $master] tie net
                foreach member $run {
                    set pin [lindex $member 2]
                    set old_net [$pin getNet]
                    $pin disconnect
                    $pin connect $net
                    set loads 0
                    foreach load [$old_net getITerms] {
                        incr loads [$load isInputSignal]
                    }
                    if {$loads == 0} {
                        odb::dbInst_destroy [lindex $member 3]
                        odb::dbNet_destroy $old_net
                    }
                }
                place_beside_pin $tie [lindex $run [expr {[llength $run] / 2}] 2]
                incr ties
                incr pins_tied [llength $run]
                set run {}
            }
            if {$item ne ""} {
                lappend run $item
            }
        }
    }
}
global_connect
lassign [tie_summary] ties_after area_after
puts [format "Placed %d tie cells beside %d SRAM pins, ties %d of %.0f um2 before, %d of %.0f um2 after" \
    $ties $pins_tied $ties_before $area_before $ties_after $area_after]
