# FLAT_LEVEL is niamey for the flat block or niamey_chan for the routed partition alone,
# FLAT_CORNER the corner and FLAT_OUT the folder of the report. The limits are
# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT in ps.
set level $env(FLAT_LEVEL)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set insertion_limit [expr {[info exists env(CLOCK_INSERTION_LIMIT)] ? double($env(CLOCK_INSERTION_LIMIT)) : 595.0}]
set skew_limit [expr {[info exists env(CLOCK_SKEW_LIMIT)] ? double($env(CLOCK_SKEW_LIMIT)) : 100.0}]
source flow/check/flat_design.tcl
set started [clock seconds]

if {$level eq "niamey"} {
    read_flat_design $corner
    if {![top_tree_built]} { error "the top has no clock tree yet, so the block's insertion delay and skew cannot be measured" }
    set source "flat block, [expr {$estimate ? {placed top with placement parasitics (estimate)} : {routed top}}], 8 routed partitions"
} elseif {$level eq "niamey_chan"} {
    set chan_spef [require_file $chan_folder/final_$corner.spef]
    foreach file [standard_liberty $corner] { read_liberty $file }
    foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty $platform/lib/NLDM/$macro.lib }
    read_verilog [require_file $chan_netlist]
    link_design niamey_chan
    read_spef $chan_spef
    check_annotation
    set source "routed partition alone, $chan_netlist with $chan_spef"
} else {
    error "FLAT_LEVEL is niamey or niamey_chan, not $level"
}

# The clock is timed from the pin itself, with no driver in front of it and no derate, and
# passes every clock gate and the divider as clk.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]

# every register and SRAM clock pin, the clock gates aside
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    if {[string match fakeram* $cell]} {
        lappend srams $pin
    } else {
        lappend registers $pin
    }
}

set unclocked {}
set times [dict create]
set names [dict create]
foreach group {registers srams} {
    foreach pin [set $group] {
        set time [pin_arrival $pin]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            dict lappend times $group $time
            dict lappend names $group [get_full_name $pin]
        }
    }
}
if {[llength $registers] == 0} { error "no register clock pins" }

file mkdir $out
set report [open $out/clock_tree_${level}_$corner.txt w]
puts $report "$level clock tree, $corner: $source"
puts $report [format "%-10s %7s %12s %10s %9s %10s" group pins earliest_ps latest_ps mean_ps spread_ps]
set all {}
dict for {group values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-10s %7d %12.1f %10.1f %9.1f %10.1f" $group [llength $values] $low $high $mean [expr {$high - $low}]]
    lappend all {*}$values
}
# the earliest and latest pin of each group, where the skew comes from
dict for {group values} $times {
    set order [lsort -real -indices $values]
    foreach {end index} [list earliest [lindex $order 0] latest [lindex $order end]] {
        puts $report [format "%-10s %-8s %8.1f  %s" $group $end [lindex $values $index] \
            [lindex [dict get $names $group] $index]]
    }
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]

set faults {}
if {[llength $unclocked]} { lappend faults "[llength $unclocked] clock pins get no clock, such as [join [lrange $unclocked 0 4] {, }]" }
if {$insertion > $insertion_limit} { lappend faults [format "insertion %.1f ps over %.1f ps" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %.1f ps" $skew $skew_limit] }
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]

set summary [format "clock tree %s %s: insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f) over %d clock pins, %s" \
    $level $corner $insertion $insertion_limit $skew $skew_limit [llength $all] $verdict]
foreach fault $faults { puts $report $fault }
puts $report $summary
close $report
foreach fault $faults { puts $fault }
puts "$summary ([expr {[clock seconds] - $started}] s)"
if {$verdict ne "PASS"} { exit 1 }
