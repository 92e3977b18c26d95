source flow/niamey/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
source flow/lib/fences.tcl
read_platform_corners {SS FF} $macros $blocks
load_stage $level clock
read_built_constraints flow/sdc/${level}_flow.sdc
read_wire_values
set_layers $signal_top
dont_use_cells

# The strips' clock feeds are 0.16 um wide on M6 and M7, and one laid on the last track
# along the north edge stood 8 nm outside the die. Those layers keep 0.3 um from the
# north and south edges while the signals are routed.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge [ord::microns_to_dbu 0.3]
set edge_keepouts {}
foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend edge_keepouts [odb::dbObstruction_create $block $layer \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge}]]
    lappend edge_keepouts [odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {[$die yMax] - $edge}] [$die xMax] [$die yMax]]
}

# A signal net that crosses a partition runs some 300 um on M6 and M7 with no room for a
# buffer, and at the default width its wire alone is about 4 kohm: sign-off read two of
# them at 393 and 406 ps of slew against 320 ps (run 017). Such nets take the trunk's wide
# rule, before the global routes and again for those that repair makes.
proc partition_rows {block} {
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "niamey_chan"} continue
        set box [$inst getBBox]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    lsort -unique $rows
}
proc widen_crossing_nets {block rows} {
    set widened 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        set heights {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $heights] < 2} continue
        set low [tcl::mathfunc::min {*}$heights]
        set high [tcl::mathfunc::max {*}$heights]
        foreach row $rows {
            if {$low < [lindex $row 0] && $high > [lindex $row 1]} {
                assign_ndr -ndr clock_trunk -net [$net getName]
                incr widened
                break
            }
        }
    }
    return $widened
}
set rows [partition_rows $block]
puts "route: [widen_crossing_nets $block $rows] signal nets across a partition take the wide rule"

# The spine's M2 keeps a reserve for pin access. Over the partitions only M6 and M7 are
# free, and the trunk there takes two tracks a wire.
set_route_reserves $signal_top
global_route -allow_congestion -congestion_iterations 150 \
    -congestion_report_file build/flow/$level/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners build/flow/$level/global_route_report.txt "$level global route, before repair"

# repair on the global routes, keeping new buffers in their fences
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
regroup_by_fences
detailed_placement
puts "route: [widen_crossing_nets $block $rows] nets that repair made across a partition take the wide rule"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners build/flow/$level/global_route_repaired.txt "$level global route, repaired"
save_stage $level global_route

set setup_floor -200
if {[worst_slack -max -scene SS] < $setup_floor} {
    error "setup at SS misses by more than [expr {-$setup_floor}] ps on the global routes"
}
report_antennas build/flow/$level/global_route_antennas.txt

detailed_route -output_drc build/flow/$level/route_drc.rpt -top_routing_layer $signal_top
report_antennas build/flow/$level/route_antennas.txt

set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -rounds 5 -hold_margin $hold_margin -extract_args $extraction \
    -route_args [list -top_routing_layer $signal_top -output_drc build/flow/$level/route_drc.rpt]
set routed_markers [drc_markers build/flow/$level/route_drc.rpt]
foreach keepout $edge_keepouts {
    odb::dbObstruction_destroy $keepout
}
save_stage $level detailed_route

# decap first, plain filler where decap adds markers
set fill_markers [place_fill build/flow/$level/fill_drc.rpt $routed_markers]
report_fill build/flow/$level/fill.txt $fill_markers
save_stage $level route

extract_parasitics {*}$extraction
report_corners build/flow/$level/route_report.txt "$level detailed route, extracted"
