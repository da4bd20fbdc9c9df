# Parasitic extraction

# Extract the wires and read them at each corner
# The extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, as sign-off does for its maximum and minimum RC.
proc extract_corners {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    set spef $::build/$::env(STAGE)_nominal.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        flow_fail "extract: no capacitance unit of 1 PF in $spef"
    }
    foreach corner $::corners {
        set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
        set channel [open $::build/$::env(STAGE)_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $::build/$::env(STAGE)_$corner.spef
    }
}
