# Block clock arrivals

# Read the tile's own clock latency from its timing views
# A view written from a tile with a built tree gives the insertion as the clock pin's clock tree path,
# and the top must clock the tile that much ahead of its own registers. A view written before the
# tree has a minimum path of zero, because its registers were timed on an ideal clock, and its
# maximum is not an insertion delay, so such a view counts as zero.
proc tile_clock_latency {corner} {
    set view [lsearch -inline $::libs($corner) */tau_tile_*.lib]
    set channel [open $view]
    set text [read $channel]
    close $channel
    set found {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
        if {![regexp $pattern $text -> value]} {
            flow_fail "clock: no ${side}_clock_tree_path on the clock pin in $view"
        }
        dict set found $side $value
    }
    if {[dict get $found min] <= 0.0} {
        puts "Tile view $view has no built tree, latency taken as 0"
        return 0.0
    }
    return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# TILE_CLOCK_LATENCY (corner and ns pairs) stands in for the views in a trial of the routed tile's
# figures before its views exist.
proc read_tile_latency {} {
    foreach corner $::corners {
        if {[info exists ::env(TILE_CLOCK_LATENCY)] && [dict exists $::env(TILE_CLOCK_LATENCY) $corner]} {
            set ::tile_latency($corner) [dict get $::env(TILE_CLOCK_LATENCY) $corner]
        } else {
            set ::tile_latency($corner) [tile_clock_latency $corner]
        }
        puts [format "Tile clock latency (%s): %.3f ns" $corner $::tile_latency($corner)]
    }
}

# Return the mean arrival of a clock pin's rising edge at a corner, in ns
proc clock_arrival {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
        return ""
    }
    return [expr {[dict get $arrivals clk $corner] * 1e9}]
}

# Return 1 for a clock net that lies behind a clock gate
proc behind_gate {net} {
    if {[info exists ::behind_gate($net)]} {
        return $::behind_gate($net)
    }
    set result 0
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_slgcp* [get_property $cell ref_name]]} {
            set result 1
        } else {
            set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set result [behind_gate [get_nets -of_objects $inputs]]
            }
        }
    }
    set ::behind_gate($net) $result
    return $result
}

# Report the arrivals of each group of sinks
# Tile registers are the tile's pin plus the tile's own latency.
proc sink_groups {} {
    set groups [dict create]
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {$master eq "tau_tile"} {
            dict lappend groups "tile pins" [get_pins $name/clk]
        } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
            dict lappend groups "SRAM B_CLK" [get_pins $name/B_CLK]
            foreach pin {A_CLK A_BIST_CLK B_BIST_CLK} {
                dict lappend groups "SRAM free pins" [get_pins $name/$pin]
            }
        } elseif {[string match sg13g2_slgcp* $master]} {
            dict lappend groups "clock gates" [get_pins $name/CLK]
        } elseif {[string match sg13g2_*dfrbp* $master]} {
            set pin [get_pins $name/CLK]
            if {[behind_gate [get_nets -of_objects $pin]]} {
                dict lappend groups "gated registers" $pin
            } else {
                dict lappend groups "free registers" $pin
            }
        }
    }
    return $groups
}

proc report_sink_groups {} {
    sta::worst_slack_cmd max
    set groups [sink_groups]
    dict set groups "tile registers" [dict get $groups "tile pins"]
    puts [format "%-16s %6s %-6s %8s %8s %8s %8s" group sinks corner min mean max spread]
    foreach group {"free registers" "gated registers" "clock gates" "SRAM free pins" "SRAM B_CLK" "tile pins" "tile registers"} {
        foreach corner $::corners {
            set extra [expr {$group eq "tile registers" ? $::tile_latency($corner) : 0.0}]
            set values {}
            foreach pin [dict get $groups $group] {
                set arrival [clock_arrival $pin $corner]
                if {$arrival ne ""} {
                    lappend values [expr {$arrival + $extra}]
                }
            }
            if {![llength $values]} {
                flow_fail "clock: no arrival for $group at $corner"
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "%-16s %6d %-6s %8.3f %8.3f %8.3f %8.3f" $group [llength $values] $corner $low \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
        }
    }
}

# Add a clock buffer driven from a net, placed at a point, and return its output net
proc add_clock_buffer {name master net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the outlines of the SRAMs and tiles in microns
proc macro_boxes {} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    {ord::dbu_to_microns $value}]
            }
        }
    }
    return $::macro_boxes
}

# Return 1 when both L-shaped wires between two points run through a macro
# Placement estimates do not see the SRAMs and tiles. In run 13 the tree builder drove a leaf buffer in
# one SRAM channel from the next channel, and once its wire went round the bank the leaf clocked
# 0.94 ns late.
proc crosses_macro {x0 y0 x1 y1} {
    set first 0
    set second 0
    foreach box [macro_boxes] {
        lassign $box left bottom right top
        if {($x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top)
            || ($x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top)} {
            continue
        }
        set spans_x [expr {min($x0, $x1) < $right && max($x0, $x1) > $left}]
        set spans_y [expr {min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
        if {($y0 > $bottom && $y0 < $top && $spans_x) || ($x1 > $left && $x1 < $right && $spans_y)} {
            set first 1
        }
        if {($x0 > $left && $x0 < $right && $spans_y) || ($y1 > $bottom && $y1 < $top && $spans_x)} {
            set second 1
        }
    }
    return [expr {$first && $second}]
}

# Collect the free clock buffer outputs with their arrival, place and number of loads
proc collect_clock_sources {corner} {
    sta::worst_slack_cmd max
    set ::clock_sources {}
    array unset ::clock_loads
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [behind_gate [get_nets -of_objects [get_pins $name/X]]]} {
            continue
        }
        set arrival [clock_arrival [get_pins $name/X] $corner]
        if {$arrival ne ""} {
            lappend ::clock_sources [list $net $arrival [pin_center $output]]
            set ::clock_loads($net) [expr {[llength [$net getITerms]] - 1}]
        }
    }
}

# Return the source net and its arrival whose arrival plus a delay comes nearest a due time
# Distance costs 0.5 ns a millimetre. Full nets and excluded nets are left out, and so are sources
# whose wire would cross a macro while any other source is free.
proc pick_source {pin_x pin_y due delay {exclude {}}} {
    set best ""
    foreach allow_crossing {0 1} {
        foreach candidate $::clock_sources {
            lassign $candidate net arrival place
            lassign $place x y
            if {$::clock_loads($net) >= 8 || $net in $exclude} {
                continue
            }
            if {!$allow_crossing && [crosses_macro $x $y $pin_x $pin_y]} {
                continue
            }
            set cost [expr {abs($arrival + $delay - $due) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y))}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival]
            }
        }
        if {$best ne ""} {
            break
        }
        puts [format "No free clock source reaches (%.1f, %.1f) without crossing a macro" $pin_x $pin_y]
    }
    if {$best eq ""} {
        flow_fail [format "clock: no clock source left for the pin at (%.1f, %.1f)" $pin_x $pin_y]
    }
    incr ::clock_loads([lindex $best 1])
    return [lrange $best 1 2]
}

# Return the clock nets that a buffer drives, directly or through further buffers
proc downstream_nets {inst} {
    set nets {}
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $nets} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Drive a clock input from another net, and remove the buffers left without loads
proc redrive {iterm source} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
    while {$net ne "NULL"} {
        if {[info exists ::clock_loads($net)]} {
            incr ::clock_loads($net) -1
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            return
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        set ::clock_loads($net) 8
        puts "Removed [$inst getName], left without loads"
        lappend ::removed_buffers [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Drive leaf clusters and registers again that sit off the mean arrival or across a macro
# The tree builder hung a few leaf clusters of free registers far from their branch, so they came up to
# 0.9 ns after the mean, and in run 11 one leaf with the port register u_collector.output_valid came
# 0.53 ns before it. Each such leaf buffer, and each register clocked across a macro, is driven from
# the free clock net whose arrival suits it best. Early leaves that clock gates or buffers hang on are
# left alone, since gates' clocks run ahead on purpose.
proc redrive_leaves {corner} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk $corner]
    set moved 0
    set ::removed_buffers {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {$name in $::removed_buffers} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[string match clkbuf_leaf_* $name]} {
            set pin [get_pins $name/A]
        } elseif {[string match sg13g2_*df* $master]} {
            set pin [get_pins $name/CLK]
        } else {
            continue
        }
        if {[behind_gate [get_nets -of_objects $pin]]} {
            continue
        }
        set input [sta::sta_to_db_pin $pin]
        set inst [$input getInst]
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} {
            continue
        }
        lassign [pin_center $input] x y
        set crossing [crosses_macro {*}[pin_center $driver] $x $y]

        # Measure a leaf by the mean of its registers and a register by its own arrival
        set flops_only 1
        if {[string match clkbuf_leaf_* $name]} {
            set arrivals {}
            foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
                set arrival [clock_arrival $load $corner]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
                if {![string match sg13g2_*df* [get_property [get_cells -of_objects $load] ref_name]]} {
                    set flops_only 0
                }
            }
            set exclude [downstream_nets $inst]
        } else {
            set arrivals [clock_arrival $pin $corner]
            set exclude {}
            if {!$crossing} {
                continue
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        set excess [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {$excess < 0 && !$flops_only} {
            set excess 0.0
        }
        if {!$crossing && $excess < 0.25 && $excess > -0.3} {
            continue
        }

        set due [expr {[clock_arrival $pin $corner] - $excess}]
        lassign [pick_source $x $y $due 0.0 $exclude] source source_arrival
        redrive $input $source
        incr moved
        puts [format "%s: %.3f ns off the mean%s, now driven from %s (%.3f ns)" $name $excess \
            [expr {$crossing ? " across a macro" : ""}] [$source getName] $source_arrival]
    }
    puts "Drove $moved leaf buffers and registers again"
    return $moved
}
