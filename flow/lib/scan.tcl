# Scan insertion

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm scan_enable] getNet]
    set twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    }

    # Collect flops first, since the loop below replaces instances
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $twins [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    # Replace each flop by its scan twin under the same name
    # The instance keeps the register's name, which the equivalence check relies on.
    foreach inst $flops {
        set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
    }
    puts "Swapped [llength $flops] flops for scan flops"
    return [llength $flops]
}

# Scan flops of the design, spares left out
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops in vertical strips, up one strip and down the next, so that a chain starts and ends
# near the south edge, where its ports are.
proc order_by_strips {flops strip_count} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set per_strip [expr {int(ceil([llength $located] / double($strip_count)))}]
    set ordered {}
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        set members [lrange $located [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach member [lsort -integer $direction -index 1 $members] {
            lappend ordered [lindex $member 2]
        }
    }
    return $ordered
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        flow_fail "scan: [$inst getName] drives nothing"
    }
    return $net
}

# Drive scan_out from the chain's last flop in place of the tie of the RTL
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    $bterm connect $net
}

# Remove the tie and buffers that drove a net which no longer has a load
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Stitch the given flops into chains on scan_in[i]/scan_out[i], balanced by count and split by x.
# Each flop in followers (a dict of follower and leader) is stitched right after its leader, so that
# a synchronizer's first stage never ends a chain and feeds only its second stage.
proc stitch_scan_chains {flops chain_count {first_port 0} {followers {}} {strips_per_chain 4}} {
    set located {}
    foreach inst $flops {
        if {![dict exists $followers $inst]} {
            lappend located [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set located [lsort -integer -index 0 $located]
    set per_chain [expr {int(ceil([llength $located] / double($chain_count)))}]
    set leaders {}
    dict for {follower leader} $followers {
        dict set leaders $leader $follower
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members {}
        foreach member [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
            lappend members [lindex $member 1]
        }
        set ordered {}
        foreach inst [order_by_strips $members $strips_per_chain] {
            lappend ordered $inst
            if {[dict exists $leaders $inst]} {
                lappend ordered [dict get $leaders $inst]
            }
        }
        set port [expr {$first_port + $chain}]

        set previous [port_net "scan_in\[$port\]"]
        foreach inst $ordered {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        drive_scan_out "scan_out\[$port\]" $previous
        puts "Chain $port: [llength $ordered] flops"
    }
}

# Fail if any scan flop's scan input is left open
proc check_scan_chains {} {
    set open 0
    foreach inst [scan_flops] {
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open
        }
    }
    if {$open > 0} {
        flow_fail "scan: $open scan flops have an open scan input"
    }
}
