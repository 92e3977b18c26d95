source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source eco/turnaround/edits.tcl
read_platform FF $macros $blocks
set out build/eco/turnaround/flow
set mode $env(FLOW_MODE)
set stages {func route scan_shift hold_func}
read_db $out/[dict get $stages $mode].odb
read_added $out/added.txt

# Hold at FF in one mode, on the extraction read back, as sign-off times it. Only paths
# that start or end in the ECO's own cells are mended: every released path met hold at
# sign-off, and its cells stay as they are.
read_extraction $out/hold_${mode}_FF.spef
read_built_constraints flow/sdc/niamey_$mode.sdc
set before [worst_slack -min]
set_layers $signal_top
dont_use_cells

# The session read the new paths up to 18 ps better than sign-off did, on scan links
# between clock leaves and on functional paths alike, so scan links keep 25 ps in hand,
# where a buffer costs no setup, and functional paths 20 ps. A link between distant
# leaves needs more than one buffer, so the search runs again on the new routes, at most
# three rounds.
set margin 20.0
set scan_margin 25.0
set buffers 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $scan_margin -group_path_count 1000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[get_property $path slack] >= $margin && ![string match */SI [get_full_name $end]]} continue
        if {[llength [get_pins -quiet [get_full_name $end]]] == 0} continue
        set end_cell [get_full_name [[get_pins [get_full_name $end]] instance]]
        set start_cell [expr {[llength [get_pins -quiet [get_full_name $start]]] ? [get_full_name [[get_pins [get_full_name $start]] instance]] : ""}]
        if {![is_added_name $end_cell] && ![is_added_name $start_cell]} continue
        lappend endpoints [get_full_name $end]
    }
    set endpoints [lsort -unique $endpoints]
    if {![llength $endpoints]} break

    begin_eco_route $signal_top
    set locked [lock_placed]
    foreach name $endpoints {
        set pin [get_pins $name]
        lassign [centre [[ord::get_db_block] findInst [get_full_name [$pin instance]]]] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$mode -net_name eco_hold_$mode
    }
    puts "eco: round $round, [llength $endpoints] hold buffers in $mode"
    incr buffers [llength $endpoints]
    route_eco $out/hold_${mode}_drc.rpt $signal_top
    unlock $locked
    read_extraction $out/hold_${mode}_FF.spef
}
write_added $out/added.txt
write_db $out/hold_$mode.odb

sta::redirect_file_begin $out/hold_$mode.txt
puts [format "hold FF, %s mode: before %.1f ps, after %.1f ps, %d buffers" $mode $before [worst_slack -min] $buffers]
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
