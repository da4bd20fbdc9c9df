# Block setup

set ::level tau_block
set ::build build/tau_block
if {[info exists ::env(BLOCK_BUILD)]} {set ::build $::env(BLOCK_BUILD)}
set ::netlist build/synth/tau_block.v
file mkdir $::build/reports $::build/images

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set ::cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram $kit/sg13g2_sram
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

# Tile abstract
set tile build/tau_tile/abstract
if {[info exists ::env(TILE_ABSTRACT_DIR)]} {
    set tile $::env(TILE_ABSTRACT_DIR)
}
set ::macro_lefs [list $sram/lef/$sram_name.lef $tile/tau_tile.lef]

# Time with the cell library that sign-off reads
# Sign-off times with the platform's copy of the cell library (revision 0.1.3), not the kit's (0.1.4).
set ::libs(slow) [list $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/${sram_name}_slow_1p08V_125C.lib $tile/tau_tile_slow.lib]
set ::libs(fast) [list $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/lib/${sram_name}_fast_1p32V_m55C.lib $tile/tau_tile_fast.lib]
set ::libs(typ) [list $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram/lib/${sram_name}_typ_1p20V_25C.lib $tile/tau_tile_typ.lib]

set ::corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set ::corners $::env(CORNERS)
}

set ::sdc constraints/tau_block_func.sdc
set ::site CoreSite
set ::signal_layers Metal2-Metal5

# Global routing capacity held back for the detailed router, and congestion iterations
# Metal2 keeps 60% of its tracks and Metal5 all of them. With the SRAMs closed to signals, the wires
# between a bank's two channels run through the channels on Metal2 and Metal4, and with half of Metal2
# a trial left the east channel of the south bank one track short at two heights. Metal5 holds no
# cell pin, and the spine needs all of it for the broadcast past the collector. With these, five
# congestion iterations left one overflowing gcell and ten left none.
set ::route_adjustments {Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.0}
set ::route_iterations 10

set ::threads 4
if {[info exists ::env(THREADS)]} {
    set ::threads $::env(THREADS)
}
set_thread_count $::threads

foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
