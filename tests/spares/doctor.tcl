# Doctored spare copy

proc fail {message} {
    puts "doctor: FAIL: $message"
    exit 1
}

foreach name {DOCTOR_DB DOCTOR_CASE DOCTOR_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set case $env(DOCTOR_CASE)

# Take the tie load limit from the flow
source [file join [file dirname [info script]] .. .. flow lib spares.tcl]

if {[catch {read_db $env(DOCTOR_DB)} message]} {
    fail "cannot read $env(DOCTOR_DB): $message"
}
set block [ord::get_db_block]

# Pick the lowest spare group, so that any level's numbering works
set first ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_nand2_0$} [$inst getName] -> number] && ($first eq "" || $number < $first)} {
        set first $number
    }
}
if {$first eq ""} {
    fail "no spare_*_nand2_0 in $env(DOCTOR_DB)"
}

proc find_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no $name"
    }
    return $inst
}

# Find input pins of logic cells, away from spares, ties and macros
proc logic_inputs {count {avoid NULL}} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match sg13g2_tie* [$master getName]] ||
                [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $avoid && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
                lappend pins $iterm
                break
            }
        }
        if {[llength $pins] == $count} {
            return $pins
        }
    }
    fail "fewer than $count logic inputs"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

switch $case {
    connected {
        # Connect a spare output to a logic input
        # The spare is dont_touch, and odb refuses to connect its pins until that is cleared.
        set spare [find_spare spare_${first}_nand2_0]
        set load [logic_inputs 1]
        $load disconnect
        set net [odb::dbNet_create $block doctored_spare_net]
        $spare setDoNotTouch 0
        [$spare findITerm Y] connect $net
        $spare setDoNotTouch 1
        $load connect $net
        puts "doctor: connected spare_${first}_nand2_0/Y to [pin_name $load]"
        set expect "spare_${first}_nand2_0: output Y is connected to doctored_spare_net, which has loads"
    }
    input_to_logic {
        # Move a spare input off its tie onto a logic net
        # The net must have a driver other than a tie, which the check would take for a constant.
        set spare [find_spare spare_${first}_or2]
        set input [$spare findITerm A]
        set tie_net [$input getNet]
        set net ""
        foreach load [logic_inputs 20] {
            foreach iterm [[$load getNet] getITerms] {
                if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set net [$load getNet]
                }
            }
            if {$net ne ""} {
                break
            }
        }
        if {$net eq ""} {
            fail "no logic net with a driver among 20 logic inputs"
        }
        $spare setDoNotTouch 0
        $tie_net setDoNotTouch 0
        $input disconnect
        $input connect $net
        $tie_net setDoNotTouch 1
        $spare setDoNotTouch 1
        puts "doctor: moved spare_${first}_or2/A from [$tie_net getName] to [$net getName]"
        set expect "spare_${first}_or2: input A on [$net getName] is driven by"
    }
    tie_load {
        # Load the fullest shared tie to one pin above the limit
        set fullest ""
        set most -1
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] - 1 > $most} {
                    set fullest $inst
                    set most [expr {[[$iterm getNet] getITermCount] - 1}]
                    set net [$iterm getNet]
                }
            }
        }
        if {$fullest eq ""} {
            fail "no shared tie with a net"
        }
        set extra [expr {$::tie_loads + 1 - $most}]
        foreach load [logic_inputs $extra $net] {
            $load disconnect
            $load connect $net
            puts "doctor: moved [pin_name $load] to [$net getName]"
        }
        puts "doctor: [$fullest getName] had $most loads, now [expr {[$net getITermCount] - 1}]"
        set expect "[$fullest getName]: drives [expr {$::tie_loads + 1}] pins on [$net getName]"
    }
    moved {
        # Move a spare east by one site
        # A FIRM cell cannot be moved in odb, so it is made PLACED for the move and FIRM again.
        set spare [find_spare spare_${first}_inv_0]
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        lassign [$spare getLocation] x y
        $spare setPlacementStatus PLACED
        $spare setLocation [expr {$x + $site}] $y
        $spare setPlacementStatus FIRM
        puts "doctor: moved spare_${first}_inv_0 by $site dbu from ($x, $y)"
        set expect "spare_${first}_inv_0: moved to"
    }
    untied {
        # Disconnect one spare input
        # Both the spare and its tie net are dont_touch, so both are cleared for the edit.
        set spare [find_spare spare_${first}_nor2_0]
        set net [[$spare findITerm A] getNet]
        $spare setDoNotTouch 0
        $net setDoNotTouch 0
        [$spare findITerm A] disconnect
        $net setDoNotTouch 1
        $spare setDoNotTouch 1
        puts "doctor: disconnected spare_${first}_nor2_0/A"
        set expect "spare_${first}_nor2_0: input A not tied"
    }
    default {
        fail "unknown case $case"
    }
}

write_db $env(DOCTOR_OUT)
puts "doctor: wrote $env(DOCTOR_OUT)"
puts "doctor: expect: $expect"
