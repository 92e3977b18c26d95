+incdir+build/checks/scan/niamey
build/checks/cells/asap7_cells.v
rtl/lib/sim/icg_model.v
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
build/checks/netlist/niamey_chan.v
build/checks/netlist/niamey.v
tests/scan/scan_flush_tb.sv
