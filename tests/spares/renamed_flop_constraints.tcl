# Renamed spare flop in the stage's constraint check

# Load one database as a stage does and check its constraints
# The test runs this part as a child in its run folder, with the database in CONSTRAINTS_DB, since
# check_constraints ends the run on a failure.
if {[info exists ::env(CONSTRAINTS_DB)]} {
    source flow/tau_tile/setup.tcl
    set ::build [file normalize $::build]
    puts "renamed_flop_constraints: build folder $::build"
    read_libraries
    puts "Reading $::env(CONSTRAINTS_DB)"
    read_db $::env(CONSTRAINTS_DB)
    read_constraints
    check_constraints
    puts "renamed_flop_constraints: check_constraints passed"
    exit 0
}

source [file join [file dirname [info script]] spare_steps.tcl]
open_work renamed_flop_constraints
lassign [rename_spare_flop $::work/renamed.odb extra_flop] old_name spare_count
set check [list openroad -no_init -no_splash -exit -threads $::env(THREADS) [file normalize [info script]]]

# Check the database as built
puts "renamed_flop_constraints: checking $::database"
set ::env(CONSTRAINTS_DB) $::database
set log $::work/as_built.log
set status [run_child $log 600 {*}$check]
if {$status != 0} {
    foreach line [split [exec tail -n 5 $log] "\n"] {
        puts "renamed_flop_constraints: as built: $line"
    }
    test_fail "check_constraints fails on $::database, see $log"
}
set build [log_line $log {^renamed_flop_constraints: build folder }]
set spares [log_line $log {^Constraints: [0-9]+ pins of spare flops}]
set verdict [log_line $log {^Constraints: every endpoint constrained}]
foreach line [list [string range $build [string length "renamed_flop_constraints: "] end] $spares $verdict] {
    puts "renamed_flop_constraints: as built: $line"
}
if {![regexp {^Constraints: ([0-9]+) pins} $spares -> pins] || $pins < $spare_count} {
    test_fail "check_constraints leaves out fewer pins than the $spare_count spare flops' clocks, see $log"
}

# Check the renamed copy
# The renamed flop's clock is tied low, so check_setup lists its CLK pin as unclocked.
puts "renamed_flop_constraints: checking the copy with $old_name renamed extra_flop"
set ::env(CONSTRAINTS_DB) $::work/renamed.odb
set log $::work/renamed.log
set status [run_child $log 600 {*}$check]
if {$status == 0} {
    test_fail "check_constraints passes the copy with extra_flop unclocked, see $log"
}
set error [log_line $log {^FLOW ERROR: }]
puts "renamed_flop_constraints: renamed: $error"
if {![string match "FLOW ERROR: constraints: *(extra_flop/*)" $error]} {
    test_fail "check_constraints fails, but not on a pin of extra_flop, see $log"
}

puts "renamed_flop_constraints: PASS: check_constraints passes $::database and fails on extra_flop unclocked"
exit 0
