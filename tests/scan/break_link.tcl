# tclsh tests/scan/break_link.tcl NETLIST CHAINS CASE OUT
# Writes OUT, a copy of NETLIST in which each flop that CASE names (by chain and position in
# the CHAINS record) takes its scan input from the net of the flop before it, so the flop
# before it drops out of the shift path.
lassign $argv netlist chains case out

proc read_table {file header} {
    set handle [open $file]
    set first [gets $handle]
    if {$first ne $header} { error "$file: unexpected header '$first'" }
    set rows {}
    while {[gets $handle line] >= 0} {
        if {$line ne ""} { lappend rows [split $line \t] }
    }
    close $handle
    return $rows
}

set order [dict create]
foreach row [read_table $chains "chain\tposition\tinstance"] {
    lassign $row chain position instance
    dict set order $chain $position [string map {\\ ""} $instance]
}

# the flop to rewire and the flop whose scan input it takes
set links {}
foreach row [read_table $case "chain\tposition"] {
    lassign $row chain position
    if {$position < 1 || ![dict exists $order $chain $position]} {
        error "$case: no flop after the first at chain $chain, position $position"
    }
    lappend links [dict get $order $chain $position] [dict get $order $chain [expr {$position - 1}]]
}

# each scan flop's statement, up to its semicolon
set handle [open $netlist]
set text [read $handle]
close $handle
set statements [dict create]
foreach {statement name} [regexp -all -inline -lineanchor {^ SDFH\w+ +\\?(\S+) +\([^;]*;} $text] {
    dict set statements $name $statement
}

foreach {flop previous} $links {
    foreach instance [list $flop $previous] {
        if {![dict exists $statements $instance]} { error "$netlist: no scan flop $instance" }
    }
    if {![regexp {\.SI\(([^()]*)\)} [dict get $statements $previous] -> net]} {
        error "$netlist: $previous has no scan input"
    }
    set old [dict get $statements $flop]
    if {[regsub {\.SI\([^()]*\)} $old ".SI($net)" new] != 1} { error "$netlist: $flop has no scan input" }
    set start [string first $old $text]
    set text [string replace $text $start [expr {$start + [string length $old] - 1}] $new]
    puts "$flop takes the scan input of $previous ($net)"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
