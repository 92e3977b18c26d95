# tclsh tests/floorplan/move_cell.tcl CASE DEF OUT
# Writes OUT, a copy of DEF in which each instance that CASE names is placed at CASE's offset
# (um) from the origin of another instance, such as a macro whose keep-out it then enters.
lassign $argv case def out

set handle [open $case]
if {[gets $handle] ne "instance\tnear\tx\ty"} { error "$case: unexpected header" }
set moves {}
while {[gets $handle line] >= 0} {
    if {$line ne ""} { lappend moves [split $line \t] }
}
close $handle

set handle [open $def]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { error "$def: no units" }

# the line of a component, with its start and end in the text
proc component {name} {
    global text def
    set start [string first "\n    - $name " $text]
    if {$start < 0} { error "$def: no component $name" }
    incr start
    set end [expr {[string first \n $text $start] - 1}]
    list $start $end [string range $text $start $end]
}

foreach move $moves {
    lassign $move instance near dx dy
    lassign [component $near] - - line
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} { error "$def: $near is not placed" }
    set x [expr {$x + round($dx * $units)}]
    set y [expr {$y + round($dy * $units)}]
    lassign [component $instance] start end line
    if {[regsub {\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)} $line "+ PLACED ( $x $y )" moved] != 1} {
        error "$def: $instance is not placed"
    }
    puts "$instance: [string trim $line] to [string trim $moved]"
    set text [string replace $text $start $end $moved]
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
