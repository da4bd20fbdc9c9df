# Clock insertion delay at port registers

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
    puts "clock_insertion $::session: FAIL: $message"
    exit 1
}

# Run a command and fail on any warning or error that it prints
proc quietly {label command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$status || [regexp -line {^(Warning|Error).*$} $text line]} {
        fail "$label: [expr {$status ? $message : $line}]"
    }
}

set out [setting CLOCK_OUT build/own_checks/clock_insertion]
set spef_dirs [list tile [setting TILE_SPEF build/signoff/tau_tile/parasitics] \
    block [setting BLOCK_SPEF build/signoff/tau_block/parasitics]]
set netlists [list tile [setting TILE_NETLIST build/tau_tile/final.v] block [setting BLOCK_NETLIST build/tau_block/final.v]]
set tile_views [setting TILE_VIEWS build/tau_tile/abstract]
file mkdir $out

# Run each level and corner in a session of its own
if {![info exists ::env(LEVEL)]} {
    set ::session all
    set failed 0
    set pipes {}
    foreach level {tau_tile tau_block} {
        foreach corner {slow typ fast} {
            puts "clock_insertion: starting $level at $corner"
            set command [list env LEVEL=$level CORNER=$corner sta -no_init -no_splash -threads 1 -exit [info script]]
            lappend pipes [open "|$command 2>@1"] ${level}_$corner
        }
    }
    puts [format "%-9s %-6s %-12s %9s %8s %8s %8s %8s %8s %s" level corner registers count mean min max spread offset "limit (ns)"]
    foreach {pipe name} $pipes {
        set text [read $pipe]
        set log [open $out/$name.log w]
        puts -nonewline $log $text
        close $log
        incr failed [catch {close $pipe}]
        puts [join [lsearch -all -inline -regexp [split $text "\n"] {^(tau_|clock_insertion .*(FAIL|mean of))}] "\n"]
    }
    puts "clock_insertion: [expr {$failed ? "FAIL in $failed of 6 sessions" : "PASS"}], logs in $out"
    exit [expr {$failed > 0}]
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set ::session "$level $corner"

# Check the inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].lib]
# The clock network has the same case analysis in func and capture, and its gates pass the clock in
# shift, so the functional constraints give every mode's insertion.
set sdc constraints/${level}_func.sdc
set levels [expr {$level eq "tau_tile" ? "tile" : "tile block"}]
if {$level eq "tau_block"} {
    lappend libs $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner].lib
}
set view $tile_views/tau_tile_$corner.lib
foreach file [list {*}$libs $sdc $view {*}[dict values $netlists] {*}[dict values $spef_dirs]] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# Take the tile's limit from its timing view of the same corner
# The view gives the tile's clock pin a range of insertion delay (min_clock_tree_path to
# max_clock_tree_path), which is all that the top's tree and timing know of the tile's clock, so the
# tile's port registers must spread no wider than that range.
set channel [open $view]
set text [read $channel]
close $channel
foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type\s*:\s*BOUND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"}]
    if {![regexp $pattern $text -> latency($bound)]} {
        fail "no ${bound}_clock_tree_path on clk in $view"
    }
}
# The view is written from the same layout, so its range and the measured spread agree to within the
# clock pin's input slew. In run 17 they differed by 0.07 ps at the fast corner, so the spread may
# exceed the range by the views' own tolerance of 0.5 ps.
set spread_limit [setting SPREAD_LIMIT [expr {$latency(max) - $latency(min) + 0.0005}]]

# Hold the top's registers across the hierarchy to the port window about the top's mean
# Both levels count their port budgets from a mean arrival, the top from its own registers' and the
# tile from its registers', which the top's tree puts on the top's. A register at either end of a
# path through a top port or a tile port is therefore held to the window that sign-off gives the
# top's port registers, 0.5 ns (3% of the period is less), about the mean of the top's own
# registers. OFFSET_LIMIT (ns) overrides it.
set offset_limit [setting OFFSET_LIMIT 0.5]

# Read the netlists and parasitics, the tile's under each instance at the top
foreach file $libs {
    quietly "reading $file" [list read_liberty $file]
}
foreach name $levels {
    quietly "reading [dict get $netlists $name]" [list read_verilog [dict get $netlists $name]]
}
quietly "linking" [list link_design $level]
set instances [expr {$level eq "tau_tile" ? {""} : {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 ""}}]
foreach instance $instances {
    set name [expr {$instance eq "" ? [lindex $levels end] : "tile"}]
    set files [glob -nocomplain -directory [dict get $spef_dirs $name] ${corner}_*.spef]
    if {[llength $files] != 1} {
        fail "expected one ${corner}_*.spef in [dict get $spef_dirs $name], found [llength $files]"
    }
    quietly "reading $files" [list read_spef {*}[expr {$instance eq "" ? "" : "-path $instance"}] [lindex $files 0]]
    set spef($name) [lindex $files 0]
}

# Read the nets across the tiles' edges again, joined from both levels' files
# OpenSTA keeps one file's half of such a net, which drops the tile's wire of the clock entry.
if {$level eq "tau_block"} {
    set stitched $out/stitched_$corner.spef
    if {[catch {exec python3 [file join [file dirname [info script]] stitch_spef.py] $spef(block) $spef(tile) $stitched 2>@1} text]} {
        fail "joining the nets across the tiles' edges: $text"
    }
    puts $text
    quietly "reading $stitched" [list read_spef $stitched]
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
quietly "reading $sdc" [list read_sdc $sdc]
if {![get_property [get_clocks clk] is_propagated]} {
    fail "clk is not propagated"
}

# Find the registers that capture an input or launch an output
# Scan ports are held off in the functional mode, and rst_n resets registers rather than being captured.
# Spare flops have their clock tied low and are counted apart. Any other register without a clock
# arrival fails below.
set clock_pins {}
set spares 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[regexp {(^|/)spare_[0-9]+_} $name]} {
        incr spares
        continue
    }
    dict set clock_pins $name $pin
}
puts "clock_insertion $::session: $spares spare flops left out"

proc port_registers {inputs outputs} {
    set found {}
    foreach end [find_timing_paths -through $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        lappend found [get_full_name [[$end pin] instance]]
    }
    foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 100] {
        foreach pin [lrange [[$end path] pins] 1 end] {
            if {[dict exists $::clock_pins [set name [get_full_name [$pin instance]]]]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -unique [lmap name $found {expr {[dict exists $::clock_pins $name] ? $name : [continue]}}]]
}

set functional {^(row_|cfg_|enable|tile_column|seed_|link_|cand_|bist_)}
set inputs [lmap port [all_inputs] {expr {[regexp $functional [get_full_name $port]] ? $port : [continue]}}]
set outputs [lmap port [all_outputs] {expr {[regexp $functional [get_full_name $port]] ? $port : [continue]}}]
set groups [list ports [port_registers $inputs $outputs]]
if {$level eq "tau_block"} {
    set pins [get_pins -of_objects [get_cells {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}]]
    set inputs {}
    set outputs {}
    foreach pin $pins {
        if {[regexp $functional [$pin port_name]]} {
            lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
        }
    }
    lappend groups "tile ports" [port_registers $inputs $outputs]
    lappend groups "all ports" [lsort -unique [concat [dict get $groups ports] [dict get $groups "tile ports"]]]
}
lappend groups all [dict keys $clock_pins]

# Tabulate each register's latency, midway between its early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Take the mean over the level's own registers, the tiles' left out at the top
set own {}
dict for {name pin} $clock_pins {
    if {[string first / $name] < 0 && ![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend own [latency $pin]
    }
}
set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
puts [format "clock_insertion %s: mean of the level's %d own registers %.3f ns" $::session [llength $own] $mean]

set failed 0
dict for {group names} $groups {
    set latencies [lmap name $names {latency [dict get $clock_pins $name]}]
    if {$latencies eq ""} {
        fail "no registers in the group $group"
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$maximum - $minimum}]
    set offset [expr {max($maximum - $mean, $mean - $minimum)}]
    set verdict ""
    if {$level eq "tau_tile" && $group eq "ports"} {
        set verdict [format "spread %.4f %s" $spread_limit [expr {$spread > $spread_limit ? "FAIL" : "PASS"}]]
    } elseif {$level eq "tau_block" && $group eq "all ports"} {
        set verdict [format "offset %.3f %s" $offset_limit [expr {$offset > $offset_limit ? "FAIL" : "PASS"}]]
    }
    incr failed [string match *FAIL $verdict]
    puts [format "%-9s %-6s %-12s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %s" $level $corner $group [llength $latencies] \
        [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $minimum $maximum $spread $offset $verdict]
}
exit [expr {$failed > 0}]
