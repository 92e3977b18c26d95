+incdir+tests/isolation
+incdir+build/eco/turnaround/checks/isolation
build/eco/turnaround/src/rtl/lib/sim/gate_models.v
build/eco/turnaround/src/rtl/lib/sim/icg_model.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x128.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x64.v
-y build/eco/turnaround/src/rtl/lib
-y build/eco/turnaround/src/rtl/chan
-y build/eco/turnaround/src/rtl/top
+libext+.sv
tests/isolation/niamey_chan_off.sv
build/eco/turnaround/checks/isolation/niamey_chan_powered.sv
build/eco/turnaround/src/rtl/top/niamey.sv
tests/isolation/isolation_tb.sv
