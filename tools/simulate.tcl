# tclsh tools/simulate.tcl FILELIST TOP LOG SECONDS [zero-start] [+PLUSARG ..]
# Runs a check's bench in poppy, four-state, and passes only when poppy exits 0 within
# SECONDS and the log holds the bench's PASS line and no error. zero-start starts every
# register, memory and flip-flop model at 0 instead of X. Netlists run without delays.
# FILELIST may be a design description (design.json), whose RTL and bench files are then
# written to a file list beside the log. +seed=N also seeds poppy.
lassign $argv list top log seconds
set arguments {-nospecify}
foreach word [lrange $argv 4 end] {
    if {$word eq "zero-start"} {
        lappend arguments --x-initial 0 -initreg 0
    } else {
        lappend arguments $word
    }
    if {[regexp {^\+seed=([0-9]+)$} $word -> seed]} {
        lappend arguments --seed $seed
    }
}
set threads [expr {[info exists env(FLOW_THREADS)] ? min($env(FLOW_THREADS), 4) : 4}]
file mkdir [file dirname $log]
file delete $log

# file list of a design description
if {[file extension $list] eq ".json"} {
    package require json
    set handle [open $list]
    set design [json::json2dict [read $handle]]
    close $handle
    set bench [dict get $design bench]
    set entries {}
    foreach folder [dict get $bench inc] {
        lappend entries +incdir+$folder
    }
    lappend entries {*}[dict get $design files] {*}[dict get $bench files]
    set list [file rootname $log].f
    set handle [open $list w]
    puts $handle [join $entries \n]
    close $handle
    if {[dict exists $bench timescale]} {
        lappend arguments --timescale [dict get $bench timescale]
    }
}

set start [clock seconds]
set status 0
if {[catch {exec timeout $seconds poppy sim -f $list --top $top --threads $threads --build-threads $threads {*}$arguments >& $log} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
}
set elapsed [expr {[clock seconds] - $start}]

set handle [open $log]
set lines [split [read $handle] \n]
close $handle
set passed [lsearch -all -inline -regexp $lines {^PASS |^BENCH PASS$}]
set errors [lsearch -all -inline -regexp $lines {^(ERROR|FATAL|FAIL)|^BENCH FAIL|^error:|^poppy: error|: error:}]

set problems {}
if {$status == 124} {
    lappend problems "timed out after $seconds s"
} elseif {$status != 0} {
    lappend problems "poppy exited with $status"
}
if {[llength $errors] != 0} { lappend problems "[llength $errors] error lines" }
if {[llength $passed] != 1} { lappend problems "no single PASS line" }

if {[llength $problems] != 0} {
    puts [join [lrange $lines end-30 end] \n]
    puts "FAIL $top ([join $problems {, }]) after $elapsed s, log $log"
    exit 1
}
puts "[lindex $passed 0] ($elapsed s, log $log)"
