# Block port budgets at the compute clock

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget ingress
set ingress [get_ports {link_data[*] link_valid[*] link_frame_start[*]}]
set_input_delay {*}$outside -max 3.7 $ingress
set_input_delay {*}$outside -min 0.0 $ingress

# Budget candidates
set candidates [get_ports {cand_data[*] cand_valid[*]}]
set_output_delay {*}$outside -max 4.2 $candidates
set_output_delay {*}$outside -min 0.0 $candidates

# Budget enable
set_input_delay {*}$outside -max 4.5 [get_ports enable]
set_input_delay {*}$outside -min 0.0 [get_ports enable]

# Budget BIST
set bist_inputs [get_ports {bist_enable bist_write_enable bist_write_select[*] bist_write_address[*] bist_write_data[*] bist_read_enable bist_read_select[*] bist_read_address[*]}]
set_input_delay {*}$outside -max 3.3 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 3.3 [get_ports {bist_read_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_read_data[*]}]

# Budget scan
set scan_budget [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_enable scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_enable scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n asserts asynchronously and, with scan_mode low, reaches only the reset synchronizer. Bound its
# wire to one period and drop the hold check, which an asynchronous edge can never meet.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
