# Tile abstract views

set stage $::env(SOURCE_STAGE)
source flow/tau_tile/setup.tcl
source flow/views/calibrate.tcl
source flow/views/lef.tcl
views::use_signoff_libraries
views::drop_clock_drivers
load_stage $stage

# Propagate the clock of a built tree
# The constraints are read as before the tree, so that the port budgets carry no reference pin, and the
# timing sessions of the calibration below can replace them by zero delays.
if {$stage in {cts grt route final eco}} {
    set_propagated_clock [all_clocks]
}

if {[llength $::corners] != 1} {
    flow_fail "abstract: load exactly one corner, not $::corners"
}
set corner [lindex $::corners 0]
set output $::build/abstract
if {[info exists ::env(TILE_ABSTRACT_DIR)]} {
    set output $::env(TILE_ABSTRACT_DIR)
}
file mkdir $output

# Estimate or extract parasitics
# The extraction rules are nominal. Capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off does for its maximum and minimum RC, by rewriting the unit of the extracted SPEF.
set extracted [expr {$stage in {route final eco}}]
if {$extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set spef $output/tau_tile_$corner.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        flow_fail "abstract: no capacitance unit of 1 PF in $spef"
    }
    set channel [open $spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    read_spef $spef
    puts "Parasitics extracted, capacitance scaled by $scale"
} else {
    estimate_parasitics -placement
}

# Write the LEF once, with antenna areas
# Without the gate areas behind the input pins, the block's antenna repair and check would count a
# wire to a tile input as unloaded.
if {$corner eq "slow"} {
    views::write_lef $output/tau_tile.lef
    views::add_antennas $output/tau_tile.lef [list $::cell_lef {*}$::macro_lefs]
}

# Write the timing view
# A placed tile has estimated parasitics and no extracted layout to calibrate against, so its model is
# kept as written. Such views serve only the early checks of the top.
set liberty $output/tau_tile_$corner.lib
if {$extracted} {
    views::write_liberty tau_tile $corner $::build/$stage.odb $spef $liberty $output/calibration_$corner
} else {
    views::write_model tau_tile $corner $liberty
}
puts "Wrote $liberty from $stage"
