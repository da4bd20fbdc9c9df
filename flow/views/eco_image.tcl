# Picture of the forcing ECO

source flow/tau_block/setup.tcl
set output $::env(VIEWS_DIR)/tau_block
puts "Reading $::build/final.odb"
read_db $::build/final.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Draw the die without signal wires
set picture $output/tau_block_cells.png
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200.0}] \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $picture

# Draw the scan_mode branch, the forced pin nets and the tap
set tap [[[[ord::get_db_block] findInst spare_9_buf] findITerm A] getNet]
if {[catch {exec $::env(PYTHON_EXE) scripts/mark_nets.py --image $picture --def $::build/final.def \
        --die $width $height --nets "[$tap getName]=255,64,64" --nets {scan_mode_sram\d*=255,255,0} \
        --nets {spare_\d+_\w+_forced=0,255,255} --out $output/tau_block_forcing.png} message]} {
    puts $message
    flow_fail "forcing picture: marking failed"
}
puts $message
file delete $picture
