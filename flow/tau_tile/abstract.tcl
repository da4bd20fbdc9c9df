# Tile abstract views

# Leave the clock's driver out of the timing model, to avoid adding its delay to every arc
set ::abstract_view 1

set stage $::env(SOURCE_STAGE)
if {$stage in {cts grt route final eco}} {
    set ::clock_tree_built 1
}
source flow/tau_tile/setup.tcl
load_stage $stage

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
if {$stage in {route final eco}} {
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

# Write the timing view
write_timing_model -scene $corner -library_name tau_tile_$corner -cell_name tau_tile $output/tau_tile_$corner.lib
puts "Wrote $output/tau_tile_$corner.lib from $stage"

# Write the LEF once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/tau_tile.lef

    # Obstruct the whole outline on every routing layer
    # The writer obstructs the core alone. The first pin of the spine edge lies 45 nm inside the core's
    # west edge, and in run 13 the top's router left a Metal2 spacing marker between that pin's wire and
    # the obstruction's edge at two tiles. Every pin already lies inside the obstruction, so access to
    # the pins does not change.
    set channel [open $output/tau_tile.lef]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        flow_fail "abstract: no SIZE in $output/tau_tile.lef"
    }
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        flow_fail "abstract: no OBS section in $output/tau_tile.lef"
    }
    lassign $section first last
    set obstruction [string range $text $first $last]
    set count [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstruction "RECT 0 0 $width $height ;" obstruction]
    if {$count == 0} {
        flow_fail "abstract: no obstruction rectangle in $output/tau_tile.lef"
    }
    set channel [open $output/tau_tile.lef w]
    puts -nonewline $channel [string replace $text $first $last $obstruction]
    close $channel
    puts "Wrote $output/tau_tile.lef, with $count obstructions over the whole outline"
}
