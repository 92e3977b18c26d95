source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
read_platform SS $macros $blocks
load_stage $level skew

# Timing on sign-off's extraction of the routes (extract.tcl), at SS alone as sign-off
# times it, so that the port budgets count from the reference register that sign-off
# chooses.
read_spef build/flow/$level/skew_rcx.spef
read_built_constraints flow/sdc/${level}_func.sdc
proc report_setup {file title} {
    sta::redirect_file_begin $file
    puts $title
    puts [format "setup SS: worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
    report_checks -path_delay max -group_path_count 10 -format end
    sta::redirect_file_end
}
report_setup build/flow/$level/eco_before.txt "$level before the ECO, on sign-off's extraction"

# Each cell on a failing setup path at SS takes its SLVT twin, which has the same
# footprint and pins, so no wire moves. Hold at FF is left to the hold stages: the cells
# swapped lie on paths that miss setup.
proc faster_twin {cell} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} { return "" }
    set twin [get_lib_cells -quiet */${stem}SL]
    if {![llength $twin]} { return "" }
    return [get_name [lindex $twin 0]]
}
# The swaps and the sizing aim at 25 ps, a margin for the nets that sizing routes again,
# whose wires only the next extraction knows; sign-off read +25.4 ps after them (run 028).
set margin 25.0
set swapped 0
for {set round 0} {$round < 5} {incr round} {
    if {[worst_slack -max] >= $margin} break
    set changes {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            # a port's instance is the top's own, with no name and no cell
            set inst [get_property [get_property $point pin] instance]
            if {[get_full_name $inst] eq "" || [dict exists $changes [get_full_name $inst]]} continue
            if {[string match clock_* [get_full_name $inst]]} continue
            set cell [get_name [get_property $inst liberty_cell]]
            set twin [faster_twin $cell]
            if {$twin ne ""} { dict set changes [get_full_name $inst] [list $cell $twin] }
        }
    }
    if {![dict size $changes]} break
    dict for {name pair} $changes {
        unset_dont_touch [get_cells $name]
        replace_cell [get_cells $name] [lindex $pair 1]
    }
    incr swapped [dict size $changes]
    puts "eco: round $round swapped [dict size $changes] cells to SLVT"
}
puts "eco: $swapped cells swapped"

# A port's own buffer stays where it is, but on a path that still fails it takes the SLVT
# buffer that gives the path its best slack. The cell inputs' buffers drive a few microns to
# the gate at the partition's pin, and there BUFx6f took 13 ps off BUFx4 (run 026).
set port_buffers {BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL}
proc slack_through {pin} {
    set paths [find_timing_paths -path_delay max -through $pin]
    if {![llength $paths]} { return inf }
    get_property [lindex $paths 0] slack
}
set resized 0
foreach inst [get_cells port_*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set best [slack_through $output]
    if {$best >= $margin} continue
    set original [get_name [get_property $inst liberty_cell]]
    set choice $original
    unset_dont_touch $inst
    foreach master $port_buffers {
        replace_cell $inst $master
        set slack [slack_through $output]
        if {$slack > $best} {
            set best $slack
            set choice $master
        }
    }
    replace_cell $inst $choice
    puts [format "eco: %s %s to %s, %.1f ps" [get_full_name $inst] $original $choice $best]
    if {$choice ne $original} { incr resized }
}
foreach inst [get_cells port_*] { set_dont_touch $inst }
puts "eco: $resized port buffers resized"

# What the swaps leave is mended by sizing, and hold at SS by buffers, since sign-off read
# a scan input 6.5 ps short there; the touched nets are routed again.
set_layers $signal_top
dont_use_cells
begin_eco_route $signal_top
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin 10
end_eco_route build/flow/$level/eco_drc.rpt $signal_top
save_stage $level eco

# The new nets' wires are known only after the next extraction, which the hold stages read.
# This session's own extraction gives a first look.
read_extraction build/flow/$level/eco_SS.spef
sta::redirect_file_begin build/flow/$level/eco_after.txt
puts "$level after the ECO, on this session's extraction"
puts [format "setup SS: worst %.1f ps, total %.1f ps; hold SS: worst %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
sta::redirect_file_end
