# tclsh tests/views/change_arc.tcl CASE LIBERTY OUT
# Writes OUT, a copy of LIBERTY in which every entry of the table that CASE names (by pin,
# timing type and table) has CASE's time added to it.
lassign $argv case liberty out

set handle [open $case]
if {[gets $handle] ne "pin\tarc\ttable\tps"} { error "$case: unexpected header" }
set edits {}
while {[gets $handle line] >= 0} {
    if {$line ne ""} { lappend edits [split $line \t] }
}
close $handle

set handle [open $liberty]
set text [read $handle]
close $handle

foreach edit $edits {
    lassign $edit pin arc table amount
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "$liberty: no pin $pin" }
    set end [string first "\n    pin(" $text $start+1]
    if {$end < 0} { set end [string length $text] }
    set type [string first "timing_type : $arc;" $text $start]
    set group [string first "$table\(" $text $type]
    if {$type < 0 || $group < 0 || $group > $end} { error "$liberty: pin $pin has no $table of $arc" }
    set first [expr {[string first "values(" $text $group] + 7}]
    set last [expr {[string first ");" $text $first] - 1}]
    set values [string range $text $first $last]
    set changed [subst -nobackslashes -novariables \
        [regsub -all {(-?[0-9]+(?:\.[0-9]+)?)} $values "\[format %.2f \[expr {\\1 + $amount}\]\]"]]
    set text [string replace $text $first $last $changed]
    puts "$pin: $table of $arc moved by $amount ps"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
