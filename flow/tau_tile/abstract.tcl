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
file mkdir $output

# Estimate or extract parasitics
if {$stage in {route final eco}} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -scene $corner -library_name tau_tile_$corner -cell_name tau_tile $output/tau_tile_$corner.lib
puts "Wrote $output/tau_tile_$corner.lib from $stage"

# Write the LEF once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/tau_tile.lef
    puts "Wrote $output/tau_tile.lef"
}
