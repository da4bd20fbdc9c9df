# Block macro placement

proc macro_number {inst} {
    regexp {u_(?:sram|tile)([0-9]+)} [$inst getName] -> number
    return $number
}

proc floor_x {value} { return [expr {floor($value / $::site_width + 1e-6) * $::site_width}] }
proc floor_y {value} { return [expr {floor($value / $::row_height + 1e-6) * $::row_height}] }

# Place the SRAM banks
# u_sram<l> serves link l. Links 0 to 3 fill the north bank and 4 to 7 the south bank, west to east in
# link order. Every link runs the same way, from its ingress on the west edge through its own channel to
# the spine head, so no order is shorter. Keeping the links in order also orders their pins on the west
# edge. In a pair the west macro is turned R90 and the east one MXR90, so both
# pin edges face the channel and equal bits of the two macros sit at the same height.
# The east macro is rounded down to the site grid, so a logic channel never exceeds its width.
set sram_y(north) $spine_top
set sram_y(south) [floor_y [expr {$spine_bottom - $sram_height}]]
foreach inst $srams {
    set link [macro_number $inst]
    set bank [expr {$link < 4 ? "north" : "south"}]
    set pair [expr {($link % 4) / 2}]
    set pair_x [snap_x [expr {$west_margin + $pair * ($pair_width + $pair_gap)}]]
    if {$link % 2 == 0} {
        set x $pair_x
        set orient R90
    } else {
        set x [floor_x [expr {$pair_x + $sram_width + $logic_channel}]]
        set orient MXR90
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y($bank)] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# Place the tiles
# Tile t scores column t, so the columns run west to east. The upper row stands R0 and the lower row MX,
# which turns every tile's pin edge to the spine.
# The pitch is rounded down to the site grid, so a plain channel never exceeds its width.
set tile_x0 [snap_x [expr {$west_margin + $bank_width + $bank_gap}]]
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $::site_width + 1e-6) * $::site_width}]
foreach inst $tiles {
    set tile [macro_number $inst]
    set column [expr {$tile % 3}]
    set x [expr {$tile_x0 + $column * $tile_pitch}]
    if {$tile < 3} {
        set y [floor_y [expr {$spine_bottom - $tile_height}]]
        set orient MX
    } else {
        set y $spine_top
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# Report macro positions
foreach inst [concat $srams $tiles] {
    set macro([$inst getName]) $inst
}
foreach name [lsort -dictionary [array names macro]] {
    set inst $macro($name)
    set box [$inst getBBox]
    puts [format "Macro %-16s %-6s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Check that the SRAM pins face their channel
foreach inst $srams {
    set box [$inst getBBox]
    set pin [[$inst findITerm B_CLK] getBBox]
    set toward_east [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
    if {$toward_east != ([macro_number $inst] % 2 == 0)} {
        flow_fail "macros: pins of [$inst getName] face away from its logic channel"
    }
}

# Check that the tile pins face the spine
foreach inst $tiles {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set toward_north [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2}]
    if {$toward_north != ([macro_number $inst] < 3)} {
        flow_fail "macros: pins of [$inst getName] face away from the spine"
    }
}

# Block the plain channels
# Nothing is placed between the tiles or between the backs of two SRAM pairs. The logic channels
# between the pin edges and the spine stay open.
proc box_um {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
foreach inst $tiles {
    set tile_at([macro_number $inst]) $inst
}
foreach inst $srams {
    set sram_at([macro_number $inst]) $inst
}
set plain_channels {}
foreach {west east} {0 1 1 2 3 4 4 5} {
    lappend plain_channels $tile_at($west) $tile_at($east)
}
foreach {west east} {1 2 5 6} {
    lappend plain_channels $sram_at($west) $sram_at($east)
}
foreach {west east} $plain_channels {
    lassign [box_um $west] - y1 x1 y2
    lassign [box_um $east] x2
    create_blockage -region [list $x1 $y1 $x2 $y2]
    puts [format "Blockage between %s and %s: x %.2f to %.2f um" [$west getName] [$east getName] $x1 $x2]
}

# Block the areas that face only a macro's back or side
# A cell beyond the north bank, beside a bank in the west margin or in the gap before the tiles
# reaches its logic channel only across a macro, where no wire can turn north or south. The outer ends
# of the logic channels stay open for the ingress. The margin south of the south bank stays open as
# well. The BIST port enters there, and its read multiplexer and write broadcast join the two south
# channels. Placed inside the channels at the same height, that logic sent its nets across two macros
# on Metal5, where the supply landings on the macros' bars block half of the tracks.
set core [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
    core_x1 core_y1 core_x2 core_y2
set closed {}
foreach inst $srams {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[macro_number $inst] < 4} {
        lappend closed [list $x1 $y2 $x2 $core_y2]
    }
}
lassign [box_um $tile_at(0)] tile_x
foreach bank {0 4} {
    lassign [box_um $sram_at($bank)] x1 y1 - y2
    lappend closed [list $core_x1 $y1 $x1 $y2]
    lassign [box_um $sram_at([expr {$bank + 3}])] - - x2
    lappend closed [list $x2 $y1 $tile_x $y2]
}
foreach region $closed {
    create_blockage -region $region
}
puts "Blocked [llength $closed] areas beside the SRAM banks"

# Cut rows around the macros
# One row and a few sites of halo keep cells off the pin edges, where the router needs access.
cut_rows -halo_width_x 2.88 -halo_width_y $row_height
