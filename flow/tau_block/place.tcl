# Block placement

source flow/tau_block/setup.tcl
load_stage floorplan
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Time the functional mode
# Placement repairs setup only, so scan_enable and scan_mode are held low again for this stage. Left
# free, the scan paths at the compute clock would steer placement and repair, and they belong to the
# 40 ns shift mode.
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# Fix the capture flops and ties beside the SRAM pins
source flow/tau_block/place_setup.tcl

# Place cells around the fixed macros and pins
# Every input meets a buffer of its own, inserted ahead of placement so that the placer spreads them.
# The scan ports are freed for it, because the command skips ports under case analysis. Routability
# mode is left off. Its congestion estimate stays near 1.25 whatever the cell spreading, because the
# congestion lies at the macro edges and in the spine, and it ran 2,600 extra iterations.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -buffer_cell sg13g2_buf_4
set_case_analysis 0 [get_ports {scan_enable scan_mode}]
global_placement -timing_driven -density 0.60

# Put the candidate data registers at their pins
# The architecture plan puts the candidate output register on the east edge. Left where global
# placement pulls them, toward the collector's logic, the data registers of run 30 stood 160 to 410 um from
# their pins, and each Q drove about 0.05 pF to its output buffer with a slew of 0.32 ns. The register's
# clock-to-output arcs give Q slightly different earliest and latest slews, the output buffer turns that
# spread into delay on a slow edge, and the earliest path at the slow corner was then no longer the
# latest one scaled by the derates: one clock-to-output table could not hold four cand_data outputs
# (specification, Candidate output registers). Each register now starts level with its pin against the
# core's east edge, with room for its output buffer beside it, ahead of stitching, so that the chains and
# legalization see it there. Beside the tiles the strip east of them is 36 um wide, which holds a
# register and its buffer in each row. The four valid registers stay where placement puts them, because
# they run on the free clock, whose leaves do not reach the strip. Moved there in a trial, they each got
# a buffer of their own on a trunk net, and cand_valid[3] came 0.65 ns after the mean of the port
# registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_x [expr {[$core xMax] - [ord::microns_to_dbu 5.0]}]
set moved 0
foreach port [$block getBTerms] {
    if {![regexp {^cand_data\[[0-9]+\]$} [$port getName]]} {
        continue
    }
    set drivers {}
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        }
    }
    if {[llength $drivers] != 1 || ![[[lindex $drivers 0] getMaster] isSequential]} {
        flow_fail "place: [$port getName] is not driven by one register alone"
    }
    set register [lindex $drivers 0]
    set pin_box [$port getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set height [[$register getMaster] getHeight]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $pin_y - $height / 2))}]
    $register setLocation [expr {$column_x - [[$register getMaster] getWidth]}] $y
    $register setPlacementStatus PLACED
    incr moved
}
if {$moved != 128} {
    flow_fail "place: moved $moved candidate data registers, expected 128"
}
puts "Place: $moved candidate data registers put level with their pins"

# Stitch the top's own registers into four chains
# The synchronizer's second stage follows its first, so no chain ends on the first stage.
set block [ord::get_db_block]
set first [$block findInst {u_reset_sync.stage\[0\]$_DFF_PN0_}]
set second [$block findInst {u_reset_sync.stage\[1\]$_DFF_PN0_}]
if {$first eq "NULL" || $second eq "NULL"} {
    flow_fail "scan: reset synchronizer flops not found"
}
stitch_scan_chains [scan_flops] 4 0 [dict create $second $first]
check_scan_chains

# Buffer the scan inputs and the outputs
# The chains have just been joined to their ports, and the command skips inputs that have a buffer.
# The clock port is left to the tree.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk" || $net eq "NULL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set cell [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && ![string match sg13g2_buf_* $cell]} {
            flow_fail "place: port [$port getName] meets $cell at [[$pin getInst] getName] unbuffered"
        }
    }
}
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# Share the other tie cells
# The flops without a reset had a tie-high cell each. One tie now serves up to eight close pins.
share_ties

# Find the spare groups' places
# Group k is the macro group of u_sram<k>. It stands in the logic channel, 25 um out from the macro's
# pin edge and level with its six enable pins.
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_tile0] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_tile3] getBBox] yMin]]
set groups {}
foreach inst $srams {
    regexp {^u_sram([0-9]+)} [$inst getName] -> number
    set sum_x 0
    set sum_y 0
    foreach pin {A_MEN B_MEN A_BIST_EN B_BIST_EN A_BIST_MEN B_BIST_MEN} {
        lassign [[$inst findITerm $pin] getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [ord::dbu_to_microns [expr {$sum_x / 6}]]
    set box [$inst getBBox]
    set direction [expr {$pin_x > [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] ? 1 : -1}]
    lappend groups $number macro [expr {$pin_x + 25.0 * $direction}] [ord::dbu_to_microns [expr {$sum_y / 6}]]
}

# Groups 8 on stand along the spine, about 400 um apart
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set spine_groups [expr {int(round($core_width / 400.0))}]
set number 8
for {set index 0} {$index < $spine_groups} {incr index} {
    lappend groups $number plain [expr {$core_x1 + ($index + 0.5) * $core_width / $spine_groups}] \
        [expr {($spine_bottom + $spine_top) / 2}]
    incr number
}

# The last groups stand at the registers that a late fix most often needs
# Each group goes to the register of its set that lies nearest the set's centre. Names in the database
# keep the netlist's escaped brackets.
foreach pattern {
    {^(cand_data|cand_valid)\\?\[}
    {^(cfg_write|cfg_address|cfg_data|min_score|delay)(\\?\[|\$)}
    {^g_link\\?\[[0-9]+\\?\]\.u_writer\.link_(data|valid|frame_start)}
    {^(enable_q|u_reset_sync\.)}
} {
    set members {}
    foreach flop [scan_flops] {
        if {[regexp $pattern [$flop getName]]} {
            lappend members $flop
        }
    }
    if {$members eq ""} {
        flow_fail "spares: no register matches $pattern"
    }
    set sum_x 0
    set sum_y 0
    foreach flop $members {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set nearest [lindex $members 0]
    foreach flop $members {
        lassign [$flop getLocation] x y
        lassign [$nearest getLocation] best_x best_y
        if {hypot($x - $centre_x, $y - $centre_y) < hypot($best_x - $centre_x, $best_y - $centre_y)} {
            set nearest $flop
        }
    }
    lassign [$nearest getLocation] x y
    puts "Spare group $number at [$nearest getName], nearest the centre of [llength $members] registers"
    lappend groups $number plain [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr number
}

# Add the spare groups
# They are fixed before legalization, which moves the logic around them.
puts "Spares: [add_spare_groups $groups] cells in [expr {[llength $groups] / 4}] groups"

# Plan the reset tree
# Its buffers are placed from the tile pins and from their loads, and are kept from repair, so that every
# tile's rst_n is driven as its timing views assume.
source flow/tau_block/reset_tree.tcl
plan_reset_tree $spine_bottom $spine_top

# Repair slew, capacitance and fanout
# The scan ports are freed for this step. Held at a constant, scan_enable was left unbuffered with
# 2,169 loads and a slew of 118 ns, and its single net crowded the spine in global routing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 60 -cap_margin 40
set_case_analysis 0 [get_ports {scan_enable scan_mode}]

# Legalize
# The capture flops and read gates are released first, because a cell that repair sized up
# overhangs its row end.
foreach cell [concat $capture_flops $read_gates] {
    $cell setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring

# Repair setup on the legal placement
# Legalizing moved some buffers far enough to lose 0.3 ns, so setup is repaired after it, with a margin
# for the routes and the clock tree still to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100
detailed_placement
check_legal
check_macros

# Check constraints and supplies
check_constraints rst_n
global_connect
check_supplies

save_stage place

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file setup]
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

