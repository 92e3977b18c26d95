+incdir+build/eco/turnaround/checks/scan/skipped_flop
build/eco/turnaround/checks/cells/asap7_cells.v
build/eco/turnaround/src/rtl/lib/sim/icg_model.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x128.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x64.v
build/eco/turnaround/checks/netlist/niamey_chan.v
build/eco/turnaround/checks/scan/skipped_flop/niamey.v
tests/scan/scan_flush_tb.sv
