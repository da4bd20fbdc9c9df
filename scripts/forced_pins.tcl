# Forced SRAM pin screen

proc fail {message} {
    puts "forced_pins $::mode $::corner: FAIL: $message"
    exit 1
}

foreach name {MODE CORNER SCREEN_DB SCREEN_SPEF SCREEN_OUT TILE_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::mode ? ; set ::corner ?
        fail "$name is not set"
    }
}
set ::mode $::env(MODE)
set ::corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
    $::env(TILE_VIEWS)/tau_tile_$corner.lib]
set spef $::env(SCREEN_SPEF)/$corner_name.spef
set sdc constraints/tau_block_$::mode.sdc
foreach file [list {*}$libs $::env(SCREEN_DB) $spef $sdc] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# Load the layout as sign-off times it
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(SCREEN_DB)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
set block [ord::get_db_block]

# Return the spare gate of a pin and the places of its output and of the pin
proc gate_place {sram name iterm} {
    set gate [[ord::get_db_block] findInst spare_${sram}_[string tolower $name]]
    if {$gate eq "NULL"} {
        fail "no spare gate spare_${sram}_[string tolower $name]"
    }
    set output [[$gate findITerm Y] getBBox]
    set box [$iterm getBBox]
    return [list [$gate getName] \
        [ord::dbu_to_microns [expr {([$output xMin] + [$output xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$output yMin] + [$output yMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Report each forced pin
set pins {A_MEN B_MEN A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN}
set out [open $::env(SCREEN_OUT) w]
puts $out [join {mode corner pin net driver driver_cell fanout net_cap_pf slew_rise slew_fall clock_slew setup_slack hold_slack \
    gate gate_x gate_y pin_x pin_y} \t]
set count 0
for {set sram 0} {$sram < 8} {incr sram} {
    set macro [$block findInst u_sram$sram.u_macro]
    if {$macro eq "NULL"} {
        fail "no macro u_sram$sram.u_macro"
    }
    foreach name $pins {
        set iterm [$macro findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "u_sram$sram.u_macro/$name has no net"
        }
        set driver ""
        set driver_cell ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]/[[$other getMTerm] getName]
                set driver_cell [[[$other getInst] getMaster] getName]
            }
        }
        if {$driver eq ""} {
            set driver [join [lmap bterm [$net getBTerms] {$bterm getName}] ,]
            set driver_cell port
        }
        set fanout [expr {[llength [$net getITerms]] - ($driver_cell eq "port" ? 0 : 1)}]
        set pin [get_pins u_sram$sram.u_macro/$name]
        set clock_name [expr {[string match A_* $name] ? ([string match *BIST* $name] ? "A_BIST_CLK" : "A_CLK") \
            : ([string match *BIST* $name] ? "B_BIST_CLK" : "B_CLK")}]
        set clock_slew [get_property [get_pins u_sram$sram.u_macro/$clock_name] slew_max]
        if {![regexp {Total capacitance:\s+([0-9.eE+-]+)} [sta::redirect_string_begin; report_net -digits 5 [$net getName]; sta::redirect_string_end] -> cap]} {
            set cap NA
        }
        puts $out [join [list $::mode $::corner u_sram$sram.u_macro/$name [$net getName] $driver $driver_cell $fanout $cap \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $clock_slew \
            [get_property $pin slack_max] [get_property $pin slack_min] {*}[gate_place $sram $name $iterm]] \t]
        incr count
    }
}
close $out
puts "forced_pins $::mode $::corner: $count pins written to $::env(SCREEN_OUT)"

# Report the scan_mode nets
# The port's input buffer and the buffers after it drive these nets, which the forcing taps.
if {$::mode eq "func" && $::corner eq "slow"} {
    set out [open [file rootname $::env(SCREEN_OUT)]_scan_mode.tsv w]
    puts $out [join {net driver driver_cell driver_x driver_y fanout net_cap_pf loads} \t]
    set pending [list [[$block findBTerm scan_mode] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver port
        set driver_cell port
        lassign {0 0} x y
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
                set driver_cell [[$inst getMaster] getName]
                lassign [$inst getLocation] x y
                continue
            }
            lappend loads [$inst getName]/[[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        if {![regexp {Total capacitance:\s+([0-9.eE+-]+)} [sta::redirect_string_begin; report_net -digits 5 [$net getName]; sta::redirect_string_end] -> cap]} {
            set cap NA
        }
        puts $out [join [list [$net getName] $driver $driver_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [llength $loads] $cap [join $loads ,]] \t]
    }
    close $out
    puts "forced_pins $::mode $::corner: scan_mode nets written"
}
