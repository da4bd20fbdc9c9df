# Hand-off LEF and netlists

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/views/lef.tcl
set output $::env(VIEWS_DIR)/$level
file mkdir $output
puts "Reading $::build/final.odb"
read_db $::build/final.odb

# Write the abstract with antenna areas
views::write_lef $output/$level.lef
views::add_antennas $output/$level.lef [list $::cell_lef {*}$::macro_lefs]

# Write the netlists
write_verilog $output/$level.v
write_verilog -include_pwr_gnd $output/${level}_power.v
puts "Wrote $output/$level.v and $output/${level}_power.v"
