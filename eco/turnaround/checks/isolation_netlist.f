+incdir+tests/isolation
+incdir+build/eco/turnaround/checks/isolation_netlist
build/eco/turnaround/checks/cells/asap7_cells.v
build/eco/turnaround/src/rtl/lib/sim/icg_model.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x128.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x64.v
tests/isolation/niamey_chan_off.sv
build/eco/turnaround/checks/isolation_netlist/niamey_chan_powered.v
build/eco/turnaround/checks/netlist/niamey.v
tests/isolation/isolation_tb.sv
