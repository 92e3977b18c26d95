source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
read_platform FF $macros $blocks
load_stage $level eco

# Hold in the shift mode at FF, alone and on the extraction read back, as sign-off times
# it: the flow's sessions time the shift paths under the functional constraints, where an
# input into a clock gate's enable met hold that the shift mode missed by 2 ps.
read_extraction build/flow/$level/eco_hold_FF.spef
read_built_constraints flow/sdc/${level}_scan_shift.sdc
set before [worst_slack -min]

# The session read hold about 4 ps better than sign-off, so every endpoint within 5 ps
# gets a delay buffer right ahead of it. Repair would pad whole cones instead (1,199
# buffers for 10 endpoints), and the cell inputs' paths have no setup to spare in the
# functional mode. Paths from the block's inputs take 20 ps: sign-off counts their budget
# from another reference register than this session, and read the AXI4-Lite inputs
# 17 ps worse (run 014) and scan_in[34] 13 ps worse (run 026), while their functional paths
# have half a clk_axil period spare. One buffer left scan_in[34] short, so the rounds go on,
# a buffer more each, until no endpoint is within its margin.
set margin 5.0
set input_margin 20.0
proc hold_endpoints {margin input_margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $input_margin -group_path_count 400 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        if {[get_property $path slack] >= $margin && [llength [get_ports -quiet $start]] == 0} continue
        # a partition's cell input misses setup by as much as a buffer would add
        if {[string match u_chan*/cell_* $name]} continue
        # an output port has no pin to buffer ahead of
        if {[llength [get_pins -quiet $name]] == 0} {
            puts "eco: hold endpoint $name is a port, left to the route stage"
            continue
        }
        lappend endpoints $name
    }
    lsort -unique $endpoints
}
set_layers $signal_top
dont_use_cells
begin_eco_route $signal_top
set added 0
for {set round 0} {$round < 4} {incr round} {
    set endpoints [hold_endpoints $margin $input_margin]
    if {![llength $endpoints]} break
    foreach name $endpoints {
        set pin [get_pins $name]
        lassign [centre [[ord::get_db_block] findInst [get_full_name [$pin instance]]]] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: round $round, [llength $endpoints] hold buffers"
    incr added [llength $endpoints]
}
puts "eco: $added hold buffers"
end_eco_route build/flow/$level/eco_hold_drc.rpt $signal_top
save_stage $level eco_hold

read_extraction build/flow/$level/eco_hold_FF.spef
sta::redirect_file_begin build/flow/$level/eco_hold.txt
puts [format "hold FF, shift mode: before %.1f ps, after %.1f ps" $before [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
