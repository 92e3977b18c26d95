source flow/niamey_chan/setup.tcl
source flow/lib/corners.tcl
source flow/lib/routing.tcl
read_platform_corners {SS FF} $macros
load_stage $level clock
read_built_constraints flow/sdc/${level}_flow.sdc
read_wire_values
set_layers $signal_top
dont_use_cells

# M2 keeps a reserve for pin access and M3 a small one. Any larger reserve leaves the
# mouths of the grid banks short of tracks, and even these leave a few gcells at the
# corner of the fourth SRAM over, which the detailed route is left to clear.
set_route_reserves $signal_top
global_route -allow_congestion -congestion_iterations 150 \
    -congestion_report_file build/flow/$level/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners build/flow/$level/global_route_report.txt "$level global route, before repair"

# Repair on the global routes, then the touched nets again. Hold keeps 15 ps in hand on
# extracted wires, since sign-off's extraction read a port's hold path 12 ps shorter than
# the flow's. On the global routes hold is mended only where it fails: their long clock
# nets read skew between branches that the router does not lay, and a margin there put
# up to eight buffers on links that ended 50 to 80 ps over it once extracted.
set hold_margin 15
set global_hold_margin 0
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $global_hold_margin -hold_missed_only
# A hold buffer goes in at the driver of a net: on a write-data net to four SRAMs, a BUFx2
# drove all four across the partition at 674 ps of slew (the limit is 320), and setup read
# -271 ps there. Slew is mended once more after hold.
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners build/flow/$level/global_route_repaired.txt "$level global route, repaired"
save_stage $level global_route

# The global routes read the clock nets far longer than the router lays them (the
# tree's skew reads 60 to 150 ps here, 27 ps once extracted) and the SRAM pin wires
# long, so the detailed route starts within a fifth of the period and the repair on
# extracted wires takes the rest.
set setup_floor -200
if {[worst_slack -max -scene SS] < $setup_floor} {
    error "setup at SS misses by more than [expr {-$setup_floor}] ps on the global routes"
}
report_antennas build/flow/$level/global_route_antennas.txt

detailed_route -output_drc build/flow/$level/route_drc.rpt -top_routing_layer $signal_top
report_antennas build/flow/$level/route_antennas.txt

# setup, hold and slew on extracted wires, each round routed again
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -rounds 5 -hold_margin $hold_margin -extract_args $extraction \
    -route_args [list -top_routing_layer $signal_top -output_drc build/flow/$level/route_drc.rpt]
set routed_markers [drc_markers build/flow/$level/route_drc.rpt]
save_stage $level detailed_route

# decap first, plain filler where decap adds markers
set fill_markers [place_fill build/flow/$level/fill_drc.rpt $routed_markers]
report_fill build/flow/$level/fill.txt $fill_markers
save_stage $level route

# extraction drops the router's patches, so it follows the save
extract_parasitics {*}$extraction
report_corners build/flow/$level/route_report.txt "$level detailed route, extracted"
