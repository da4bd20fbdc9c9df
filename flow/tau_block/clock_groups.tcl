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
