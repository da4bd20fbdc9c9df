# Block clock tree

source flow/tau_block/setup.tcl
load_stage place
set_routing_layers -signal $::signal_layers -clock $::signal_layers
estimate_parasitics -placement
set block [ord::get_db_block]
source flow/tau_block/clock_groups.tcl

# Read the tile's clock latency
read_tile_latency

# Take the macros' clock pins off the clock net
# With the SRAM and tile clock pins on the net, the builder made one tree of 654 sinks, no delay
# balancing ran, and gated registers came 0.8 ns after free ones. With registers and clock gates alone
# it balances the two.
set held {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tau_tile { set pins clk }
        RM_IHPSG13_2P_512x32_c2_bm_bist { set pins {A_CLK A_BIST_CLK B_BIST_CLK} }
        default { continue }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne "clk"} {
            flow_fail "clock: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
        lappend held $iterm
    }
}
puts "Took [llength $held] macro clock pins off clk"

# Place the clock gates among their registers
# Left to the placer, gates stood up to 1.8 mm from their registers, beside their enable logic. The
# score gate's twelve registers lie in two groups 1 mm apart along the spine, and run 15 clocked the far
# group through a 650 um gated wire at 195 ps. Groups more than 200 um apart each get their own copy
# of the gate, because a wire that long needs a repeater that the tree builder does not place for a
# small branch.
place_clock_gates 200
detailed_placement
estimate_parasitics -placement

# Build the tree
# The kit's fanout limit of 8 binds clock nets too, so sinks are clustered by eight. The clock nets get
# no non-default rule. The global router dropped it on the congested ones anyway, and in the tile a
# clock net's doubled Metal2 spacing left four markers that rerouting could not clear.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -repair_clock_nets -apply_ndr none

# Split the clock nets of more than eight loads
# On a compact gated branch the builder can skip the buffers of the upper levels. In the first build
# of release 1.4 the root buffer of u_collector.select_clk drove its 16 leaf buffers directly, over
# the kit's fanout limit of 8. The loads of such a net are split by x into runs of eight, each behind
# a buf_8 at its centre. The gated branches are balanced later, so the extra stage is taken up there.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set runs [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($runs)))}]
    for {set run 0} {$run < $runs} {incr run} {
        set members [lrange $loads [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set output [add_clock_buffer [$inst getName]_split$run sg13g2_buf_8 $net \
            [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts "Split [$net getName]: [llength $loads] loads behind $runs buffers"
    incr split
}
if {$split > 0} {
    detailed_placement
}

# Time the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Drive leaves and registers again that sit off the mean or across a macro
# The free registers are judged against their own mean here, because the gated branches are not yet
# balanced and would pull the mean of all registers.
set corner [lindex $::corners 0]
collect_clock_sources $corner
redrive_leaves $corner [group_mean "free registers" $corner]
estimate_parasitics -placement

# Hang the clock gates on the free tree
# Every gated branch is due at the free registers' mean. The first pass assumes 0.15 ns through the new
# buffer, and the second measures it.
set target [group_mean "free registers" $corner]
puts [format "Free registers' mean arrival (%s): %.3f ns" $corner $target]
collect_clock_sources $corner
hang_clock_gates $corner $target
detailed_placement
estimate_parasitics -placement
set target [group_mean "free registers" $corner]
choose_gate_sources $corner $target
estimate_parasitics -placement

# Hang each SRAM's free clock pins beside its read gate
# The read gate drives B_CLK. A buffer on the gate's own clock net gives A_CLK, A_BIST_CLK and
# B_BIST_CLK about the same arrival as B_CLK.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    regexp {^(u_sram[0-9]+)} [$inst getName] -> wrapper
    set gate [$block findInst $wrapper.u_read_gate.u_cell]
    lassign [$gate getLocation] x y
    set output [add_clock_buffer ${wrapper}_clock_buffer sg13g2_buf_8 [[$gate findITerm CLK] getNet] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach pin {A_CLK A_BIST_CLK B_BIST_CLK} {
        [$inst findITerm $pin] connect $output
    }
}
detailed_placement
estimate_parasitics -placement

# Hang each tile's clock pin on the tree net that reaches it in time
# The tile's registers must see the clock with the top's registers, so its pin is due the tile's
# latency before the target. Each tile gets a buffer beside its pin, driven from the clock buffer
# output whose arrival plus the new buffer's delay comes nearest that time, with a penalty for
# distance. Nets behind clock gates are left out, because the tile's configuration registers keep
# running while enable_q is low.
set due [expr {$target - $tile_latency($corner)}]
collect_clock_sources $corner
foreach iterm $held {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "tau_tile"} {
        continue
    }
    lassign [pin_center $iterm] pin_x pin_y
    lassign [pick_source $pin_x $pin_y $due 0.25] net arrival
    set offset [expr {$pin_y > [ord::dbu_to_microns [[$inst getBBox] yMin]] + 1 ? 4.0 : -8.0}]
    add_clock_buffer [$inst getName]_clock_buffer sg13g2_buf_16 $net $pin_x [expr {$pin_y + $offset}]
    $iterm connect [$block findNet [$inst getName]_clock_buffer_clock]
}
detailed_placement
estimate_parasitics -placement

# Choose each tile's source again on the measured delay of its buffer and wire
try_buffer_sources $corner $target
estimate_parasitics -placement

# Check that no tile or SRAM free clock pin lies behind a clock gate
foreach iterm $held {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[behind_gate [get_nets -of_objects [get_pins $name]]]} {
        flow_fail "clock: $name is clocked behind a clock gate"
    }
}

# Buffer the new clock wires and legalize the new buffers
# Splitting every clock wire at 250 um, against the clock slew of 173 ps that run 11 met on a 540 um
# branch wire, put 73 buffers on 36 trunk nets after balancing and clocked the collector 3 ns after
# the tiles, so only the repair's own length limit is used.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Clock the lone far registers with their neighbours
set target [group_mean "free registers" $corner]
collect_clock_sources $corner
clock_lone_registers $corner $target 600 150
detailed_placement
estimate_parasitics -placement
try_buffer_sources $corner $target
estimate_parasitics -placement

# Buffer the register clock pins with a slow edge
# The limit at the slow corner leaves room for the routed wires under the 150 ps that the typical
# corner allows.
buffer_slow_clock_pins 0.12
detailed_placement
estimate_parasitics -placement

# Trim the gates and tiles on the finished tree
# The tiles' buffers and the SRAMs' free pins load the nets that some gates hang on, which put the
# gated registers 0.14 ns after the free ones in a trial, so every gate and tile is measured once more.
set target [group_mean "free registers" $corner]
collect_clock_sources $corner
choose_gate_sources $corner $target 0.05
estimate_parasitics -placement
try_buffer_sources $corner $target 0.05
estimate_parasitics -placement

# Report the arrivals of each group of sinks
report_sink_groups

# Repair setup with scan held, then hold at both corners with scan free
# Left free in setup repair, scan_enable is timed at the compute clock, and its paths into the tiles'
# scan enables, which belong to the 40 ns shift mode, drew 1,200 moves. Hold is repaired with the scan
# ports free, so shift paths are covered. The SDC's 50 ps of hold uncertainty covers the tree, and the
# margin covers the step to routed wires.
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.03
detailed_placement
check_legal

# Check constraints and supplies
check_constraints rst_n
global_connect
check_supplies

save_stage cts

# Report the tree and timing in the functional mode
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
report_sink_groups
report_clock_gates [lindex $::corners 0] [group_mean "free registers" [lindex $::corners 0]]
foreach corner $::corners {
    puts [format "Mean clock arrival at the registers (%s): %.3f ns" $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew -digits 3 > [report_file skew]
report_clock_latency -digits 3 >> [report_file skew]
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
