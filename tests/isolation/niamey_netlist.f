+incdir+tests/isolation
+incdir+build/checks/isolation_netlist
build/checks/cells/asap7_cells.v
rtl/lib/sim/icg_model.v
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
tests/isolation/niamey_chan_off.sv
build/checks/isolation_netlist/niamey_chan_powered.v
build/checks/netlist/niamey.v
tests/isolation/isolation_tb.sv
