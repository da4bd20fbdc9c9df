# Port timing figures

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts "figures $::session: FAIL: $message"
    exit 1
}

# Run a command and fail on any error, or on any warning that it prints
proc quietly {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$status || [regexp -line {^(Warning|Error).*$} $text line]} {
        fail "$label: [expr {$status ? $message : $line}]"
    }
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

set ::session "?"
set role [setting ROLE]
set level [setting LEVEL]
set sdc [setting SDC]
set libs [setting LIBS]
set figures [setting FIGURES]
set ::session "$level $role [file rootname [file tail $sdc]]"
foreach file [list {*}$libs $sdc] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

# Read the design
# The layout is timed flat from its database, the view inside a wrapper that brings every pin of the view
# out to a port of the same name, so that the level's own constraints apply to both.
foreach file $libs {
    quietly "reading $file" [list read_liberty $file]
}
if {$role eq "layout"} {
    set odb [setting ODB]
    set spef [setting SPEF]
    foreach file [list $odb $spef] {
        if {![file isfile $file]} {
            fail "missing $file"
        }
    }
    puts "figures $::session: reading $odb and $spef"
    quietly "reading $odb" [list read_db $odb]
    quietly "reading $spef" [list read_spef $spef]
} elseif {$role eq "view"} {
    set view [setting VIEW]
    puts "figures $::session: reading $view"
    quietly "reading $view" [list read_liberty $view]

    # Write the wrapper from the view's pins
    set text [read_file $view]
    if {[string first "cell (\"$level\")" $text] < 0} {
        fail "no cell $level in $view"
    }
    set ranges {}
    foreach {match name from to} [regexp -all -inline {type \("?(\w+)"?\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
        dict set ranges $name "\[$from:$to\]"
    }
    set ports {}
    set bus ""
    foreach line [split $text "\n"] {
        if {[regexp {^    bus\("?([^")]+)"?\) \{} $line -> bus]} {
            continue
        }
        if {$bus ne "" && [regexp {^      bus_type : "?(\w+)"?;} $line -> type]} {
            if {![dict exists $ranges $type]} {
                fail "bus $bus of $view has the unknown type $type"
            }
            set range [dict get $ranges $type]
        } elseif {$bus ne "" && [regexp {^      direction : (\w+);} $line -> direction]} {
            lappend ports $bus $direction $range
            set bus ""
        } elseif {[regexp {^    pin\("?([^")\[]+)"?\) \{} $line -> pin]} {
            set scalar $pin
        } elseif {[info exists scalar] && [regexp {^      direction : (\w+);} $line -> direction]} {
            lappend ports $scalar $direction ""
            unset scalar
        }
    }
    if {![llength $ports]} {
        fail "no pins read from $view"
    }
    set names {}
    set declarations {}
    set connections {}
    foreach {name direction range} $ports {
        lappend names $name
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper [file rootname $figures].v
    set channel [open $wrapper w]
    puts $channel "module view_top ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $level u_view ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    quietly "reading $wrapper" [list read_verilog $wrapper]
    quietly "linking $wrapper" {link_design view_top}
    puts "figures $::session: [llength $names] pins of $level brought out"
} else {
    fail "ROLE must be layout or view, not $role"
}

# Read the mode's constraints
# The ports count from the clock's edge at its source, not from a register's arrival, because the view
# has no register. The budgets are replaced by zero delays and the uncertainty by zero, which leaves each
# figure the level's own, and the clock is propagated as in sign-off.
set ::clock_tree_built 0
quietly "reading $sdc" [list source $sdc]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "expected one clock in $sdc, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set ::clock_name [get_full_name $clock]
set period [sta::time_sta_ui [$clock period]]
set sources [$clock sources]
set inputs {}
foreach port [all_inputs] {
    set pin [sta::get_port_pin_error pin $port]
    if {[sta::pin_direction $pin] eq "input" && $pin ni $sources} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set_input_delay -clock $::clock_name 0 $inputs
set_output_delay -clock $::clock_name 0 $outputs
set_clock_uncertainty 0 $clock

# Check the annotation
# Drivers without a load (the tree's dummy loads, an unread port) have nothing to annotate.
if {$role eq "layout"} {
    quietly "reading $spef" [list read_spef $spef]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
        fail "cannot read report_parasitic_annotation"
    }
    set faults {}
    set unloaded 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            continue
        }
        if {[regexp {^  (\S.*)$} $line -> load]} {
            lappend faults "load $load"
        } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
            set pin [sta::find_pin $driver]
            if {$pin eq "NULL"} {
                set pin [sta::get_port_pin_error pin [get_ports $driver]]
            }
            set loads 0
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    if {[[$edges next] role] eq "wire"} {
                        incr loads
                    }
                }
                $edges finish
            }
            if {$partial ne "" || $loads > 0} {
                lappend faults "driver $driver"
            } else {
                incr unloaded
            }
        }
    }
    if {[llength $faults]} {
        fail "[llength $faults] pins not annotated from $spef, first [lrange $faults 0 3]"
    }
    puts "figures $::session: every loaded net annotated, $unloaded drivers without a load"
}

# Find the derates that the constraints set on cell delays
set sdc_copy [file rootname $figures].sdc
write_sdc -no_timestamp $sdc_copy
set derates {}
foreach line [split [read_file $sdc_copy] "\n"] {
    if {[regexp {^set_timing_derate(.*) -(early|late) ([0-9.]+)$} $line -> kinds side value] && ($kinds eq "" || [string match "*-cell_delay*" $kinds])} {
        dict set derates $side $value
    }
}
if {[dict size $derates] != 2} {
    fail "no early and late cell derate in $sdc"
}

# Collect the figures at each port
# An output gives its earliest and latest arrival from the clock's edge, an input the time that its data
# must arrive by for setup and may change after for hold. Each is taken for a rising and a falling data edge,
# over the paths that start from the rising clock edge.
proc extreme {port edge side what} {
    set best ""
    foreach vertex [[sta::get_port_pin_error pin $port] vertices] {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {[\^v](min|max) (\S+) \^ } [$path tag] -> mark clock] || $clock ne $::clock_name} {
                continue
            }
            set time [sta::time_sta_ui [$path $what]]
            if {abs($time) > 1e6} {
                continue
            }
            set later [expr {($side eq "max") == ($what eq "arrival")}]
            if {$best eq "" || ($later ? $time > $best : $time < $best)} {
                set best $time
            }
        }
        $paths finish
    }
    return $best
}

sta::find_requireds

# Leave out the ports that the mode holds constant, which carry no timing
set inputs [lmap port $inputs {
    if {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $port]] in {0 1}} continue
    set port
}]
puts "figures $::session: timing [llength $inputs] inputs and [llength $outputs] outputs"
set channel [open $figures w]
dict for {side value} $derates {
    puts $channel [join [list derate $side $value] "\t"]
}
set count 0
foreach port $outputs {
    foreach edge {rise fall} {
        foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
            set time [extreme $port $edge $side arrival]
            if {$time ne ""} {
                puts $channel [join [list figure [get_full_name $port] $edge $figure [format %.6f $time]] "\t"]
                incr count
            }
        }
    }
}
foreach port $inputs {
    foreach edge {rise fall} {
        set required [extreme $port $edge max required]
        if {$required ne ""} {
            puts $channel [join [list figure [get_full_name $port] $edge setup [format %.6f [expr {$period - $required}]]] "\t"]
            incr count
        }
        set required [extreme $port $edge min required]
        if {$required ne ""} {
            puts $channel [join [list figure [get_full_name $port] $edge hold [format %.6f $required]] "\t"]
            incr count
        }
    }
}
puts $channel end
close $channel
if {$count == 0} {
    fail "no figure found"
}
puts "figures $::session: $count figures in $figures"
