# Block SRAM BIST mode

set clock_period 8.3167
source constraints/tau_block_clock.sdc

# Hold scan off and BIST on
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 1 [get_ports bist_enable]

source constraints/tau_block_ports.sdc
