# Hand-off LEF check

set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Read each level's abstract back and count its pins
foreach level {tau_tile tau_block} {
    read_lef $views/$level/$level.lef
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $level]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        puts stderr "FLOW ERROR: views: no macro $level in $views/$level/$level.lef"
        exit 1
    }
    set signals 0
    set supplies 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
        } else {
            incr signals
        }
    }
    puts [format "Read %s: %.2f x %.2f um, %d signal pins, %d supply pins, %d obstructions" $level \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signals $supplies \
        [llength [$master getObstructions]]]
}
