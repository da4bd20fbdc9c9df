# Stage loading and saving

proc flow_fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    puts "Reading $::sdc"

    # Fail on any warning, so that a constraint which matches nothing stops the flow
    utl::teeStringBegin
    read_sdc $::sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            flow_fail "constraints: $line"
        }
    }

    # Free the scan ports that the mode holds, so that shift and capture paths get hold repair
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports scan_mode]

    source $::platform/setRC.tcl
}

proc load_netlist {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_libraries
    puts "Reading $::netlist"
    read_verilog $::netlist
    link_design $::level
    read_constraints
}

proc load_stage {stage} {
    read_libraries
    puts "Reading $::build/$stage.odb"
    read_db $::build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    puts "Writing $::build/$stage.odb"
    write_db $::build/$stage.odb
    write_verilog $::build/$stage.v
}

proc report_file {name} {
    return $::build/reports/$::env(STAGE)_$name.rpt
}

# Standard cell area over the core area, in percent, with fill left out
proc cell_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    return [expr {100.0 * $area / $core_area}]
}
