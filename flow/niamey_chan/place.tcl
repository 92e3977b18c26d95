source flow/niamey_chan/setup.tcl
read_platform SS $macros
load_stage $level floorplan
read_flow_constraints $level
set_layers $signal_top
dont_use_cells

# first placement, then the chains by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_first $scan_chains bottom
write_scan_chains build/flow/$level/scan_chains.tsv $scan_first $scan_chains
global_placement -incremental -timing_driven -density $place_density
save_stage $level global_place

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design
save_stage $level repair

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_stage $level place
save_stage $level place
