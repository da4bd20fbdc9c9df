# Hand-off parasitics

set level $::env(LEVEL)
source flow/$level/setup.tcl
set output $::env(VIEWS_DIR)/$level
file mkdir $output
puts "Reading $::build/final.odb"
read_db $::build/final.odb

# Extract once and write each corner
# The extraction rules are nominal. Capacitance is scaled by 1.12 at the slow corner, 0.88 at the fast
# one and 1.0 at typical, as the flow's own stages do, by rewriting the unit of the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
set nominal $output/${level}_nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    flow_fail "views: no capacitance unit of 1 PF in $nominal"
}
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
    set spef $output/${level}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
    puts "Wrote $spef, capacitance scaled by $scale"
}
