# Hand-off timing view

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/views/calibrate.tcl
views::use_signoff_libraries
views::drop_clock_drivers
load_stage final
set_propagated_clock [all_clocks]

if {[llength $::corners] != 1} {
    flow_fail "views: load exactly one corner, not $::corners"
}
set corner [lindex $::corners 0]
set output $::env(VIEWS_DIR)/$level
set spef $output/${level}_$corner.spef
if {![file isfile $spef]} {
    flow_fail "views: missing $spef"
}
read_spef $spef

views::write_liberty $level $corner $::build/final.odb $spef $output/${level}_$corner.lib $output/calibration_$corner
puts "Wrote $output/${level}_$corner.lib"
