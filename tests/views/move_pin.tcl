# tclsh tests/views/move_pin.tcl CASE LEF OUT
# Writes OUT, a copy of LEF in which the first shape of each pin that CASE names is moved by
# CASE's offset (um).
lassign $argv case lef out

set handle [open $case]
if {[gets $handle] ne "pin\tx\ty"} { error "$case: unexpected header" }
set moves {}
while {[gets $handle line] >= 0} {
    if {$line ne ""} { lappend moves [split $line \t] }
}
close $handle

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle

foreach move $moves {
    lassign $move pin dx dy
    set at [lsearch -exact $lines "  PIN $pin"]
    if {$at < 0} { error "$lef: no pin $pin" }
    set rect [lsearch -start $at -regexp $lines {^\s*RECT }]
    if {$rect < 0 || [lsearch -start $at -exact $lines "  END $pin"] < $rect} { error "$lef: pin $pin has no shape" }
    lassign [regexp -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lindex $lines $rect]] -> left bottom right top
    set moved [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {$left + $dx}] [expr {$bottom + $dy}] \
        [expr {$right + $dx}] [expr {$top + $dy}]]
    puts "$pin: [string trim [lindex $lines $rect]] to [string trim $moved]"
    lset lines $rect $moved
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle [join $lines \n]
close $handle
