# Block functional mode

set clock_period 8.3167
source constraints/tau_block_clock.sdc

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]

source constraints/tau_block_ports.sdc
