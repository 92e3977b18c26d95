+incdir+build/checks/scan/skipped_flop
build/checks/cells/asap7_cells.v
rtl/lib/sim/icg_model.v
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
build/checks/scan/skipped_flop/niamey_chan.v
tests/scan/scan_flush_tb.sv
