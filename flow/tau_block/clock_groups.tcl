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
    array unset ::behind_gate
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
    array unset ::behind_gate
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

# Return the source nets and arrivals whose arrival plus a delay comes nearest a due time, best first
# Distance costs 0.5 ns a millimetre. Full nets and excluded nets are left out, and so are sources
# whose wire would cross a macro while any other source is free.
proc rank_sources {pin_x pin_y due delay {exclude {}} {count 1}} {
    set ranked {}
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
            lappend ranked [list $cost $net $arrival]
        }
        if {[llength $ranked]} {
            break
        }
        puts [format "No free clock source reaches (%.1f, %.1f) without crossing a macro" $pin_x $pin_y]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lrange $entry 1 2}]
}

proc pick_source {pin_x pin_y due delay {exclude {}}} {
    set best [lindex [rank_sources $pin_x $pin_y $due $delay $exclude] 0]
    if {$best eq ""} {
        flow_fail [format "clock: no clock source left for the pin at (%.1f, %.1f)" $pin_x $pin_y]
    }
    incr ::clock_loads([lindex $best 0])
    return $best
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
    remove_unloaded $net
}

proc remove_unloaded {net} {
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
# left alone, since gates' clocks run ahead on purpose. The arrivals are judged against the mean of
# every register unless another target is given.
proc redrive_leaves {corner {mean ""}} {
    sta::worst_slack_cmd max
    if {$mean eq ""} {
        set mean [mean_clock_arrival clk $corner]
    }
    array unset ::behind_gate
    set moved 0
    if {![info exists ::removed_buffers]} {
        set ::removed_buffers {}
    }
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

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Return the register, gate and macro clock pins that a net reaches through buffers
# The tree builder's dummy loads (clkload*, inverters) and antenna diodes are not sinks.
proc branch_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Split pins into groups whose members lie within a link distance of another member
proc pin_clusters {iterms link} {
    set count [llength $iterms]
    set places [lmap iterm $iterms {pin_center $iterm}]
    for {set i 0} {$i < $count} {incr i} {
        set root($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $places $i] x0 y0
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $places $j] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) > $link} {
                continue
            }
            set a $i
            while {$root($a) != $a} {
                set a $root($a)
            }
            set b $j
            while {$root($b) != $b} {
                set b $root($b)
            }
            set root($a) $b
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set a $i
        while {$root($a) != $a} {
            set a $root($a)
        }
        dict lappend groups $a [lindex $iterms $i]
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
}

proc pin_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Put a cell with its centre on a point, in microns, for the legalizer to finish
proc move_center {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Place each clock gate among its registers, with a copy for each further group of them
# Registers that lie within the link distance of one another form a group. The gate moves to the
# centroid of its largest group, and every other group gets a copy of the gate on the same clock,
# enable and test enable, at that group's centroid, so that no gated wire has to run between the
# groups. The SRAM read gates stay beside their B_CLK pins, where placement put them.
proc place_clock_gates {link} {
    set block [ord::get_db_block]
    set copies 0
    foreach gate [clock_gates] {
        set name [$gate getName]
        if {[string match u_sram*.u_read_gate.u_cell $name]} {
            continue
        }
        set output [[$gate findITerm GCLK] getNet]
        set sinks [branch_sinks $output]
        foreach iterm $sinks {
            if {[$iterm getNet] ne $output} {
                flow_fail "clock: $name reaches [[$iterm getInst] getName] through a buffer before the tree"
            }
        }
        set groups [pin_clusters $sinks $link]
        lassign [pin_center [$gate findITerm CLK]] old_x old_y
        set index 0
        foreach group $groups {
            lassign [pin_centroid $group] x y
            if {$index == 0} {
                move_center $gate $x $y
                puts [format "Clock gate %s: %d of %d registers, moved %.0f um to (%.1f, %.1f)" $name \
                    [llength $group] [llength $sinks] [expr {abs($x - $old_x) + abs($y - $old_y)}] $x $y]
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$output getName]_clone$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $net
                }
                move_center $copy $x $y
                incr copies
                puts [format "Clock gate %s: copy %s for %d registers at (%.1f, %.1f)" $name [$copy getName] \
                    [llength $group] $x $y]
            }
            incr index
        }
    }
    puts "Placed the clock gates among their registers, with $copies copies"
}

# Return a gate's clock arrival and the mean arrival of the sinks behind it
proc gate_arrivals {gate corner} {
    set values {}
    foreach iterm [branch_sinks [[$gate findITerm GCLK] getNet]] {
        set arrival [clock_arrival [sta_pin $iterm] $corner]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        flow_fail "clock: no arrival behind [$gate getName] at $corner"
    }
    return [list [clock_arrival [sta_pin [$gate findITerm CLK]] $corner] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Hang each clock gate, through a buffer beside it, on the free tree net that clocks its branch at a target
# The tree builder clocks the gates from a tree of their own, whose arrivals spread over 1 ns and take
# no account of the depth of each gate's branch. Each gate's clock is due its branch delay, from its
# clock pin to the mean of its sinks, before the target. The gates' own tree is removed as it empties.
# Return how far ahead of the target a gate's branch is due
# The SRAM's read access takes 6.94 ns of the 8.32 ns period at the slow corner, and the read gate's
# branch and the capture registers' gated branch part at the clock root, so the derates count on both
# whole clock paths. Balanced to the same target within 0.1 ns each, u_sram6 missed setup by 0.135 ns
# into its capture registers, so the read gates run 0.3 ns early. That early edge also clocks the
# write port, whose data come from registers beside the bank.
proc gate_lead {gate} {
    if {[string match *.u_read_gate.u_cell* [$gate getName]]} {
        return 0.3
    }
    return 0.0
}

proc hang_clock_gates {corner target} {
    sta::worst_slack_cmd max
    set dues {}
    foreach gate [clock_gates] {
        lassign [gate_arrivals $gate $corner] clock branch
        lappend dues $gate [expr {$target - [gate_lead $gate] - ($branch - $clock)}]
    }
    foreach {gate due} $dues {
        lassign [pin_center [$gate findITerm CLK]] x y
        lassign [pick_source $x $y $due 0.15] source arrival
        set output [add_clock_buffer [$gate getName]_clock_buffer sg13g2_buf_8 $source $x $y]
        redrive [$gate findITerm CLK] $output
    }
    puts "Hung [expr {[llength $dues] / 2}] clock gates on the free tree"
}

# Drive a clock buffer again from the free net that brings its load nearest a due time
# The delay through the buffer and its input wire is measured on the present source. A source whose
# result lies within the tolerance of the due time is kept.
proc choose_source {buffer load due corner {tolerance 0.0}} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    set arrival [clock_arrival [sta_pin $load] $corner]
    if {abs($arrival - $due) <= $tolerance} {
        return 0
    }
    set delay [expr {$arrival - [clock_arrival [sta_pin [net_driver $source]] $corner]}]
    incr ::clock_loads($source) -1
    lassign [pick_source {*}[pin_center $input] $due $delay] chosen chosen_arrival
    if {$chosen eq $source} {
        return 0
    }
    incr ::clock_loads($source)
    redrive $input $chosen
    puts [format "%s: %.3f ns against %.3f ns due, now driven from %s (%.3f ns) through %.3f ns" \
        [$buffer getName] $arrival $due [$chosen getName] $chosen_arrival $delay]
    return 1
}

proc choose_gate_sources {corner target {tolerance 0.0}} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set moved 0
    foreach gate [clock_gates] {
        set buffer [$block findInst [$gate getName]_clock_buffer]
        if {$buffer eq "NULL"} {
            flow_fail "clock: [$gate getName] has no clock buffer"
        }
        lassign [gate_arrivals $gate $corner] clock branch
        set due [expr {$target - [gate_lead $gate] - $branch + $clock}]
        incr moved [choose_source $buffer [$gate findITerm CLK] $due $corner $tolerance]
    }
    puts "Drove $moved clock gates again"
    return $moved
}

# Return each tile's and lone register's clock buffer with its load pin and due time
# A tile's pin is due the tile's latency before the target, and a lone register at the target.
proc tuned_buffers {corner target} {
    set block [ord::get_db_block]
    set entries {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "tau_tile"} {
            set buffer [$block findInst ${name}_clock_buffer]
            if {$buffer eq "NULL"} {
                flow_fail "clock: $name has no clock buffer"
            }
            lappend entries $buffer [sta_pin [$inst findITerm clk]] [expr {$target - $::tile_latency($corner)}]
        } elseif {[string match *_local_clock_buffer $name]} {
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend entries $inst [sta_pin $iterm] $target
                }
            }
        }
    }
    return $entries
}

# Try the best few sources for each tile's and lone register's buffer and keep the one that brings its
# load nearest the due time
# A tile's source is often a trunk net 0.5 to 1.5 mm away, and the delay of such a wire into the
# buffer changed from 0.03 to 0.46 ns between candidates in a trial, which no fixed rate predicts. Each
# candidate is therefore connected in turn and timed on placement estimates, and the change it makes
# is added to the arrival measured on the present parasitics. No two buffers share a source, because a
# second tile's buffer and wire slowed the first by up to 0.17 ns.
proc try_buffer_sources {corner target {tolerance 0.0} {count 6}} {
    sta::worst_slack_cmd max
    set entries [tuned_buffers $corner $target]
    set presents {}
    set taken {}
    foreach {buffer load due} $entries {
        lappend presents [clock_arrival $load $corner]
        lappend taken [[$buffer findITerm A] getNet]
    }
    estimate_parasitics -placement
    set moved 0
    foreach {buffer load due} $entries present $presents {
        if {abs($present - $due) <= $tolerance} {
            continue
        }
        set input [$buffer findITerm A]
        set source [$input getNet]
        sta::worst_slack_cmd max
        set base [clock_arrival $load $corner]
        set delay [expr {$base - [clock_arrival [sta_pin [net_driver $source]] $corner]}]
        incr ::clock_loads($source) -1
        set best [list $source [expr {abs($present - $due)}] $present]
        set others [lsearch -all -inline -not -exact $taken $source]
        foreach candidate [rank_sources {*}[pin_center $input] $due $delay $others $count] {
            set net [lindex $candidate 0]
            if {$net eq $source} {
                continue
            }
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set predicted [expr {$present + [clock_arrival $load $corner] - $base}]
            if {abs($predicted - $due) < [lindex $best 1]} {
                set best [list $net [expr {abs($predicted - $due)}] $predicted]
            }
        }
        lassign $best chosen error predicted
        $input disconnect
        $input connect $chosen
        incr ::clock_loads($chosen)
        if {$chosen ne $source} {
            incr ::clock_loads($source)
            remove_unloaded $source
            set index [lsearch -exact $taken $source]
            set taken [lreplace $taken $index $index $chosen]
            incr moved
            puts [format "%s: %.3f ns against %.3f ns due, now driven from %s, %.3f ns expected" \
                [$buffer getName] $present $due [$chosen getName] $predicted]
        }
        estimate_parasitics -placement
    }
    puts "Drove $moved tile and lone register buffers again"
    return $moved
}

# Return the mean arrival of a group of sinks at a corner
proc group_mean {group corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin [dict get [sink_groups] $group] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Report each clock gate's branch against a target
proc report_clock_gates {corner target} {
    sta::worst_slack_cmd max
    puts [format "%-56s %5s %8s %8s %8s %8s" gate sinks clock branch off slew]
    foreach gate [clock_gates] {
        lassign [gate_arrivals $gate $corner] clock branch
        set sinks [branch_sinks [[$gate findITerm GCLK] getNet]]
        set slew 0.0
        foreach iterm $sinks {
            set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
        }
        puts [format "%-56s %5d %8.3f %8.3f %8.3f %8.3f" [$gate getName] [llength $sinks] $clock $branch \
            [expr {$branch - $target}] $slew]
    }
}

# Clock each lone far register with its neighbours, or else from a buffer of its own
# The tree builder hung u_collector.output_valid on a branch buffer 2.4 mm away, while the collector's
# other free registers 30 to 200 um from it share two leaves. A buffer halfway along that wire left it
# 0.578 ns after the mean in run 17. A copy of the nearest leaf left it 0.607 ns before the mean in a
# trial, because the global-route stage drove that leaf again while the copy kept the old net, and a
# buffer of its own, tuned on estimated delays, was 0.7 ns off in the second global-route round of
# another. Such a register therefore joins the leaf net of its nearest free neighbour within the
# reach that has room, and follows that leaf through every later change. A register with no such
# neighbour gets a buffer beside it, hung on the free net due 0.15 ns before the target, and tuned
# with the tiles' buffers.
proc nearest_leaf_net {iterm reach} {
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance $reach
    foreach pin [all_registers -clock_pins] {
        set other [sta::sta_to_db_pin $pin]
        set net [$other getNet]
        if {$other eq $iterm || $net eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]
            || [behind_gate [get_nets -of_objects $pin]]} {
            continue
        }
        lassign [pin_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

proc clock_lone_registers {corner target limit reach} {
    sta::worst_slack_cmd max
    set joined 0
    set buffered 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {tau_tile RM_IHPSG13_2P_512x32_c2_bm_bist}} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || [behind_gate [get_nets -of_objects $pin]]} {
            continue
        }
        lassign [pin_center $iterm] x y
        lassign [pin_center $driver] driver_x driver_y
        set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$length <= $limit} {
            continue
        }
        set leaf [nearest_leaf_net $iterm $reach]
        if {$leaf ne ""} {
            redrive $iterm $leaf
            puts [format "%s: %.0f um from its driver, now on its neighbours' leaf net %s" \
                [get_full_name $pin] $length [$leaf getName]]
            incr joined
            continue
        }
        lassign [pick_source $x $y $target 0.15] source arrival
        set output [add_clock_buffer [[$iterm getInst] getName]_local_clock_buffer sg13g2_buf_4 $source $x $y]
        redrive $iterm $output
        puts [format "%s: %.0f um from its driver, now behind a buffer of its own on %s (%.3f ns)" \
            [get_full_name $pin] $length [$source getName] $arrival]
        incr buffered
    }
    puts "Lone far registers: $joined joined a neighbour's leaf, $buffered buffered"
}

# Give each register clock pin whose edge is slower than a limit a buffer of its own
# The tree builder hangs a few lone registers straight on trunk nets, where the last few hundred um of
# the trunk wire reach them with over 200 ps of slew at the typical corner. A buffer beside the
# register takes the wire and adds about 0.1 ns to its arrival.
proc buffer_slow_clock_pins {limit} {
    sta::worst_slack_cmd max
    set count 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master in {tau_tile RM_IHPSG13_2P_512x32_c2_bm_bist} || [get_property $pin slew_max] <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [llength [$net getITerms]] == 2} {
            continue
        }
        lassign [pin_center $iterm] x y
        set slew [get_property $pin slew_max]
        set output [add_clock_buffer [[$iterm getInst] getName]_clock_buffer sg13g2_buf_4 $net $x $y]
        redrive $iterm $output
        puts [format "%s: clock slew %.3f ns on %s, now behind a buffer of its own" [get_full_name $pin] $slew [$net getName]]
        incr count
    }
    puts "Buffered $count slow register clock pins"
    return $count
}
