source flow/niamey/setup.tcl
read_platform SS $macros $blocks
load_stage $level floorplan
read_flow_constraints $level
set_layers $signal_top
dont_use_cells

# first placement, then the top's chains by location from the west edge
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_first $scan_chains left
write_scan_chains build/flow/$level/scan_chains.tsv $scan_first $scan_chains
global_placement -incremental -timing_driven -density $place_density
check_supplies
save_stage $level global_place
