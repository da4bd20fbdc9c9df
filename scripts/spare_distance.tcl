# Spare group distances

proc fail {message} {
    puts "spare_distance: FAIL: $message"
    exit 1
}

set path build/tau_tile/final.odb
if {[info exists env(SPARE_DB)] && $env(SPARE_DB) ne ""} {
    set path $env(SPARE_DB)
}
set far_um 20.0
if {[info exists env(SPARE_FAR)] && $env(SPARE_FAR) ne ""} {
    set far_um $env(SPARE_FAR)
}
if {![string is double -strict $far_um] || $far_um < 0} {
    fail "SPARE_FAR is '$far_um', not a distance in um"
}

# Take the macro roles from the flow
set spares_tcl [file normalize [file join [file dirname [info script]] .. flow lib spares.tcl]]
if {[catch {source $spares_tcl} message]} {
    fail "cannot read the role lists from $spares_tcl: $message"
}
set macro_roles [dict keys $::spare_macro_cells]

puts "spare_distance: reading $path"
if {![file isfile $path]} {
    fail "missing $path"
}
if {[catch {read_db $path} message]} {
    fail "cannot read $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$path holds no block"
}

# Sort the cells into spare groups and logic
# Logic is every core cell but the spares and the ties. Fill, decap, tap and antenna cells have
# classes of their own and are left out with the macros.
set groups {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number role]} {
        set number [scan $number %d]
        if {[dict exists $groups $number]} {
            lassign [dict get $groups $number] x1 y1 x2 y2 kind
            dict set groups $number [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}] $kind]
        } else {
            dict set groups $number [concat $corners plain]
        }
        if {$role in $macro_roles} {
            dict set groups $number [lreplace [dict get $groups $number] 4 4 macro]
        }
        continue
    }
    if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    lappend logic [list $name [$master getName] {*}$corners]
}
if {[dict size $groups] == 0} {
    fail "no spare groups in $path"
}
if {$logic eq ""} {
    fail "no logic cells in $path"
}
puts "spare_distance: [dict size $groups] spare groups and [llength $logic] logic cells in [$block getName]"

# Find the nearest logic cell to each group's box, and count the logic cells within reach
# The distance is the gap between the two boxes along x plus the gap along y, zero where they touch.
set reach [ord::microns_to_dbu $far_um]
set rows {}
set far 0
foreach number [lsort -integer [dict keys $groups]] {
    lassign [dict get $groups $number] x1 y1 x2 y2 kind
    set best ""
    set near 0
    foreach cell $logic {
        lassign $cell name master cx1 cy1 cx2 cy2
        set gap [expr {max(0, $cx1 - $x2, $x1 - $cx2) + max(0, $cy1 - $y2, $y1 - $cy2)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $name $master]
        }
        if {$gap <= $reach} {
            incr near
        }
    }
    lassign $best gap name master
    set distance [ord::dbu_to_microns $gap]
    if {$distance > $far_um} {
        incr far
    }
    lappend rows [list [$block getName] $number $kind \
        [format %.3f [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]] [format %.3f [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
        $name $master [format %.3f $distance] $near]
}

# Write the table
set channel stdout
if {[info exists env(SPARE_OUT)] && $env(SPARE_OUT) ne ""} {
    if {[catch {open $env(SPARE_OUT) w} channel]} {
        fail "cannot write $env(SPARE_OUT): $channel"
    }
}
puts $channel [format "level,group,kind,center_x_um,center_y_um,nearest_logic,cell,distance_um,logic_within_%gum" $far_um]
foreach row $rows {
    puts $channel [join $row ,]
}
if {$channel ne "stdout"} {
    close $channel
    puts "spare_distance: table written to $env(SPARE_OUT)"
}

set distances [lsort -real [lmap row $rows {lindex $row 7}]]
puts [format "spare_distance: %d groups, distance from the group's box to the nearest logic cell's box %.3f to %.3f um (median %.3f), %d farther than %.1f um" \
    [llength $rows] [lindex $distances 0] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]] $far $far_um]
