# Flat timing across the hierarchy

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
    puts "flat_timing $::session: FAIL: $message"
    exit 1
}

# Run a command and fail on any warning or error that it prints
proc quietly {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$status || [regexp -line {^(Warning|Error).*$} $text line]} {
        fail "$label: [expr {$status ? $message : $line}]"
    }
}

proc level {name} {
    return [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
}

set out [setting FLAT_OUT build/own_checks/flat_timing]
set spef_dirs [list tile [setting TILE_SPEF build/signoff/tau_tile/parasitics] \
    block [setting BLOCK_SPEF build/signoff/tau_block/parasitics]]
set tile_netlist [setting TILE_NETLIST build/tau_tile/final.v]
set block_netlist [setting BLOCK_NETLIST build/tau_block/final.v]
file mkdir $out

# Run every mode and corner in a session of its own
# Several corners in one session mix their clock latencies. Setup is judged at slow and hold at fast.
if {![info exists ::env(MODE)]} {
    set ::session all
    set failed 0
    foreach corner {slow fast} {
        set pipes {}
        foreach mode {func shift bist} {
            puts "flat_timing: starting $mode at $corner"
            set command [list env MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 1 -exit [info script]]
            lappend pipes [open "|$command 2>@1"] $out/${mode}_$corner.log
        }
        foreach {pipe log} $pipes {
            set text [read $pipe]
            incr failed [catch {close $pipe}]
            set channel [open $log w]
            puts -nonewline $channel $text
            close $channel
            puts [join [lsearch -all -inline -glob [split $text "\n"] "flat_timing *"] "\n"]
        }
    }
    puts "flat_timing: [expr {$failed ? "FAIL in $failed of 6 sessions" : "PASS"}], logs and paths in $out"
    exit [expr {$failed > 0}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set ::session "$mode $corner"
set side [dict get {slow max fast min} $corner]

# Check the inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib]
set sdc constraints/tau_block_$mode.sdc
foreach file [list {*}$libs $tile_netlist $block_netlist $sdc {*}[dict values $spef_dirs]] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
dict for {level folder} $spef_dirs {
    set files [glob -nocomplain -directory $folder ${corner}_*.spef]
    if {[llength $files] != 1} {
        fail "expected one ${corner}_*.spef in $folder, found [llength $files]"
    }
    set spef($level) [lindex $files 0]
}

# Link the top over the tile's netlist
puts "flat_timing $::session: reading $block_netlist over $tile_netlist"
foreach file $libs {
    quietly "reading $file" [list read_liberty $file]
}
quietly "reading $tile_netlist" [list read_verilog $tile_netlist]
quietly "reading $block_netlist" [list read_verilog $block_netlist]
quietly "linking" {link_design tau_block}
set registers(top) {}
set registers(tile) {}
foreach cell [all_registers -cells] {
    lappend registers([expr {[level [get_full_name $cell]] eq "top" ? "top" : "tile"}]) $cell
}
if {[llength $registers(tile)] == 0} {
    fail "no registers under u_tile0..5, so the tile's netlist did not link"
}
puts "flat_timing $::session: [llength $registers(top)] registers at the top, [llength $registers(tile)] in the tiles"

# Read the parasitics, each tile's under its instance
puts "flat_timing $::session: reading $spef(tile) six times and $spef(block)"
for {set tile 0} {$tile < 6} {incr tile} {
    quietly "reading $spef(tile)" [list read_spef -path u_tile$tile $spef(tile)]
}
quietly "reading $spef(block)" [list read_spef $spef(block)]

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
quietly "reading $sdc" [list read_sdc $sdc]

# Read the top's parasitics again, since a port load set after a SPEF is timed wrongly until it is read again
quietly "reading $spef(block)" [list read_spef $spef(block)]

# Check the annotation
# A net that crosses a tile's edge is split over two SPEF files, of which OpenSTA keeps the one read last, so
# it reads as partly annotated. The top's file is read last for the longer half. Any other loaded net
# must be annotated whole, and one that is not fails the check once the paths are reported.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set faults {}
set boundary 0
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        continue
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
        set levels [list [level $driver]]
        set edges [[lindex [[sta::find_pin $driver] vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend levels [level [get_full_name [$edge to_pin]]]
            }
        }
        $edges finish
        if {$partial eq "" && [llength $levels] > 1} {
            lappend faults "$driver unannotated"
        }
    } elseif {[regexp {^  (\S.*)$} $line -> load]} {
        if {[llength [lsort -unique $levels]] > 1} {
            incr boundary
        } else {
            lappend faults "$driver to $load unannotated"
        }
    }
}
if {$faults ne ""} {
    puts "flat_timing $::session: [llength $faults] unannotated, first [lrange $faults 0 4]; timing them anyway"
}

# Report the worst paths, and those that cross a tile's edge either way
set report $out/${mode}_$corner.rpt
puts "flat_timing $::session: timing, paths in $report"
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 3 > $report
set worst [worst_slack -$side]
set crossing {}
foreach {label from to} {"top to tile" top tile "tile to top" tile top} {
    set ends [find_timing_paths -from $registers($from) -to $registers($to) -path_delay $side -group_path_count 1]
    set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : "none"}]
    lappend crossing "$label [expr {[llength $ends] ? [format %.3f $slack] : $slack}]"
    report_checks -from $registers($from) -to $registers($to) -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -digits 3 >> $report
}

# Summarize
if {$worst > 1e30} {
    fail "no constrained path"
}
set verdict [expr {$worst < 0 || $faults ne "" ? "FAIL" : "PASS"}]
puts [format "flat_timing %s %s: WNS %.3f ns, TNS %.3f ns, %s ns, %d loads across tile edges partly annotated, %d other nets unannotated: %s" \
    $::session [dict get {max setup min hold} $side] $worst [total_negative_slack -$side] [join $crossing " ns, "] \
    $boundary [llength $faults] $verdict]
exit [expr {$verdict eq "FAIL"}]
