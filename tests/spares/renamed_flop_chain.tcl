# Renamed spare flop in the tile chain check

source [file join [file dirname [info script]] spare_steps.tcl]
open_work renamed_flop_chain
lassign [rename_spare_flop $::work/renamed.odb extra_flop] old_name spare_count

set ::env(CHECK_LEVELS) tau_tile
set check [list openroad -no_init -no_splash -exit -threads $::env(THREADS) $::root/scripts/check_floorplan.tcl]

# Check the database as built
puts "renamed_flop_chain: checking $::database"
set ::env(TILE_DB) $::database
set log $::work/as_built.log
set status [run_child $log 600 {*}$check]
set chains [log_line $log {^check tile_scan_chains: }]
set spares [log_line $log {^check tile_spare_flops: }]
set verdict [log_line $log {^Floorplan check: (every|[0-9]+ checks)}]
foreach line [list $chains $spares $verdict] {
    puts "renamed_flop_chain: as built: $line"
}
if {$status != 0} {
    test_fail "check_floorplan.tcl fails on $::database, see $log"
}
if {![string match "*, 0 off chain against *: PASS" $chains] ||
        ![string match "*: $spare_count spare flops, 0 on a chain*: PASS" $spares]} {
    test_fail "check_floorplan.tcl passes, but its chain and spare lines are not as expected, see $log"
}

# Check the renamed copy
puts "renamed_flop_chain: checking the copy with $old_name renamed extra_flop"
set ::env(TILE_DB) $::work/renamed.odb
set log $::work/renamed.log
set status [run_child $log 600 {*}$check]
set chains [log_line $log {^check tile_scan_chains: }]
set spares [log_line $log {^check tile_spare_flops: }]
set verdict [log_line $log {^Floorplan check: (every|[0-9]+ checks)}]
foreach line [list $chains $spares $verdict] {
    puts "renamed_flop_chain: renamed: $line"
}
if {$status == 0} {
    test_fail "check_floorplan.tcl passes the copy with extra_flop off the chains, see $log"
}
if {![string match "*, 1 off chain against *: FAIL" $chains]} {
    test_fail "check_floorplan.tcl fails, but its chain check does not find one register off chain, see $log"
}
if {![string match "*: [expr {$spare_count - 1}] spare flops, 0 on a chain*: PASS" $spares]} {
    test_fail "the renamed copy does not leave [expr {$spare_count - 1}] spare flops that pass, see $log"
}

puts "renamed_flop_chain: PASS: the chain check passes $::database and fails on extra_flop off the chains"
exit 0
