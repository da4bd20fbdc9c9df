# Used spare list

# Read the spares that a metal-only fix used, one instance name to a line, '#' starting a comment
# Every line must hold one spare name or nothing, since a list read in part would let a fix connect
# spares that nobody listed.
proc read_used_spares {path} {
    if {![file exists $path]} {
        error "missing used list $path"
    }
    if {![file isfile $path]} {
        error "used list $path is not a file"
    }
    if {[catch {open $path r} channel]} {
        error "cannot read used list $path: $channel"
    }
    if {[catch {read $channel} text]} {
        close $channel
        error "cannot read used list $path: $text"
    }
    close $channel

    set names {}
    set line_number 0
    foreach line [split $text "\n"] {
        incr line_number
        regsub {#.*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {\s} $line]} {
            error "unparsed line $line_number of $path: '$line'"
        }
        if {![regexp {^spare_[0-9]+_\w+$} $line]} {
            error "line $line_number of $path names $line, which is not a spare"
        }
        if {$line in $names} {
            error "line $line_number of $path repeats $line"
        }
        lappend names $line
    }
    if {$names eq ""} {
        error "used list $path names no spares"
    }
    return $names
}
