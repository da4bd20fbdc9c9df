# Timing views against the layout

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
    puts "compare_views $::level: FAIL: $message"
    exit 1
}

proc read_file {path} {
    if {![file isfile $path]} {
        fail "missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set ::level [setting LEVEL tau_tile]
if {$::level ni {tau_tile tau_block}} {
    fail "LEVEL must be tau_tile or tau_block"
}
set corners [setting CORNERS "slow fast"]
set out [setting VIEW_OUT build/own_checks/compare_views/$::level]
set odb [setting LAYOUT_ODB build/$::level/final.odb]
set spef_dir [setting SPEF_DIR build/signoff/$::level/parasitics]
set views [setting VIEWS [dict get {tau_tile build/tau_tile/abstract tau_block build/views/tau_block} $::level]]
set tile_views [setting TILE_VIEWS build/tau_tile/abstract]
set cover [setting COVER_TIMING [dict get {tau_tile build/signoff/tau_block/timing tau_block none} $::level]]
set threads [setting THREADS 2]
set full_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Tolerance
# The timer holds times in single precision (about 4 fs at the 40 ns of the shift mode), a Liberty file
# rounds to 10 fs, and the views are calibrated on the flow's own extraction, which gives every net the
# capacitance that sign-off's does. Run 15's views differ from their layouts by 0.3 ps at most, while an
# arc that matters is off by tens of picoseconds, so 0.5 ps separates the two.
set tolerance [setting VIEW_TOLERANCE 0.0005]

# Ports that one clock-to-output table must hold
# Each port named here (glob patterns) must be within the tolerance on the other side too, that is, its
# earliest and latest paths must fit one table. Empty by default.
set one_table [setting ONE_TABLE_PORTS ""]

# Read the modes from the level's sign-off configuration
set modes {}
foreach {match name sdc} [regexp -all -inline {\[\[mode\]\]\s*\nname = "(\w+)"\s*\nsdc = \["([^"]+)"\]} [read_file signoff/$::level.toml]] {
    lappend modes $name $sdc
}
if {![llength $modes]} {
    fail "no mode in signoff/$::level.toml"
}

# Check the inputs
# The layout is timed with sign-off's libraries and parasitics, the view as the top's sign-off reads it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set inputs [list $odb]
foreach corner $corners {
    if {![dict exists $full_corner $corner]} {
        fail "unknown corner $corner"
    }
    set libs($corner) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $full_corner $corner].lib]
    if {$::level eq "tau_block"} {
        lappend libs($corner) $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner $corner].lib \
            $tile_views/tau_tile_$corner.lib
    }
    set view($corner) $views/$::level\_$corner.lib
    set spef($corner) [setting [string toupper $corner]_SPEF ""]
    if {$spef($corner) eq ""} {
        set files [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
        if {[llength $files] != 1} {
            fail "expected one ${corner}_*.spef in $spef_dir, found [llength $files]"
        }
        set spef($corner) [lindex $files 0]
    }
    lappend inputs {*}$libs($corner) $view($corner) $spef($corner)
}
foreach {mode sdc} $modes {
    lappend inputs $sdc
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
file mkdir $out
file delete {*}[glob -nocomplain -directory $out *.tsv *.log *.v *.sdc]

# Time the layout and the view in every mode and corner, each in a session of its own
set sessions {}
foreach corner $corners {
    foreach {mode sdc} $modes {
        set common [list LEVEL=$::level SDC=$sdc "LIBS=$libs($corner)"]
        lappend sessions ${mode}_$corner layout [list ROLE=layout {*}$common ODB=$odb SPEF=$spef($corner) \
            FIGURES=$out/layout_${mode}_$corner.tsv] {openroad -no_init -no_splash -exit -threads 1}
        lappend sessions ${mode}_$corner view [list ROLE=view {*}$common VIEW=$view($corner) \
            FIGURES=$out/view_${mode}_$corner.tsv] {sta -no_init -no_splash -exit -threads 1}
    }
}
set failed {}
set running {}
while {[llength $sessions] || [dict size $running]} {
    while {[llength $sessions] && [dict size $running] < $threads} {
        set sessions [lassign $sessions name role environment tool]
        puts "compare_views $::level: timing the $role in [string map {_ " at "} $name]"
        set pipe [open |[list env {*}$environment {*}$tool flow/views/figures.tcl 2>@1] r]
        fconfigure $pipe -blocking 0
        fileevent $pipe readable [list set ::event $pipe]
        dict set running $pipe [list $out/${role}_$name.log ""]
    }
    vwait ::event
    set pipe $::event
    lassign [dict get $running $pipe] log text
    append text [read $pipe]
    dict set running $pipe [list $log $text]
    if {[eof $pipe]} {
        fconfigure $pipe -blocking 1
        set status [catch {close $pipe}]
        dict unset running $pipe
        set channel [open $log w]
        puts -nonewline $channel $text
        close $channel
        set place [string map {_ " at "} [join [lrange [split [file rootname [file tail $log]] _] 1 end] _]]
        if {[regexp -line {^figures [^:]*: (\d+) figures in} $text -> count]} {
            puts "compare_views $::level: [lindex [split [file tail $log] _] 0] in $place: $count figures"
        }
        foreach line [lsearch -all -inline -regexp [split $text "\n"] {^figures .*FAIL}] {
            puts "compare_views $::level: $line"
        }
        if {$status} {
            lappend failed [file tail $log]
        }
    }
}
if {[llength $failed]} {
    fail "[llength $failed] sessions did not finish ([join $failed {, }]), logs in $out"
}

# Read a file of figures into {figures {{port edge kind} value} ratio late/early}
proc figures {path} {
    set found {}
    set derates {}
    set ended 0
    foreach line [split [read_file $path] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            "" {}
            derate {
                if {![string is double -strict [lindex $fields 2]]} {
                    fail "unparsed line in $path: $line"
                }
                dict set derates [lindex $fields 1] [lindex $fields 2]
            }
            end {
                set ended 1
            }
            figure {
                if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
                    fail "unparsed line in $path: $line"
                }
                dict set found [lrange $fields 1 3] [lindex $fields 4]
            }
            default {
                fail "unparsed line in $path: $line"
            }
        }
    }
    if {!$ended} {
        fail "$path has no end line"
    }
    if {![dict size $found]} {
        fail "$path holds no figure"
    }
    if {![dict exists $derates early] || ![dict exists $derates late]} {
        fail "$path gives no early and late derate"
    }
    return [list figures $found ratio [expr {[dict get $derates late] / [dict get $derates early]}]]
}

# Read the top's worst slack of one side at one corner, over its modes
proc top_worst {folder corner side} {
    set worst ""
    set files [glob -nocomplain -directory $folder */[dict get $::full_corner $corner]/sta.tsv]
    if {![llength $files]} {
        fail "no sta.tsv for $corner under $folder"
    }
    foreach path $files {
        if {![regexp -line "^worst\t$side\t(\\S+)$" [read_file $path] -> slack] || ![string is double -strict $slack]} {
            fail "no worst $side slack in $path"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Compare port by port
# A figure is optimistic when the view gives a later earliest output, an earlier latest output, or a
# smaller setup or hold requirement than the layout, and a layout figure that the view lacks fails too.
# Each may be optimistic by the tolerance at most, with one exception. A view's clock-to-output table
# follows the latest paths at the slow corner and the earliest at the others, and the same table serves
# the other side, scaled by the ratio of the two derates. The other side may then be optimistic by what
# the layout's own spread between its earliest and latest path forces on a table that meets the first
# side exactly, and by the tolerance beyond that. A table that is safe on its own side by more than it
# must be hands that surplus on to the other side and fails there.
set binding {slow clock_to_output_max fast clock_to_output_min typ clock_to_output_min}
set other {slow clock_to_output_min fast clock_to_output_max typ clock_to_output_max}
set verdict PASS
puts [format "%-6s %-7s %-20s %6s %10s %10s %10s %10s  %s" mode corner figure ports layout view optimism allowed "worst port"]
foreach corner $corners {
    set residual($corner) ""
    set spread($corner) {}
    set optimism_seen($corner) {}
    foreach {mode sdc} $modes {
        set layout [dict get [figures $out/layout_${mode}_$corner.tsv] figures]
        set timed [figures $out/view_${mode}_$corner.tsv]
        set ratio [dict get $timed ratio]
        set timed [dict get $timed figures]

        # Find each figure's optimism
        set optimism {}
        set missing {}
        dict for {key expected} $layout {
            if {![dict exists $timed $key]} {
                lappend missing $key
                continue
            }
            set value [dict get $timed $key]
            dict set optimism $key [expr {[lindex $key 2] eq "clock_to_output_min" ? $value - $expected : $expected - $value}]
        }
        if {[llength $missing]} {
            puts "compare_views $::level: FAIL: $mode $corner: the view lacks [llength $missing] figures, first [lrange $missing 0 3]"
            set verdict FAIL
        }

        # Require the reset's recovery and removal
        # The tile's registers are released from rst_n through recovery and removal checks, which the view
        # carries as the setup and hold of the pin's rising edge. Both must be in the view and the layout.
        if {$::level eq "tau_tile"} {
            foreach {kind check} {setup recovery hold removal} {
                set key [list rst_n rise $kind]
                if {![dict exists $layout $key] || ![dict exists $timed $key]} {
                    puts "compare_views $::level: FAIL: $mode $corner: no $check figure of rst_n in the layout or the view"
                    set verdict FAIL
                    continue
                }
                puts [format "%-6s %-7s rst_n %-8s layout %.4f ns, view %.4f ns, optimism %.4f ns" $mode $corner $check \
                    [dict get $layout $key] [dict get $timed $key] [dict get $optimism $key]]
            }
        }

        # Judge each kind of figure
        foreach kind {clock_to_output_max clock_to_output_min setup hold} {
            set ports {}
            set worst ""
            dict for {key excess} $optimism {
                lassign $key port edge figure
                if {$figure ne $kind} {
                    continue
                }
                dict set ports $port 1
                set allowed 0.0
                if {$kind eq [dict get $other $corner]} {
                    set first [list $port $edge [dict get $binding $corner]]
                    if {[dict exists $optimism $first]} {
                        set scale [expr {$kind eq "clock_to_output_max" ? $ratio : 1.0 / $ratio}]
                        set allowed [expr {max(0.0, $excess + $scale * [dict get $optimism $first])}]
                    }
                }
                set beyond [expr {$excess - $allowed}]
                if {$worst eq "" || $beyond > [lindex $worst 0]} {
                    set worst [list $beyond $excess $allowed [dict get $layout $key] [dict get $timed $key] "$port $edge"]
                }
                if {$kind eq [dict get $other $corner]} {
                    if {$excess > $tolerance} {
                        dict set spread($corner) "$port $edge" 1
                    }
                    if {![dict exists $optimism_seen($corner) "$port $edge"] \
                            || $excess > [lindex [dict get $optimism_seen($corner) "$port $edge"] 0]} {
                        dict set optimism_seen($corner) "$port $edge" [list $excess "$mode $kind"]
                    }
                    if {$residual($corner) eq "" || $excess > [lindex $residual($corner) 0]} {
                        set residual($corner) [list $excess $kind "$mode $port $edge"]
                    }
                }
            }
            if {$worst eq ""} {
                continue
            }
            lassign $worst beyond excess allowed expected value port
            puts [format "%-6s %-7s %-20s %6d %10.4f %10.4f %10.4f %10.4f  %s" $mode $corner $kind [dict size $ports] \
                $expected $value $excess $allowed $port]
            if {$beyond > $tolerance} {
                puts [format "compare_views %s: FAIL: %s %s: %s optimistic by %.4f ns at %s, %.4f ns beyond what is allowed" \
                    $::level $mode $corner $kind $excess $port $beyond]
                set verdict FAIL
            }
        }
    }
}

# Judge what the other side leaves against the top's slack
# The residual bounds how much later or earlier than the layout the view puts every path through the
# level, so a top whose worst slack on that side exceeds it still meets the layout.
foreach corner $corners {
    if {[llength $one_table]} {
        set held 0
        dict for {key value} $optimism_seen($corner) {
            lassign $key port edge
            set matched 0
            foreach pattern $one_table {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            incr held
            if {[dict exists $spread($corner) "$port $edge"]} {
                puts [format "compare_views %s: FAIL: %s %s: %s %s does not fit one table, optimistic by %.4f ns on the other side" \
                    $::level $corner [lindex $value 1] $port $edge [lindex $value 0]]
                set verdict FAIL
            }
        }
        if {$held == 0} {
            puts "compare_views $::level: FAIL: $corner: no figure of the ports $one_table"
            set verdict FAIL
        } else {
            puts "compare_views $::level: $corner: $held other-side figures of $one_table checked against one table"
        }
    }
    if {$residual($corner) eq ""} {
        continue
    }
    lassign $residual($corner) optimism kind port
    set side [dict get {clock_to_output_min min clock_to_output_max max} $kind]
    set line [format "compare_views %s: %s %s optimistic by at most %.4f ns (%s), %d figures beyond the tolerance" \
        $::level $corner $kind [expr {max($optimism, 0)}] $port [dict size $spread($corner)]]
    if {$cover eq "none"} {
        puts "$line, no level above to judge it against"
        continue
    }
    set slack [top_worst $cover $corner $side]
    if {$optimism >= $slack} {
        puts [format "%s, FAIL: the top's worst %s slack is %.4f ns" $line [dict get {min hold max setup} $side] $slack]
        set verdict FAIL
    } else {
        puts [format "%s, within the top's worst %s slack of %.4f ns" $line [dict get {min hold max setup} $side] $slack]
    }
}
puts "compare_views $::level: $verdict, tolerance [expr {$tolerance * 1000}] ps, views in $views, figures and logs in $out"
exit [expr {$verdict ne "PASS"}]
