# Level synthesis

yosys -import

set level $::env(LEVEL)
set output build/synth
if {[info exists ::env(SYNTH_OUT)]} {
    set output $::env(SYNTH_OUT)
}
file mkdir $output

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Leave out cells with no scan twin, latches, gates of the clock and cells that are not logic
set dont_use {}
foreach cell {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*} {
    lappend dont_use -dont_use $cell
}

# Read cells and macros as black boxes
read_liberty -lib $cell_lib
if {$level eq "tau_block"} {
    read_liberty -lib $sram_lib
}

# Read the RTL
set rtl rtl
if {[info exists ::env(RTL_DIR)]} {
    set rtl $::env(RTL_DIR)
}
set tile_files [concat [lsort [glob $rtl/tau_tile*.sv]] $rtl/tau_clock_gate.sv]
if {$level eq "tau_tile"} {
    read_slang --top tau_tile {*}$tile_files
} else {
    read_slang --top tau_block --blackboxed-module tau_tile {*}[lsort [glob $rtl/tau_*.sv]]
}
hierarchy -check -top $level

# Drop the parameters that the black box import puts on tile instances
# The tile is hardened with its defaults, and the netlist readers of the flow refuse instance parameters.
if {$level eq "tau_block"} {
    setparam -unset TREES -unset t t:tau_tile
}

# Elaborate and optimize
synth -top $level -flatten -run :fine
synth -top $level -run fine:check
opt -purge

# Name registers after their outputs
# Each flop then carries its RTL register name, which the equivalence check matches on.
splitnets
yosys rename -wire t:*DFF*

# Give port registers of an ECO their RTL names back
# A flop that drives an output port directly is named after the port above. An ECO that moves a
# register up to a port lists it in the file REGISTER_NAMES, one flop's synthesized and RTL name a line,
# so that the register keeps its name and its place in the layout.
if {[info exists ::env(REGISTER_NAMES)]} {
    set names [open $::env(REGISTER_NAMES)]
    yosys cd $level
    foreach line [split [read $names] "\n"] {
        if {[llength $line] == 2} {
            yosys rename {*}$line
        }
    }
    yosys cd ..
    close $names
}

# Map flops and logic
# The area script of the installed flow maps for delay and closes timing here better than its speed script.
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set period_ps 8317
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use -D $period_ps
splitnets
opt_clean -purge

# Tie constants
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check and write
tee -o $output/$level.check.rpt check
check -assert -mapped
tee -o $output/$level.stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $output/$level.v

# Refuse parameters on instances
set netlist [open $output/$level.v]
set text [read $netlist]
close $netlist
if {[string first "#(" $text] >= 0} {
    file delete $output/$level.v
    error "$output/$level.v has an instance with parameters"
}
