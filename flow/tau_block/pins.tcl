# Block pin placement

# Spread pins evenly over a stretch of one edge, each on a routing track of its layer
proc spread_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set pitch [expr {($to - $from) / [llength $names]}]
    if {$pitch < 2 * $step} {
        flow_fail "pins: [llength $names] pins do not fit between $from and $to um on the $edge edge"
    }
    set die [$block getDieArea]
    set die_x [ord::dbu_to_microns [$die xMax]]
    set die_y [ord::dbu_to_microns [$die yMax]]
    set position [expr {$from + $pitch / 2}]
    foreach name $names {
        set track [expr {$origin + round(($position - $origin) / $step) * $step}]
        switch $edge {
            west { set location [list 0 $track] }
            east { set location [list $die_x $track] }
            south { set location [list $track 0] }
            north { set location [list $track $die_y] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 0.8} -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Place the clock
# clk enters under the channel between u_tile0 and u_tile1 and runs up that channel to the spine.
lassign [box_um $tile_at(0)] - - tile0_east
lassign [box_um $tile_at(1)] tile1_west
spread_pins clk south Metal4 $tile0_east $tile1_west

# Place the ingress on the west edge
# Links 0 to 3 enter north of the north bank and links 4 to 7 south of the south bank, each in its own
# stretch counted outward from the bank in link order. The words then run east beside the bank and turn
# into the outer end of their logic channel. Level with a bank they would have to cross the macros, over
# which only Metal5 is free and no wire can turn north or south.
lassign [box_um $sram_at(0)] - - - north_bank_top
lassign [box_um $sram_at(4)] - south_bank_bottom
set north_from [expr {$north_bank_top + $row_height}]
set south_to [expr {$south_bank_bottom - $row_height}]
set stretch [expr {min($die_height - $core_margin_y - $north_from, $south_to - $core_margin_y) / 4}]
for {set link 0} {$link < 8} {incr link} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "link_data\[[expr {32 * $link + $bit}]\]"
    }
    lappend names "link_valid\[$link\]" "link_frame_start\[$link\]"
    set step [expr {$link % 4}]
    if {$link < 4} {
        set from [expr {$north_from + $step * $stretch}]
    } else {
        set from [expr {$south_to - ($step + 1) * $stretch}]
    }
    spread_pins $names west Metal3 $from [expr {$from + $stretch}]
}

# Place the candidates on the east edge
# The candidate register sits at the east end of the spine, so its pins are centered on the spine.
set names {}
for {set slot 0} {$slot < 4} {incr slot} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "cand_data\[[expr {32 * $slot + $bit}]\]"
    }
    lappend names "cand_valid\[$slot\]"
}
spread_pins $names east Metal3 [expr {$spine_bottom - 120}] [expr {$spine_top + 120}]

# Place the BIST write side under the west channel of the south bank
# No wire can cross a macro from south to north, so the port enters below the bank and runs up a
# channel or a gap to the spine.
set names {}
foreach pattern {bist_enable bist_write_enable bist_write_select* bist_write_address* bist_write_data*} {
    lappend names {*}[port_names $pattern]
}
lassign [box_um $sram_at(4)] - - channel_west
lassign [box_um $sram_at(5)] channel_east
spread_pins $names south Metal4 $channel_west $channel_east

# Place the BIST read side under the gaps that hold no cells
# Run 15 routed the read data from the multiplexer at the spine head down the east channel of the
# south bank, beside the capture wires of u_sram6 and u_sram7, and the global router then sent that
# channel's overflow across the macros. The address and select now enter under the gap between the
# two pairs and the read data under the gap before the tiles, so their wires run up beside the macros.
set names {}
foreach pattern {bist_read_enable bist_read_select* bist_read_address*} {
    lappend names {*}[port_names $pattern]
}
lassign [box_um $sram_at(5)] - - pair_west
lassign [box_um $sram_at(6)] pair_east
spread_pins $names south Metal4 $pair_west $pair_east

# Place the read data, reset, enable and the top's scan chains
# They share the gap between the SRAM banks and the first tile column, each port group in a share of
# the gap as large as its pin count. The reset group sits at the east end with the scan ports of
# u_tile0 and u_tile3, whose chains run up beside that column.
set names [list rst_n enable scan_enable scan_mode]
foreach chain {0 1 2 3} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach tile {0 3} {
    foreach chain {0 1} {
        set port [expr {4 + 2 * $tile + $chain}]
        lappend names "scan_in\[$port\]" "scan_out\[$port\]"
    }
}
set read_data [port_names bist_read_data*]
lassign [box_um $sram_at(7)] - - bank_east
lassign [box_um $tile_at(0)] tile0_west
set split [expr {$bank_east + ($tile0_west - $bank_east) * [llength $read_data] / ([llength $read_data] + [llength $names])}]
spread_pins $read_data south Metal4 $bank_east $split
spread_pins $names south Metal4 $split $tile0_west

# Place the other tiles' scan ports
# Each column's chains leave through the channel or margin east of that column.
lassign [box_um $tile_at(1)] - - tile1_east
lassign [box_um $tile_at(2)] tile2_west - tile2_east
foreach {tile from to} [list 1 $tile1_east $tile2_west 2 $tile2_east [expr {$die_width - $core_margin_x}]] {
    set names {}
    foreach member [list $tile [expr {$tile + 3}]] {
        foreach chain {0 1} {
            set port [expr {4 + 2 * $member + $chain}]
            lappend names "scan_in\[$port\]" "scan_out\[$port\]"
        }
    }
    spread_pins $names south Metal4 $from $to
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        flow_fail "pins: [$bterm getName] has no place"
    }
}
puts "Placed [llength [$block getBTerms]] pins"
