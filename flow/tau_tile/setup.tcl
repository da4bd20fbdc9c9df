# Tile setup

set ::level tau_tile
set ::build build/tau_tile
set ::netlist build/synth/tau_tile.v
file mkdir $::build/reports $::build/images

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::tech_lef $kit/lef/sg13g2_tech.lef
set ::cell_lef $kit/lef/sg13g2_stdcell.lef
set ::macro_lefs {}

# Time with the cell library that sign-off reads
# Sign-off times with the platform's copy of the cell library (revision 0.1.3), and the kit's own
# (0.1.4) gives its pins a range of capacitance, which moved the tile's output paths by 1.5 to 2%.
# Repair is judged on the same tables as sign-off.
set ::libs(slow) [list $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set ::libs(fast) [list $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set ::libs(typ) [list $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

set ::corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set ::corners $::env(CORNERS)
}

set ::sdc constraints/tau_tile_func.sdc
set ::site CoreSite
set ::signal_layers Metal2-Metal4

# Global routing capacity held back for the detailed router
# Metal3 carries every horizontal signal wire of the tile, so it keeps 85% of its tracks.
set ::route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

set ::threads 4
if {[info exists ::env(THREADS)]} {
    set ::threads $::env(THREADS)
}
set_thread_count $::threads

foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
