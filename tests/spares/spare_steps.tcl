# Steps shared by the spare flop tests

set ::root [file normalize [file join [file dirname [info script]] .. ..]]

proc test_fail {message} {
    puts "$::test_name: FAIL: $message"
    exit 1
}

# Find the tile database and the work folder
# Every child runs in the run folder, which links the flow and constraints of the repository, because
# the flow's setup makes its build folder under the current folder.
proc open_work {name} {
    set ::test_name $name
    set ::database [file normalize [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/tau_tile/place.odb"}]]
    set ::work [file normalize [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/own_checks/$name"}]]
    if {![file isfile $::database]} {
        test_fail "no database $::database"
    }
    set ::run_folder $::work/run
    file mkdir $::run_folder
    foreach folder {flow constraints} {
        set link $::run_folder/$folder
        if {[catch {file readlink $link} target]} {
            if {[file exists $link]} {
                test_fail "$link is in the way of a link to the repository"
            }
            file link -symbolic $link $::root/$folder
        } elseif {$target ne "$::root/$folder"} {
            test_fail "$link points to $target, not to $::root/$folder"
        }
    }
    if {![info exists ::env(THREADS)]} {
        set ::env(THREADS) 2
    }
    puts "$name: database $::database, work folder $::work"
}

# Write a copy of the database with its first spare flop renamed, and return that flop's name and the
# number of spare flops
proc rename_spare_flop {target new_name} {
    read_db $::database
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
    }
    if {$flops eq ""} {
        test_fail "no spare flops in $::database"
    }
    if {[$block findInst $new_name] ne "NULL"} {
        test_fail "$::database already holds $new_name"
    }
    set old_name [lindex [lsort -dictionary $flops] 0]
    set inst [$block findInst $old_name]
    $inst setDoNotTouch 0
    if {![$inst rename $new_name]} {
        test_fail "cannot rename $old_name"
    }
    write_db $target
    puts "$::test_name: [llength $flops] spare flops, $old_name renamed $new_name in $target"
    return [list $old_name [llength $flops]]
}

# Run a command in the run folder with its output in a log, and return its exit code
# The command is stopped after limit seconds, and a stopped or unstarted command fails the test.
proc run_child {log limit args} {
    set here [pwd]
    cd $::run_folder
    set failed [catch {exec timeout $limit {*}$args >& $log} message options]
    cd $here
    if {!$failed} {
        return 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
        test_fail "cannot run [lindex $args 0]: $message"
    }
    if {[lindex $code 2] == 124} {
        test_fail "[lindex $args 0] took over $limit s, see $log"
    }
    return [lindex $code 2]
}

# Return the one line of a log that matches a pattern
proc log_line {log pattern} {
    set channel [open $log]
    set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] $pattern]
    close $channel
    if {[llength $lines] != 1} {
        test_fail "[llength $lines] lines of $log match '$pattern'"
    }
    return [lindex $lines 0]
}
