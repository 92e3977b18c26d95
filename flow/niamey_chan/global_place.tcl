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
check_supplies
save_stage $level global_place

# netlist for the equivalence check, without the taps, which have no logic
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} build/flow/$level/global_place.v
