set level niamey
set macros {fakeram_256x128}
set blocks {niamey_chan}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

# floorplan
set west_column 50.0
set spine 50.0
set strip 8.0
set channel 12.0
set east_channel 12.0
set grid_step 0.192
set macro_halo 2.0
set tap_distance 25
set pin_room 10.0
set clock_corner 50.0

# scan: the top's own chains; synchronisers and the power sequencer stay out
set scan_first 32
set scan_chains 4
set scan_exclude {u_power/* *_sync/*}

# placement
set signal_top M7
set place_density 0.60

# checks: the power store lies turned in the spine
set sram_orients {R90 R270}
