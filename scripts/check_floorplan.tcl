# Floorplan and scan targets

set failures 0

proc report {name figure target pass} {
    puts "check $name: $figure against $target: [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        incr ::failures
    }
}

# Run one check, so that an error in it fails that check and the rest still run
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "check $name: cannot run ($message): FAIL"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc open_database {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    puts "Read $path ([$block getName])"
    return $block
}

# Find the register cells of the Liberty files
# Clock gates hold a latch but are no registers, so they are left out.
proc register_cells {files} {
    set registers {}
    foreach file $files {
        set channel [open $file]
        set cell ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {[regexp {^\s*(ff|latch|ff_bank|latch_bank)\s*\(} $line]} {
                dict set registers $cell 1
            } elseif {[regexp {clock_gating_integrated_cell} $line]} {
                dict set registers $cell 0
            }
        }
        close $channel
    }
    return [dict keys [dict filter $registers value 1]]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

proc is_spare_cell {inst} {
    return [string match spare_* [$inst getName]]
}

# Tell whether a pin's net is driven by a tie cell and reaches no port
proc tie_driven {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
    return [expr {[llength [$net getBTerms]] == 0 && [llength $drivers] == 1 &&
        [string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]}]
}

# Check the spare flops of a level apart from its registers
# A spare flop counts as off the chains only if no traced chain passes it and its SCD is tied, so
# that the check holds before the chains are stitched.
proc check_spare_flops {name flops on_chain enable_nets} {
    set chained {}
    set enabled {}
    set clocked {}
    foreach inst $flops {
        if {[dict exists $on_chain $inst] || ![tie_driven [$inst findITerm SCD]]} {
            lappend chained [$inst getName]
        }
        set enable [$inst findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] in $enable_nets} {
            lappend enabled [$inst getName]
        }
        if {![tie_driven [$inst findITerm CLK]]} {
            lappend clocked [$inst getName]
        }
    }
    report $name \
        "[llength $flops] spare flops, [llength $chained] on a chain or with SCD untied, [llength $enabled] with SCE on scan_enable, [llength $clocked] with CLK not driven by a tie cell" \
        "none on a chain, on scan_enable or clocked" [expr {$chained eq "" && $enabled eq "" && $clocked eq ""}]
    foreach {label names} [list "on a chain" $chained "on scan_enable" $enabled "clocked" $clocked] {
        foreach item [lrange $names 0 9] {
            puts "  spare flop $label: $item"
        }
    }
}

proc layer_name {level} {
    return [[$::tech findRoutingLayer $level] getName]
}

proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $name"
    }
    return [$layer getRoutingLevel]
}

# Parse a flow layer range such as Metal2-Metal4
proc layer_range {setting} {
    if {![regexp {^(\w+)-(\w+)$} $setting -> bottom top]} {
        error "unparsed layer range '$setting'"
    }
    return [list [routing_level $bottom] [routing_level $top]]
}

# Find the edge of the die that a port's pin shapes touch
proc pin_edge {block bterm} {
    set die [$block getDieArea]
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            if {$edge ni $edges} {
                lappend edges $edge
            }
        }
    }
    if {$edges eq ""} {
        return unplaced
    }
    return [join $edges +]
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [$box getTechLayer]
        }
    }
    return $layers
}

# Find the edge of a macro that its signal pins sit on
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[$inst getName] has no signal pins"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_[0-9]+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# List the nets reached from a net through buffers
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set output [buffer_output $inst]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# List the scan inputs, scan outputs and macro scan inputs that a net reaches
proc scan_sinks {net} {
    set sinks {}
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_macro $inst] && [string match {scan_in*} $pin]} {
                lappend sinks [list macro $inst $pin]
            } elseif {$pin eq "SCD"} {
                lappend sinks [list flop $inst $pin]
            }
        }
        foreach bterm [$reached getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend sinks [list port $bterm [$bterm getName]]
            }
        }
    }
    return $sinks
}

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow one chain from its scan input port to the port that ends it
# Returns a dict: flops (in chain order), macros crossed, end port, length in dbu and any fault.
proc trace_chain {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [dict create flops {} macros {} end {} length 0 fault "no net on $port"]
    }
    set net [$bterm getNet]
    set location [port_location $bterm]
    set flops {}
    set macros {}
    set seen {}
    set length 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set names [lmap sink $sinks {lindex $sink 2}]
            return [dict create flops $flops macros $macros end {} length $length \
                fault "[$net getName] reaches [llength $sinks] scan sinks ($names)"]
        }
        lassign [lindex $sinks 0] kind object pin
        if {$kind eq "port"} {
            lassign $location x y
            lassign [port_location $object] next_x next_y
            incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
            return [dict create flops $flops macros $macros end $pin length $length fault ""]
        }
        if {[dict exists $seen $object]} {
            return [dict create flops $flops macros $macros end {} length $length fault "loop at [$object getName]"]
        }
        dict set seen $object 1
        lassign $location x y
        lassign [inst_location $object] next_x next_y
        incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set location [list $next_x $next_y]
        if {$kind eq "macro"} {
            lappend macros "[$object getName]/$pin"
            set output [$object findITerm [string map {scan_in scan_out} $pin]]
        } else {
            lappend flops $object
            set output [$object findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return [dict create flops $flops macros $macros end {} length $length \
                fault "[$object getName] drives no scan net"]
        }
        set net [$output getNet]
    }
}

# Count the signal wire shapes on or above a routing level, and the wires looked at
proc signal_wires_from {block level} {
    set decoder [odb::dbWireDecoder]
    set wires 0
    set above 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        incr wires
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } else {
                set layer [$decoder getLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $level} {
                incr above
            }
        }
    }
    return [list $wires $above]
}

# Find the routing levels that the supply wires use
proc supply_levels {block} {
    set levels {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                dict set levels [$layer getRoutingLevel] 1
            }
        }
    }
    return [lsort -integer [dict keys $levels]]
}

# Choose the levels
# CHECK_LEVELS can name one level, for a test on that level's database alone.
set check_levels {tau_tile tau_block}
if {[info exists env(CHECK_LEVELS)]} {
    set check_levels $env(CHECK_LEVELS)
}
if {$check_levels eq "" || [llength [lsearch -all -inline -not -regexp $check_levels {^tau_(tile|block)$}]] > 0} {
    puts "Floorplan check: CHECK_LEVELS '$check_levels' must list tau_tile, tau_block or both: FAIL"
    exit 1
}
puts "Floorplan check: levels $check_levels"

# Read the flow settings
foreach level $check_levels {
    run_check ${level}_settings {
        source flow/$level/setup.tcl
        set settings($level,layers) $::signal_layers
        set settings($level,libs) $::libs(slow)
        puts "Flow settings of $level: signal layers $::signal_layers"
    }
}

set tile_path build/tau_tile/place.odb
if {[info exists env(TILE_DB)]} {
    set tile_path $env(TILE_DB)
}
set block_path build/tau_block/floorplan.odb
if {[info exists env(BLOCK_DB)]} {
    set block_path $env(BLOCK_DB)
}

# Tile
if {"tau_tile" in $check_levels} {
    run_check tile_database {
        set block [open_database $tile_path]
        set tech [[$block getDataBase] getTech]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set core [$block getCoreArea]
    }
}

if {[info exists block] && [$block getName] eq "tau_tile"} {
    run_check tile_utilization {
        set area 0.0
        set placed 0
        set unplaced 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
                [string match *decap* [$master getName]]} {
                continue
            }
            if {![is_placed $inst]} {
                incr unplaced
                continue
            }
            incr placed
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set utilization [expr {100.0 * $area / $core_area}]
        report tile_utilization \
            [format "%.1f%% (%d cells, %.0f um2 over %.0f um2, %d unplaced)" $utilization $placed $area $core_area $unplaced] \
            "45% to 56% with none unplaced" [expr {$utilization >= 45.0 && $utilization <= 56.0 && $unplaced == 0}]
    }

    run_check tile_aspect {
        set aspect [expr {double([$die dx]) / [$die dy]}]
        report tile_aspect [format "%.3f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]] "0.95 to 1.05" \
            [expr {$aspect >= 0.95 && $aspect <= 1.05}]
    }

    run_check tile_layer_settings {
        lassign [layer_range $settings(tau_tile,layers)] bottom top
        set stored [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
        report tile_layer_settings "flow $settings(tau_tile,layers), database levels [join $stored -]" \
            "Metal1 to Metal4 with Metal4 on top in both" \
            [expr {$bottom >= 1 && $top == 4 && [lindex $stored 0] >= 1 && [lindex $stored 1] == 4}]
    }

    # Check signal pins on the spine edge
    run_check tile_signal_pins {
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr count
            set edge [pin_edge $block $bterm]
            set layers [pin_layers $bterm]
            set vertical [expr {[llength $layers] > 0}]
            foreach layer $layers {
                if {[$layer getDirection] ne "VERTICAL" || [$layer getRoutingLevel] > 4} {
                    set vertical 0
                }
            }
            if {$edge ne "south" || !$vertical} {
                lappend wrong "[$bterm getName] $edge [lmap layer $layers {$layer getName}]"
            }
        }
        report tile_signal_pins "[expr {$count - [llength $wrong]}] of $count on the south edge on a vertical layer up to Metal4" \
            "all" [expr {$count > 0 && [llength $wrong] == 0}]
        foreach item [lrange $wrong 0 9] {
            puts "  misplaced pin $item"
        }
    }

    # Check supply pins as horizontal Metal5 straps
    run_check tile_supply_pins {
        set shapes 0
        set wrong 0
        set nets {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    incr shapes
                    dict set nets [$bterm getName] 1
                    if {[[$box getTechLayer] getName] ne "Metal5" || [$box getDX] <= [$box getDY]} {
                        incr wrong
                    }
                }
            }
        }
        report tile_supply_pins "$shapes shapes on [lsort [dict keys $nets]], $wrong not horizontal Metal5" \
            "horizontal Metal5 on VDD and VSS" [expr {$wrong == 0 && [lsort [dict keys $nets]] eq {VDD VSS}}]
    }

    run_check tile_wire_layers {
        lassign [signal_wires_from $block 5] wires above
        set levels [supply_levels $block]
        report tile_wire_layers \
            "$above signal shapes on Metal5 or above in $wires routed nets, grid on [lmap level $levels {layer_name $level}]" \
            "none above Metal4, grid up to Metal5" [expr {$above == 0 && [lindex $levels end] == 5}]
    }

    # Trace the scan chains
    # Spare flops are counted apart, so that any other register off the chains still fails.
    run_check tile_scan_chains {
        set registers [register_cells $settings(tau_tile,libs)]
        set sequential {}
        set spare_flops {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $registers} {
                continue
            }
            if {[is_spare_cell $inst]} {
                lappend spare_flops $inst
            } else {
                lappend sequential $inst
            }
        }
        set ports [lsort [lmap bterm [$block getBTerms] {
            expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
        }]]
        set on_chain {}
        set faults {}
        set total_length 0
        set counts {}
        set ends {}
        foreach port $ports {
            set chain [trace_chain $block $port]
            set expected [string map {scan_in scan_out} $port]
            if {[dict get $chain fault] ne ""} {
                lappend faults "$port: [dict get $chain fault]"
            } elseif {[dict get $chain end] ne $expected} {
                lappend faults "$port ends at [dict get $chain end]"
            }
            foreach inst [dict get $chain flops] {
                dict set on_chain $inst 1
            }
            lappend counts [llength [dict get $chain flops]]
            lappend ends [lindex [dict get $chain flops] end]
            set total_length [expr {$total_length + [dict get $chain length]}]
            puts [format "  %s: %d flops, %.0f um" $port [llength [dict get $chain flops]] [um [dict get $chain length]]]
        }
        set off_chain 0
        set not_scan 0
        foreach inst $sequential {
            if {[$inst findITerm SCD] eq "NULL"} {
                incr not_scan
            } elseif {![dict exists $on_chain $inst]} {
                incr off_chain
            }
        }
        report tile_scan_chains \
            "[llength $ports] chains of [join $counts { and }] flops, [llength $sequential] registers besides [llength $spare_flops] spare flops, $not_scan not scan, $off_chain off chain" \
            "2 chains, scan_in\[j\] to scan_out\[j\], every register on one" \
            [expr {[llength $ports] == 2 && $faults eq "" && $not_scan == 0 && $off_chain == 0 && [llength $sequential] > 0}]
        foreach fault [lrange $faults 0 9] {
            puts "  chain fault $fault"
        }

        # Bound the chain length by twice the flop pitch for every flop
        # A chain stitched in location order stays near this. A chain in random order is about ten times longer.
        set flops [llength $sequential]
        set bound [expr {2.0 * $flops * [$core dx] / sqrt(max($flops, 1))}]
        report tile_scan_length [format "%.0f um" [um $total_length]] \
            [format "%.0f um (2 x %d x %.1f um)" [um $bound] $flops [um [expr {[$core dx] / sqrt(max($flops, 1))}]]] \
            [expr {$total_length > 0 && $total_length <= $bound}]
    }

    # Check that every scan enable comes from scan_enable
    run_check tile_scan_enable {
        set port [$block findBTerm scan_enable]
        set nets [buffered_nets [$port getNet]]
        set wrong 0
        foreach inst $sequential {
            set enable [$inst findITerm SCE]
            if {$enable ne "NULL" && [$enable getNet] ni $nets} {
                incr wrong
            }
        }
        report tile_scan_enable "$wrong scan flops with SCE off scan_enable" "0" [expr {$wrong == 0}]
    }

    run_check tile_spare_flops {
        check_spare_flops tile_spare_flops $spare_flops $on_chain [buffered_nets [[$block findBTerm scan_enable] getNet]]
    }

    run_check tile_sync_chain_end {
        set first_stages [lmap inst $sequential {
            expr {[regexp {sync.*stage\\?\[0\\?\]} [$inst getName]] ? $inst : [continue]}
        }]
        set at_end [lmap inst $first_stages {expr {$inst in $ends ? [$inst getName] : [continue]}}]
        report tile_sync_chain_end "[llength $first_stages] synchronizer first stages, [llength $at_end] ending a chain" \
            "none ending a chain" [expr {[llength $at_end] == 0}]
    }
} elseif {[info exists block]} {
    report tile_database "[$block getName] in $tile_path" "tau_tile" 0
}
# Drop the tile's lists, so that a block check which cannot run never reads them
unset -nocomplain block spare_flops on_chain

# Block
if {"tau_block" in $check_levels} {
    run_check block_database {
        set block [open_database $block_path]
        set tech [[$block getDataBase] getTech]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
    }
}

if {[info exists block] && [$block getName] eq "tau_block"} {
    run_check block_aspect {
        set aspect [expr {double([$die dx]) / [$die dy]}]
        report block_aspect [format "%.3f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]] "1.8 to 2.2" \
            [expr {$aspect >= 1.8 && $aspect <= 2.2}]
    }

    # Find the macros
    run_check block_macros {
        set srams {}
        set tiles {}
        set outside {}
        foreach inst [$block getInsts] {
            if {![is_macro $inst]} {
                continue
            }
            if {[regexp {^u_sram([0-7])\.} [$inst getName] -> link]} {
                dict set srams $link $inst
            } elseif {[regexp {^u_tile([0-5])$} [$inst getName] -> column]} {
                dict set tiles $column $inst
            }
            set box [$inst getBBox]
            if {![is_placed $inst] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
                lappend outside [$inst getName]
            }
        }
        report block_macros "[dict size $srams] SRAMs, [dict size $tiles] tiles, [llength $outside] outside the die ($outside)" \
            "u_sram0..7 and u_tile0..5 inside the die" \
            [expr {[dict size $srams] == 8 && [dict size $tiles] == 6 && $outside eq ""}]
    }

    run_check block_sram_orientation {
        set wrong {}
        dict for {link inst} $srams {
            if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
                lappend wrong "u_sram$link [$inst getOrient]"
            }
        }
        report block_sram_orientation "[expr {8 - [llength $wrong]}] of 8 turned ($wrong)" "R90, R270, MXR90 or MYR90" \
            [expr {[dict size $srams] == 8 && $wrong eq ""}]
    }

    # Pair each SRAM whose pins face east with the next one east whose pins face west
    run_check block_sram_pairs {
        set pairs {}
        set paired {}
        dict for {link inst} $srams {
            if {[macro_pin_edge $inst] ne "east"} {
                continue
            }
            set box [$inst getBBox]
            set partner {}
            dict for {other candidate} $srams {
                set other_box [$candidate getBBox]
                if {[macro_pin_edge $candidate] ne "west" || [$other_box xMin] <= [$box xMax] ||
                    [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
                    continue
                }
                if {$partner eq "" || [$other_box xMin] < $partner_west} {
                    set partner $other
                    set partner_west [$other_box xMin]
                }
            }
            if {$partner ne ""} {
                set channel [um [expr {$partner_west - [$box xMax]}]]
                lappend pairs [format "u_sram%d|u_sram%d %.2f um" $link $partner $channel]
                lappend paired $link $partner
                if {$channel < 60.0 || $channel > 100.0} {
                    lappend paired bad
                }
            }
        }
        set unique [lsort -unique [lsearch -all -inline -not $paired bad]]
        report block_sram_pairs "[llength $pairs] pairs facing across channels ([join $pairs {, }])" \
            "4 pairs covering all 8 across 60 to 100 um" \
            [expr {[llength $pairs] == 4 && [llength $unique] == 8 && [llength $paired] == 8}]
    }

    run_check block_sram_west {
        set sram_east [tcl::mathfunc::max {*}[lmap inst [dict values $srams] {[$inst getBBox] xMax}]]
        set tile_west [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] {[$inst getBBox] xMin}]]
        report block_sram_west [format "SRAMs end at x %.2f um, tiles start at x %.2f um" [um $sram_east] [um $tile_west]] \
            "SRAMs west of every tile" [expr {$sram_east <= $tile_west}]
    }

    # Check tile rows against the spine at mid-height
    run_check block_tile_rows {
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        set wrong {}
        dict for {column inst} $tiles {
            set box [$inst getBBox]
            set edge [macro_pin_edge $inst]
            if {$column >= 3} {
                set good [expr {[$inst getOrient] eq "R0" && [$box yMin] >= $middle && $edge eq "south"}]
            } else {
                set good [expr {[$inst getOrient] eq "MX" && [$box yMax] <= $middle && $edge eq "north"}]
            }
            if {!$good} {
                lappend wrong "u_tile$column [$inst getOrient] pins $edge [box_um $box]"
            }
        }
        report block_tile_rows "[expr {6 - [llength $wrong]}] of 6 in place" \
            "u_tile3..5 R0 above and u_tile0..2 MX below mid-height, pins facing it" \
            [expr {[dict size $tiles] == 6 && $wrong eq ""}]
        foreach item $wrong {
            puts "  misplaced tile $item"
        }
    }

    # Check the plain channels between tiles
    run_check block_tile_channels {
        set blockages [lmap blockage [$block getBlockages] {
            expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
        }]
        set cells {}
        foreach inst [$block getInsts] {
            if {![is_macro $inst] && [is_placed $inst]} {
                lappend cells $inst
            }
        }
        set widths {}
        set faults {}
        foreach row {{0 1 2} {3 4 5}} {
            foreach west [lrange $row 0 1] east [lrange $row 1 2] {
                set west_box [[dict get $tiles $west] getBBox]
                set east_box [[dict get $tiles $east] getBBox]
                set x1 [$west_box xMax]
                set x2 [$east_box xMin]
                set y1 [expr {max([$west_box yMin], [$east_box yMin])}]
                set y2 [expr {min([$west_box yMax], [$east_box yMax])}]
                lappend widths [format "%.2f" [um [expr {$x2 - $x1}]]]
                if {$x2 <= $x1 || $y2 <= $y1} {
                    lappend faults "u_tile$west|u_tile$east do not face each other"
                    continue
                }
                if {$x2 - $x1 > 30 * $dbu} {
                    lappend faults "u_tile$west|u_tile$east width [um [expr {$x2 - $x1}]] um"
                }
                set covered 0
                foreach box $blockages {
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    lappend faults "u_tile$west|u_tile$east without a placement blockage"
                }
                foreach inst $cells {
                    set box [$inst getBBox]
                    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                        lappend faults "u_tile$west|u_tile$east holds [$inst getName]"
                    }
                }
            }
        }
        report block_tile_channels "widths [join $widths {, }] um, [llength $faults] faults" \
            "at most 30 um, blocked, no cells" [expr {[llength $widths] == 4 && $faults eq ""}]
        foreach fault [lrange $faults 0 9] {
            puts "  channel fault $fault"
        }
    }

    # Check port sides
    run_check block_pin_sides {
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr count
            set name [$bterm getName]
            switch -glob $name {
                link_* { set side west }
                cand_* { set side east }
                enable - bist_* - scan_* - clk - rst_n { set side south }
                default { set side "no rule" }
            }
            set edge [pin_edge $block $bterm]
            if {$edge ne $side} {
                lappend wrong "$name on $edge, wanted $side"
            }
        }
        report block_pin_sides "[expr {$count - [llength $wrong]}] of $count on their side" \
            "link_* west, cand_* east, enable, bist_*, scan_*, clk, rst_n south" [expr {$count > 0 && $wrong eq ""}]
        foreach item [lrange $wrong 0 9] {
            puts "  misplaced pin $item"
        }
    }

    # Check layers
    # The routing layers are stored in the database from placement on, so a floorplan has none yet.
    run_check block_layer_settings {
        lassign [layer_range $settings(tau_block,layers)] bottom top
        set stored [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
        set stored_good [expr {[lindex $stored 1] <= 0 || ([lindex $stored 0] >= 1 && [lindex $stored 1] == 5)}]
        set stored_text [expr {[lindex $stored 1] <= 0 ? "not yet set" : "levels [join $stored -]"}]
        report block_layer_settings "flow $settings(tau_block,layers), database $stored_text" \
            "Metal1 to Metal5 with Metal5 on top" [expr {$bottom >= 1 && $top == 5 && $stored_good}]
    }

    run_check block_pin_layers {
        set wrong {}
        foreach bterm [$block getBTerms] {
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            set layers [pin_layers $bterm]
            foreach layer $layers {
                if {$supply ? [$layer getName] ne "TopMetal1" : [$layer getRoutingLevel] > 5} {
                    lappend wrong "[$bterm getName] [$layer getName]"
                }
            }
            if {$supply && $layers eq ""} {
                lappend wrong "[$bterm getName] without shapes"
            }
        }
        report block_pin_layers "[llength $wrong] pin shapes off their layers ([lrange $wrong 0 4])" \
            "signals on Metal1 to Metal5, supplies on TopMetal1" [expr {$wrong eq ""}]
    }

    run_check block_wire_layers {
        lassign [signal_wires_from $block 6] wires above
        set levels [supply_levels $block]
        report block_wire_layers \
            "$above signal shapes on TopMetal1 or above in $wires routed nets, grid on [lmap level $levels {layer_name $level}]" \
            "none above Metal5, grid up to TopMetal1" [expr {$above == 0 && [lindex $levels end] == 6}]
    }

    # Check the grid's straps
    # The grid is horizontal Metal5 straps and vertical TopMetal1 straps on both nets. Via landings and
    # rails are shorter or narrower than any strap, so they do not count.
    run_check block_supply_straps {
        set counts {}
        foreach net_name {VDD VSS} {
            dict set counts $net_name {Metal5 0 TopMetal1 0}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        continue
                    }
                    set layer [[$box getTechLayer] getName]
                    set long [expr {$layer eq "Metal5" ? [$box getDX] : [$box getDY]}]
                    set wide [expr {$layer eq "Metal5" ? [$box getDY] : [$box getDX]}]
                    if {$layer in {Metal5 TopMetal1} && $long >= 10 * $dbu && $wide >= 1.0 * $dbu} {
                        dict set counts $net_name $layer [expr {[dict get $counts $net_name $layer] + 1}]
                    }
                }
            }
        }
        set missing {}
        dict for {net_name layers} $counts {
            dict for {layer count} $layers {
                if {$count == 0} {
                    lappend missing "$net_name $layer"
                }
            }
        }
        report block_supply_straps \
            "VDD [dict get $counts VDD Metal5] on Metal5 and [dict get $counts VDD TopMetal1] on TopMetal1, VSS [dict get $counts VSS Metal5] and [dict get $counts VSS TopMetal1]" \
            "horizontal Metal5 and vertical TopMetal1 straps on VDD and VSS" [expr {$missing eq ""}]
    }

    # Check that nothing uses TopMetal2, the macros' own shapes included
    run_check block_top_metal2 {
        set level [routing_level TopMetal2]
        lassign [signal_wires_from $block $level] - shapes
        if {$level in [supply_levels $block]} {
            incr shapes
        }
        foreach bterm [$block getBTerms] {
            foreach layer [pin_layers $bterm] {
                if {[$layer getRoutingLevel] >= $level} {
                    incr shapes
                }
            }
        }
        set masters {}
        foreach inst [$block getInsts] {
            if {[is_macro $inst]} {
                dict set masters [$inst getMaster] 1
            }
        }
        foreach master [dict keys $masters] {
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level} {
                    incr shapes
                }
            }
        }
        report block_top_metal2 "$shapes shapes" "none on TopMetal2" [expr {$shapes == 0}]
    }

    # Check the chains where they are stitched
    # Block chains are stitched at placement, so a floorplan database is checked for the synchronizer's
    # flops alone. Spare flops are left out of the stitched count, because their SCD is tied from the
    # start.
    run_check block_scan_chains {
        set registers [register_cells $settings(tau_block,libs)]
        set sequential {}
        set spare_flops {}
        set stitched 0
        foreach inst [$block getInsts] {
            if {[is_macro $inst] || [[$inst getMaster] getName] ni $registers} {
                continue
            }
            if {[is_spare_cell $inst]} {
                lappend spare_flops $inst
                continue
            }
            lappend sequential $inst
            set scan_input [$inst findITerm SCD]
            if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
                incr stitched
            }
        }
        set on_chain {}
        set first_stages [lmap inst $sequential {
            expr {[regexp {^u_reset_sync\.stage\\?\[0\\?\]} [$inst getName]] ? $inst : [continue]}
        }]
        if {$stitched == 0} {
            report block_scan_chains "not stitched yet, [llength $first_stages] first stage of u_reset_sync found, [llength $spare_flops] spare flops apart" \
                "u_reset_sync first stage present for stitching" [expr {[llength $first_stages] == 1}]
        } else {
            set ends {}
            set faults {}
            for {set port 0} {$port < 16} {incr port} {
                set chain [trace_chain $block "scan_in\[$port\]"]
                foreach inst [dict get $chain flops] {
                    dict set on_chain $inst 1
                }
                lappend ends [lindex [dict get $chain flops] end]
                set expected {}
                if {$port >= 4} {
                    set tile [expr {($port - 4) / 2}]
                    set expected [list "u_tile$tile/scan_in\[[expr {($port - 4) % 2}]\]"]
                }
                if {[dict get $chain fault] ne ""} {
                    lappend faults "scan_in\[$port\]: [dict get $chain fault]"
                } elseif {[dict get $chain end] ne "scan_out\[$port\]" || [dict get $chain macros] ne $expected} {
                    lappend faults "scan_in\[$port\] through {[dict get $chain macros]} to [dict get $chain end]"
                }
                puts [format "  scan_in\[%d\]: %d flops, through {%s}" $port [llength [dict get $chain flops]] \
                    [dict get $chain macros]]
            }
            set off_chain 0
            foreach inst $sequential {
                if {![dict exists $on_chain $inst]} {
                    incr off_chain
                }
            }
            set at_end [lmap inst $first_stages {expr {$inst in $ends ? [$inst getName] : [continue]}}]
            report block_scan_chains \
                "16 chains, [llength $faults] faults, $off_chain of [llength $sequential] registers off chain besides [llength $spare_flops] spare flops, [llength $at_end] synchronizer first stages ending a chain" \
                "tiles on scan_in\[4+2t+j\], every register on a chain, u_reset_sync first stage inside a chain" \
                [expr {$faults eq "" && $off_chain == 0 && [llength $first_stages] == 1 && $at_end eq ""}]
            foreach fault [lrange $faults 0 9] {
                puts "  chain fault $fault"
            }
        }
    }

    run_check block_spare_flops {
        check_spare_flops block_spare_flops $spare_flops $on_chain [buffered_nets [[$block findBTerm scan_enable] getNet]]
    }
} elseif {[info exists block]} {
    report block_database "[$block getName] in $block_path" "tau_block" 0
}

if {$failures > 0} {
    puts "Floorplan check: $failures checks failed"
    exit 1
}
puts "Floorplan check: every check passed on [join $check_levels { and }]"
