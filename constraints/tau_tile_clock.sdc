# Tile clock and electrical setting

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load ports
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# The timing views are written without the clock's driver, which write_timing_model would otherwise add
# to every arc and so make the tile look faster for hold at the top.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
