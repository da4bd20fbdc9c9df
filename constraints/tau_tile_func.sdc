# Tile functional mode

set clock_period 8.3167
source constraints/tau_tile_clock.sdc

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the spine
set_input_delay {*}$outside -max 3.5 [get_ports {enable rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {enable rst_n}]
set_input_delay {*}$outside -max 5.5 [get_ports {row_data[*] row_valid row_index[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {row_data[*] row_valid row_index[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports {seed_data[*] seed_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {seed_data[*] seed_valid}]

# Budget the configuration bus
# The write decode drives the clock gates of the configuration registers, whose clocks run about
# 0.6 ns ahead of the flops, so the bus has 1 ns less outside the tile than the rows.
set_input_delay {*}$outside -max 4.5 [get_ports {cfg_write cfg_address[*] cfg_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_write cfg_address[*] cfg_data[*]}]

# Budget the column number
set_input_delay {*}$outside -max 5.5 [get_ports {tile_column[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tile_column[*]}]

# Budget scan
set scan_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_enable scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_enable scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
