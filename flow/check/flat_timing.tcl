# FLAT_CORNER (SS or FF) and FLAT_MODE name the session's one corner and mode, FLAT_OUT the
# folder of its report. Setup is judged at SS and hold at FF, against FLAT_SLACK_FLOOR
# (ps, default 0). FLAT_CONSTRAINTS may name other hand-off constraints of the routed top,
# with MODE and CORNER in the name standing for the session's.
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set out $env(FLAT_OUT)
set floor [expr {[info exists env(FLAT_SLACK_FLOOR)] ? double($env(FLAT_SLACK_FLOOR)) : 0.0}]
set side [dict get {SS max FF min} $corner]
set kind [dict get {max setup min hold} $side]
source flow/check/flat_design.tcl

set started [clock seconds]
set partitions [read_flat_design $corner]

# clocks
set tree [top_tree_built]
if {!$tree} {
    if {!$estimate} { error "the top's clock port drives registers: no tree in a routed top" }
    stand_in_tree 50
}
# The port budgets count from the clock latency at the top's own registers, which the
# neighbours must have. The handed-off constraints hold it as numbers, where the helper
# would take the mean over the partitions' registers too. The placed top has none yet.
if {$estimate} {
    set ::clock_tree_built 1
    set constraints flow/sdc/niamey_$mode.sdc
} else {
    set constraints build/flow/niamey/handoff/niamey_MODE_CORNER.sdc
    if {[info exists env(FLAT_CONSTRAINTS)]} { set constraints $env(FLAT_CONSTRAINTS) }
    set constraints [string map [list MODE $mode CORNER $corner] $constraints]
}
read_checked_sdc [require_file $constraints]
set_propagated_clock [all_clocks]

# The top's constraints derate only the SRAM of its own level. The partition's table SRAM
# has a typical view too, so it gets the partition's derate here.
set table_sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $table_sram
set_timing_derate -late -cell_delay 1.10 $table_sram
set_timing_derate -early -cell_check 1.10 $table_sram
set_timing_derate -late -cell_check 1.10 $table_sram

# a register that no clock reaches has no path to judge
set unclocked [unclocked_registers]
if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins get no clock, such as [join [lrange $unclocked 0 4] {, }]"
}

# slack
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "no $kind slack: '$worst' '$total'"
}

# worst path into the partitions, out of them, and on each side alone
set boundary_in [get_pins -filter "direction == input" [lmap partition $partitions { string cat [get_full_name $partition] /* }]]
set boundary_out [get_pins -filter "direction == output" [lmap partition $partitions { string cat [get_full_name $partition] /* }]]
proc worst_end {args} {
    global side
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
set groups [dict create]
dict set groups "top to partitions" [worst_end -through $boundary_in]
dict set groups "partitions to top" [worst_end -through $boundary_out]

# the rest, from the worst endpoints, named by where each path starts and ends
set rest [dict create "within the top" {} "within a partition" {} "at the block's ports" {}]
foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set from_level [lindex [regexp -inline {^u_chan\d+} $from] 0]
    set to_level [lindex [regexp -inline {^u_chan\d+} $to] 0]
    if {$from_level ne $to_level} continue
    if {$from_level ne ""} {
        set group "within a partition"
    } elseif {[string first / $from] < 0 || [string first / $to] < 0} {
        set group "at the block's ports"
    } else {
        set group "within the top"
    }
    if {![llength [dict get $rest $group]]} {
        dict set rest $group [list [get_property $end slack] $from $to]
    }
}
set groups [dict merge $groups $rest]

set verdict [expr {$worst < $floor ? "FAIL" : "PASS"}]
set parasitics [expr {$estimate ? "placed top with placement parasitics (estimate)" : "routed top with extracted parasitics"}]
set clocks [expr {$tree ? "the top's tree" : "a balanced stand-in for the top's tree"}]

file mkdir $out
sta::redirect_file_begin $out/flat_${mode}_$corner.txt
puts "niamey flat, $mode, $corner: $parasitics, 8 routed partitions with extracted parasitics, $clocks, $constraints"
puts [format "%s %s: worst %.1f ps, total %.1f ps, floor %.1f ps" $kind $corner $worst $total $floor]
foreach group [dict keys $groups] {
    set entry [dict get $groups $group]
    if {[llength $entry]} {
        lassign $entry slack from to
        puts [format "  %-20s %8.1f ps  %s -> %s" $group $slack $from $to]
    } else {
        puts [format "  %-20s      n/a  no path among the worst" $group]
    }
}
report_checks -path_delay $side -group_path_count 10 -format end
report_checks -path_delay $side -through $boundary_in -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay $side -through $boundary_out -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "flat timing $mode $corner $kind: $verdict"
sta::redirect_file_end

puts [format "flat timing %s %s %s: worst %.1f ps, total %.1f ps, %s (%s, %d s)" $mode $corner $kind \
    $worst $total $verdict [expr {$estimate ? "estimate" : "routed"}] [expr {[clock seconds] - $started}]]
foreach group [dict keys $groups] {
    set entry [dict get $groups $group]
    if {[llength $entry]} { puts [format "  %-20s %8.1f ps  %s -> %s" $group {*}$entry] }
}
if {$verdict ne "PASS"} { exit 1 }
