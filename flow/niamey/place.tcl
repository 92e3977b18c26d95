source flow/niamey/setup.tcl
source flow/lib/fences.tcl
read_platform SS $macros $blocks
load_stage $level global_place
read_flow_constraints $level
set_layers $signal_top
dont_use_cells

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design
save_stage $level repair

# Repair gives a new buffer the group of the cell that it serves, wherever it stands, and
# the legalizer keeps every cell inside its group's box and every other cell out of it.
regroup_by_fences

detailed_placement
optimize_mirroring
check_placement
check_supplies
estimate_parasitics -placement
report_stage $level place
save_stage $level place
