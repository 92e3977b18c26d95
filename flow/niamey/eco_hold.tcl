# Hold at FF in one sign-off mode, FLOW_MODE (func or scan_shift), on sign-off's
# extraction of the stage before (extract.tcl), alone as sign-off times it: with another
# mode or corner loaded, the port budgets count from another reference register. func
# works on the eco stage and saves eco_hold; scan_shift works on eco_hold and saves
# eco_shift.
set mode $env(FLOW_MODE)
set stages [dict create func {eco eco_hold} scan_shift {eco_hold eco_shift}]
if {![dict exists $stages $mode]} { error "FLOW_MODE is func or scan_shift, not $mode" }
lassign [dict get $stages $mode] from to
source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
read_platform FF $macros $blocks
load_stage $level $from
read_spef build/flow/$level/${from}_rcx.spef
read_built_constraints flow/sdc/${level}_$mode.sdc
puts "hold: $mode, port budgets from [get_full_name [lindex $core end]]"
set before [worst_slack -min]

# Every endpoint within the margin gets a delay buffer right ahead of it. Repair would pad
# whole cones instead (1,199 buffers for 10 endpoints), and the cell inputs' paths have no
# setup to spare in the functional mode. A buffer can leave an endpoint short, so the
# rounds go on, a buffer more each, until none is within the margin.
set margin 5.0
proc hold_endpoints {margin} {
    global output_ends
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 400 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        # a partition's cell input misses setup by as much as a buffer would add
        if {[string match u_chan*/cell_* $name]} continue
        # an output port has no pin to buffer ahead of
        if {[llength [get_pins -quiet $name]] == 0} {
            dict set output_ends $name [get_property $path slack]
            continue
        }
        lappend endpoints $name
    }
    lsort -unique $endpoints
}
set output_ends {}
set_layers $signal_top
dont_use_cells
begin_eco_route $signal_top
set added 0
for {set round 0} {$round < 4} {incr round} {
    set endpoints [hold_endpoints $margin]
    if {![llength $endpoints]} break
    foreach name $endpoints {
        set pin [get_pins $name]
        lassign [centre [[ord::get_db_block] findInst [get_full_name [$pin instance]]]] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold
    }
    puts "hold: round $round, [llength $endpoints] hold buffers"
    incr added [llength $endpoints]
}
dict for {name slack} $output_ends {
    puts [format "hold: output %s at %.1f ps has no pin to buffer ahead of" $name $slack]
}
puts "hold: $added hold buffers in $mode"
end_eco_route build/flow/$level/${to}_drc.rpt $signal_top
save_stage $level $to

# the new wires by this session's own extraction, a first look before the next stage's
read_extraction build/flow/$level/${to}_FF.spef
sta::redirect_file_begin build/flow/$level/$to.txt
puts [format "hold FF, %s mode: before %.1f ps, after %.1f ps on this session's extraction" $mode $before [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
