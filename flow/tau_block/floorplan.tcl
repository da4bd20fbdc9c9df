# Block floorplan

source flow/tau_block/setup.tcl
load_netlist

# Remove synthesis buffers
remove_buffers
set block [ord::get_db_block]

# Find the macros
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend srams $inst
    } elseif {[$master getName] eq "tau_tile"} {
        lappend tiles $inst
    }
}
if {[llength $srams] != 8 || [llength $tiles] != 6} {
    flow_fail "floorplan: found [llength $srams] SRAMs and [llength $tiles] tiles, expected 8 and 6"
}
set sram_master [[lindex $srams 0] getMaster]
set tile_master [[lindex $tiles 0] getMaster]

# Read macro sizes
# The SRAMs stand turned by 90 degrees, so their long side runs north to south.
set sram_width [ord::dbu_to_microns [$sram_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getWidth]]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
puts [format "SRAM turned %.2f x %.2f um, tile %.2f x %.2f um" $sram_width $sram_height $tile_width $tile_height]

# Snap to the cell grid
# Positions are multiples of the site width in x and of the row height in y, counted from the die
# origin, so the tracks and rows of the tiles line up with those of the top.
set site_width 0.48
set row_height 3.78
proc snap_x {value} { return [expr {ceil($value / $::site_width - 1e-6) * $::site_width}] }
proc snap_y {value} { return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}] }

# Derive the width
# West margin for the ingress registers, the SRAM banks (two pairs side by side, every pair two macros
# across a logic channel), a gap for the spine head, three tiles with plain channels, and an east
# margin for the candidate register. Each logic channel faces 752 macro pins. It routes at 100 um once
# the tie cells of those pins stand beside them.
set west_margin 40.0
set logic_channel 100.0
set pair_gap 30.0
set bank_gap 60.0
set tile_channel 30.0
set east_margin 40.0
set pair_width [expr {2 * $sram_width + $logic_channel}]
set bank_width [expr {2 * $pair_width + $pair_gap}]
set tiles_width [expr {3 * $tile_width + 2 * $tile_channel}]
set die_width [snap_x [expr {$west_margin + $bank_width + $bank_gap + $tiles_width + $east_margin}]]
puts [format "Width: %.0f west + %.2f banks (2 x (2 x %.2f + %.0f) + %.0f) + %.0f gap + %.2f tiles (3 x %.2f + 2 x %.0f) + %.0f east = %.2f um" \
    $west_margin $bank_width $sram_width $logic_channel $pair_gap $bank_gap $tiles_width $tile_width $tile_channel \
    $east_margin $die_width]

# Derive the height
# The spine runs at mid-height between the two tile rows. The SRAM banks sit against it, so the
# tiles, which are taller than the turned SRAMs, set the height.
set edge_margin 40.0
set spine_height [snap_y 158.0]
set half_height [expr {max($tile_height, $sram_height)}]
set spine_bottom [snap_y [expr {$edge_margin + $half_height}]]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [snap_y [expr {$spine_top + $half_height + $edge_margin}]]
puts [format "Height: %.0f south + %.2f tile + %.2f spine + %.2f tile + %.0f north = %.2f um" \
    $edge_margin $half_height $spine_height $half_height $edge_margin $die_height]
puts [format "Outline %.2f x %.2f um (aspect %.2f), spine from y %.2f to %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $spine_bottom $spine_top]

# Check the outline fixed at RTL freeze
# The outline is derived from the tile's view, whose size is itself frozen, so any other outline means
# that a margin or a view changed.
if {abs($die_width - 3911.52) > 0.001 || abs($die_height - 1988.28) > 0.001} {
    flow_fail [format "floorplan: die %.2f x %.2f um, the outline frozen at RTL freeze is 3911.52 x 1988.28 um" \
        $die_width $die_height]
}

# Create rows
# The core stays two rows inside the die on every side, which leaves room for the port pins.
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Lay tracks on the cell grid
# The kit's own track offsets miss the cells' pin grid, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

source flow/tau_block/macros.tcl
source flow/tau_block/pins.tcl

# Swap in scan flops before the grid
# scan_replace fails once the power grid exists, so the flow's own swap runs here.
set flop_count [llength [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]]
set swapped [swap_scan_flops]
if {$swapped != $flop_count} {
    flow_fail "scan: swapped $swapped of $flop_count flops"
}

source flow/tau_block/pdn.tcl

# Keep signal wires off the SRAMs
# Over a macro only Metal5 is free, and the global router counts almost none of it, because it takes
# the macro's Metal4 obstruction as closing Metal5 too and the grid's landings close the rest. Wires
# across the banks overflowed there and left the ECO's router markers, so Metal5 is blocked over each
# SRAM up to one gcell from its pin edge.
set pin_strip 7.2
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst $srams {
    lassign [box_um $inst] x1 y1 x2 y2
    if {[macro_number $inst] % 2 == 0} {
        set x2 [expr {$x2 - $pin_strip}]
    } else {
        set x1 [expr {$x1 + $pin_strip}]
    }
    odb::dbObstruction_create $block $metal5 {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
}
puts "Blocked Metal5 over [llength $srams] SRAMs"

save_stage floorplan
