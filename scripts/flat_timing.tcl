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
        # Join the halves of the nets across the tiles' edges
        # OpenSTA keeps only one file's network for a net that two SPEF files describe. Every such net is
        # therefore written whole to a file of its own, which the sessions read last.
        foreach {level folder} $spef_dirs {
            set files [glob -nocomplain -directory $folder ${corner}_*.spef]
            if {[llength $files] != 1} {
                fail "expected one ${corner}_*.spef in $folder, found [llength $files]"
            }
            set spef($level) [lindex $files 0]
        }
        puts "flat_timing: joining the nets across the tiles' edges at $corner"
        set stitch [list python3 [file join [file dirname [info script]] stitch_spef.py] $spef(block) $spef(tile) \
            $out/stitched_$corner.spef]
        if {[catch {exec {*}$stitch 2>@1} text]} {
            puts $text
            fail "joining the nets at $corner"
        }
        puts $text

        set pipes {}
        foreach mode {func shift bist capture} {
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
    puts "flat_timing: [expr {$failed ? "FAIL in $failed of 8 sessions" : "PASS"}], logs and paths in $out"
    exit [expr {$failed > 0}]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set ::session "$mode $corner"
set side [dict get {slow max fast min} $corner]

# Check the inputs
# Read the standard cells from the flow's platform copy and the SRAM from the kit, as sign-off does. The kit's
# own cell library is a later revision that times the same paths tens of picoseconds apart.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib]
set sdc constraints/tau_block_$mode.sdc
set spef(stitched) $out/stitched_$corner.spef
foreach file [list {*}$libs $tile_netlist $block_netlist $sdc {*}[dict values $spef_dirs] $spef(stitched)] {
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

# Read the parasitics, each tile's under its instance and the joined nets last
puts "flat_timing $::session: reading $spef(tile) six times, $spef(block) and $spef(stitched)"
for {set tile 0} {$tile < 6} {incr tile} {
    quietly "reading $spef(tile)" [list read_spef -path u_tile$tile $spef(tile)]
}
quietly "reading $spef(block)" [list read_spef $spef(block)]
quietly "reading $spef(stitched)" [list read_spef $spef(stitched)]

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
quietly "reading $sdc" [list read_sdc $sdc]

# Read the top's parasitics again, since a port load set after a SPEF is timed wrongly until it is read again
quietly "reading $spef(block)" [list read_spef $spef(block)]
quietly "reading $spef(stitched)" [list read_spef $spef(stitched)]

# Check that every loaded net is annotated whole
# The report lists a driver alone when its net has no parasitics, and with the loads that its network
# misses when the net is partly annotated. Either kind fails the check once the paths are reported.
set annotation $out/${mode}_$corner.annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set channel [open $annotation w]
puts -nonewline $channel $text
close $channel
set partial {}
set unannotated {}
set missing 0
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
        continue
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
        if {$kind ne ""} {
            lappend partial $driver
            continue
        }
        set edges [[lindex [[sta::find_pin $driver] vertices] 0] out_edge_iterator]
        set loaded 0
        while {[$edges has_next]} {
            incr loaded [expr {[[$edges next] role] eq "wire"}]
        }
        $edges finish
        if {$loaded} {
            lappend unannotated $driver
        }
    } elseif {[regexp {^  (\S.*)$} $line]} {
        incr missing
    }
}
if {$partial ne ""} {
    puts "flat_timing $::session: [llength $partial] nets partly annotated, $missing loads missing, drivers [lrange $partial 0 4]"
}
if {$unannotated ne ""} {
    puts "flat_timing $::session: [llength $unannotated] loaded nets unannotated, drivers [lrange $unannotated 0 4]"
}
if {$partial ne "" || $unannotated ne ""} {
    puts "flat_timing $::session: timing them anyway, every driver in $annotation"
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
set verdict [expr {$worst < 0 || $partial ne "" || $unannotated ne "" ? "FAIL" : "PASS"}]
puts [format "flat_timing %s %s: WNS %.3f ns, TNS %.3f ns, %s ns, %d nets partly annotated, %d loaded nets unannotated: %s" \
    $::session [dict get {max setup min hold} $side] $worst [total_negative_slack -$side] [join $crossing " ns, "] \
    [llength $partial] [llength $unannotated] $verdict]
exit [expr {$verdict eq "FAIL"}]
