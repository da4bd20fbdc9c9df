# Tile scan capture mode

set clock_period 40.0
source constraints/tau_tile_clock.sdc

# Hold scan mode on and shift off for the capture edge
# The scan flops take their functional inputs and the clock gates follow their own enables, so this
# mode times the functional paths at the scan clock, hold at the fast corner above all.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget every port
set port_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
