# Block placement setup

# Place the read capture registers beside the SRAM pins
# B_DOUT arrives 6.95 ns after the clock at the slow corner with derate, which leaves about 0.6 ns
# for the wire and the flop's setup. Each capture flop is therefore put in the row level with its
# B_DOUT pin, at the channel end of that row next to the macro, and held FIRM through placement.
# The BIST read multiplexer also loads B_DOUT from far away, so it is moved behind a buffer beside
# the flop, and repair_design then cannot put its long-wire buffers ahead of the flop.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set captured 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]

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

        # Find the row level with the pin on the channel side
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set facing_east [expr {$pin_x > $macro_middle}]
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
            flow_fail "placement: no row beside [$inst getName]/[[$iterm getMTerm] getName]"
        }

        # Put the flop at that end of the row
        set row_box [$chosen getBBox]
        if {$facing_east} {
            set x [$row_box xMin]
        } else {
            set x [expr {[$row_box xMax] - [[$flop getMaster] getWidth]}]
        }
        $flop setOrient [$chosen getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM

        # Move the other loads behind a buffer next to the flop
        set net [$iterm getNet]
        set far_loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $flop} {
                lappend far_loads $load
            }
        }
        if {[llength $far_loads] > 0} {
            set buffer [odb::dbInst_create $block $buffer_master "capture_split_$captured"]
            set far_net [odb::dbNet_create $block "capture_split_net_$captured"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $far_net
            foreach load $far_loads {
                $load disconnect
                $load connect $far_net
            }
            if {$facing_east} {
                set buffer_x [expr {$x + [[$flop getMaster] getWidth]}]
            } else {
                set buffer_x [expr {$x - [$buffer_master getWidth]}]
            }
            $buffer setOrient [$chosen getOrient]
            $buffer setLocation $buffer_x [$row_box yMin]
            $buffer setPlacementStatus FIRM
        }
        incr captured
    }
}
global_connect
puts "Placed $captured read capture flops beside their SRAM pins"
