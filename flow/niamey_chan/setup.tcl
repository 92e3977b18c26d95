set level niamey_chan
set macros {fakeram_256x128 fakeram_256x64}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# floorplan
# The outline holds the synthesized netlist and its allowances at 52%, so that the routed
# partition, which adds the repair, port and hold buffers, stays within 53%.
set utilisation 0.52
set aspect 2.0
set width_step 0.432
set height_step 0.54
set margin_x 0.432
set margin_y 0.54
set macro_halo 2.0
set tap_distance 25
set pin_room 10.0
set utilisation_tolerance 3.0

# scan
set scan_first 0
set scan_chains 4
set scan_exclude {}

# placement
set signal_top M5
set place_density 0.60

# checks: SRAMs upright, pins on a long edge on M4
set sram_orients {R0 MY MX R180}
