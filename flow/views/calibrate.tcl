# Timing view calibration

namespace eval views {}

# Read the modes of a level from its sign-off configuration
proc views::modes {level} {
    set path signoff/$level.toml
    if {![file isfile $path]} {
        flow_fail "views: missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match name sdc} [regexp -all -inline {\[\[mode\]\]\s*\nname = "(\w+)"\s*\nsdc = \["([^"]+)"\]} $text] {
        lappend found $name $sdc
    }
    if {![llength $found]} {
        flow_fail "views: no mode read from $path"
    }
    return $found
}

# Time with the libraries that sign-off reads
# Sign-off times both levels with the platform's copy of the cell library (revision 0.1.3), not with the
# kit's (0.1.4). The kit's pins carry a range of capacitance, and on the tile's output paths its earliest
# arrivals are about 2% earlier and its latest 1.5% later. The views must match sign-off's timing.
proc views::use_signoff_libraries {} {
    foreach corner [array names ::libs] {
        set ::libs($corner) [lmap lib $::libs($corner) {
            if {![string match */sg13g2_stdcell/lib/* $lib]} {
                set lib
            } else {
                set copy $::platform/lib/[file tail $lib]
                if {![file isfile $copy]} {
                    flow_fail "views: no platform copy of [file tail $lib] in $::platform/lib"
                }
                set copy
            }
        }]
    }
}

# Leave out the clock port's driving cell while the constraints are read
# write_timing_model adds the delay of that cell to every arc, which would make the level look faster
# for hold at the level above. The sessions that time the layout read the constraints afresh, with it.
proc views::drop_clock_drivers {} {
    rename ::sta::set_drive_cell_cmd ::views::real_drive_cell_cmd
    proc ::sta::set_drive_cell_cmd {args} {
        set port [lindex $args 2]
        foreach clock [sta::all_clocks] {
            foreach pin [$clock sources] {
                if {[sta::get_full_name $pin] eq [sta::get_full_name $port]} {
                    return
                }
            }
        }
        ::views::real_drive_cell_cmd {*}$args
    }
}

# Write the model with every mode's paths
# Case analysis and the path exceptions from the ports are lifted in this session, so that the model
# holds an arc for every path that some mode times. Calibration then gives each arc the worst figure of
# the modes that time it.
proc views::write_model {level corner path} {
    set inputs [all_inputs]
    foreach port $inputs {
        unset_case_analysis $port
    }
    unset_path_exceptions -from $inputs
    write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $path
    puts "Views: wrote the model $path"
}

# Run sessions, a few at a time, each with its own log
proc views::run_sessions {sessions threads} {
    set waiting $sessions
    set running {}
    set failed {}
    while {[llength $waiting] || [dict size $running]} {
        while {[llength $waiting] && [dict size $running] < $threads} {
            set waiting [lassign $waiting session]
            lassign $session log environment command
            puts "Views: starting [file tail $log]"
            set pipe [open |[list env {*}$environment {*}$command 2>@1] r]
            fconfigure $pipe -blocking 0
            dict set running $pipe [list [open $log w] $log [clock seconds]]
            fileevent $pipe readable [list set ::views::event $pipe]
        }
        vwait ::views::event
        set pipe $::views::event
        lassign [dict get $running $pipe] channel log start
        puts -nonewline $channel [read $pipe]
        if {[eof $pipe]} {
            fconfigure $pipe -blocking 1
            dict unset running $pipe
            close $channel
            if {[catch {close $pipe}]} {
                lappend failed $log
                puts "Views: [file tail $log] failed"
            } else {
                puts "Views: [file tail $log] took [expr {[clock seconds] - $start}] s"
            }
        }
    }
    if {[llength $failed]} {
        foreach log $failed {
            puts [exec tail -n 5 $log]
        }
        flow_fail "views: [llength $failed] sessions failed, first $log"
    }
}

# Read a file of figures into {figures {port edge kind} value derates {early value late value}}
proc views::read_figures {path} {
    if {![file isfile $path]} {
        flow_fail "views: missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set figures {}
    set derates {}
    set ended 0
    foreach line [split $text "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            "" {}
            end {
                set ended 1
            }
            derate {
                dict set derates [lindex $fields 1] [lindex $fields 2]
            }
            figure {
                if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
                    flow_fail "views: unparsed line in $path: $line"
                }
                dict set figures [lrange $fields 1 3] [lindex $fields 4]
            }
            default {
                flow_fail "views: unparsed line in $path: $line"
            }
        }
    }
    if {!$ended || ![dict size $figures] || [dict size $derates] != 2} {
        flow_fail "views: $path is incomplete"
    }
    return [list figures $figures derates $derates]
}

# The amount by which a figure of the view must move to meet the layout's, in the figure's own sense
# A later latest output, an earlier earliest output and a larger setup or hold requirement are safe.
proc views::shortfall {kind layout view} {
    return [expr {$kind eq "clock_to_output_min" ? $view - $layout : $layout - $view}]
}

# Shift each arc of a model so that the view meets the layout in every mode
# The clock-to-output table follows the latest paths at the slow corner, where setup is judged, and the
# earliest at the other corners, where hold is. A table moves as a whole, so it keeps the driver's load
# dependence, and the move is divided by the cell derate that the level above will apply to it. Setup and
# hold requirements are not derated above, so they take the difference as it is. Every value is rounded
# to the Liberty file's five decimals on the safe side.
proc views::calibrate {model liberty corner layout view} {
    set side [dict get {slow max fast min typ min} $corner]
    set output_kind clock_to_output_$side
    set shortfalls {}
    foreach mode [dict keys $layout] {
        set derates [dict get $view $mode derates]
        set view_figures [dict get $view $mode figures]
        dict for {key expected} [dict get $layout $mode figures] {
            lassign $key port edge kind
            if {$kind ni [list $output_kind setup hold]} {
                continue
            }
            if {![dict exists $view_figures $key]} {
                flow_fail "views: the model has no arc for $kind of $port ($edge) that the layout times in $mode"
            }
            set move [views::shortfall $kind $expected [dict get $view_figures $key]]
            if {$kind eq $output_kind} {
                set move [expr {$move / [dict get $derates [dict get {max late min early} $side]]}]
            }
            if {![dict exists $shortfalls $key] || $move > [dict get $shortfalls $key]} {
                dict set shortfalls $key $move
            }
        }
    }
    set moves [dict map {key move} $shortfalls {
        expr {[lindex $key 2] eq "clock_to_output_min" ? -$move : $move}
    }]

    # Rewrite the tables
    set channel [open $model]
    set text [read $channel]
    close $channel
    set lines {}
    set pin ""
    set type ""
    set table ""
    set moved 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
                flow_fail "views: $model has a $type arc at $pin, which calibration does not handle"
            }
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values] && $type in {rising_edge setup_rising hold_rising}} {
            set kind [dict get {rising_edge output setup_rising setup hold_rising hold} $type]
            if {$kind eq "output"} {
                set kind $output_kind
            }
            set edge [dict get {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall rise_transition "" fall_transition ""} $table]
            set key [list $pin $edge $kind]
            if {$edge ne "" && [dict exists $moves $key]} {
                set move [dict get $moves $key]
                set round [expr {$kind eq "clock_to_output_min" ? "floor" : "ceil"}]
                set values [lmap value [split $values ,] {
                    format %.5f [expr {[tcl::mathfunc::$round [expr {([string trim $value] + $move) * 1e5}]] / 1e5}]
                }]
                set line "${indent}values(\"[join $values ,]\");"
                dict unset moves $key
                incr moved
            }
        }
        lappend lines $line
    }
    if {[dict size $moves]} {
        flow_fail "views: [dict size $moves] figures found no table in $model, first [lindex [dict keys $moves] 0]"
    }
    set channel [open $liberty w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "Views: $moved tables of $model moved into $liberty"
}

# Check a calibrated view against the layout in every mode
proc views::check {liberty corner layout view} {
    set side [dict get {slow max fast min typ min} $corner]
    set worst 0.0
    set worst_key ""
    set count 0
    foreach mode [dict keys $layout] {
        set view_figures [dict get $view $mode figures]
        dict for {key expected} [dict get $layout $mode figures] {
            set kind [lindex $key 2]
            if {$kind ni [list clock_to_output_$side setup hold]} {
                continue
            }
            if {![dict exists $view_figures $key]} {
                flow_fail "views: $liberty has no figure for $key in $mode"
            }
            set shortfall [views::shortfall $kind $expected [dict get $view_figures $key]]
            incr count
            if {$worst_key eq "" || $shortfall > $worst} {
                set worst $shortfall
                set worst_key "$mode $key"
            }
        }
    }

    # Allow for the timer's single-precision times, which resolve about 4 fs at the 40 ns of the shift mode
    if {$worst > 0.00001} {
        flow_fail [format "views: %s is optimistic by %.4f ns at %s" $liberty $worst $worst_key]
    }
    puts [format "Views: %s meets the layout at %d figures, worst shortfall %.4f ns at %s" $liberty $count [expr {max($worst, 0.0)}] $worst_key]
}

# Write a level's calibrated view at the session's one corner
# The model is timed in every mode against the layout, each in a session of its own, moved onto the
# layout's figures and timed again as a check. The layout sessions read the database and the parasitics
# that this session holds, with the level's own libraries.
proc views::write_liberty {level corner odb spef liberty work} {
    file delete -force $work
    file mkdir $work
    set model $work/${level}_$corner.model.lib
    views::write_model $level $corner $model
    set modes [views::modes $level]
    set libs "LIBS=$::libs($corner)"
    set layout_tool {openroad -no_init -no_splash -exit -threads 1 flow/views/figures.tcl}
    set view_tool {sta -no_init -no_splash -exit -threads 1 flow/views/figures.tcl}

    # Time the layout and the model
    set sessions {}
    foreach {mode sdc} $modes {
        lappend sessions [list $work/layout_$mode.log [list ROLE=layout LEVEL=$level SDC=$sdc $libs ODB=$odb SPEF=$spef \
            FIGURES=$work/layout_$mode.tsv] $layout_tool]
        lappend sessions [list $work/model_$mode.log [list ROLE=view LEVEL=$level SDC=$sdc $libs VIEW=$model \
            FIGURES=$work/model_$mode.tsv] $view_tool]
    }
    views::run_sessions $sessions $::threads

    # Calibrate the model
    set layout {}
    set timed {}
    foreach {mode sdc} $modes {
        dict set layout $mode [views::read_figures $work/layout_$mode.tsv]
        dict set timed $mode [views::read_figures $work/model_$mode.tsv]
    }
    views::calibrate $model $liberty $corner $layout $timed

    # Time the view again and check it
    set sessions {}
    foreach {mode sdc} $modes {
        lappend sessions [list $work/view_$mode.log [list ROLE=view LEVEL=$level SDC=$sdc $libs VIEW=$liberty \
            FIGURES=$work/view_$mode.tsv] $view_tool]
    }
    views::run_sessions $sessions $::threads
    set timed {}
    foreach {mode sdc} $modes {
        dict set timed $mode [views::read_figures $work/view_$mode.tsv]
    }
    views::check $liberty $corner $layout $timed
}
