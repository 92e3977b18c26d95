+incdir+tests/isolation
+incdir+build/checks/isolation
rtl/lib/sim/gate_models.v
rtl/lib/sim/icg_model.v
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
-y rtl/lib
-y rtl/chan
-y rtl/top
+libext+.sv
tests/isolation/niamey_chan_off.sv
build/checks/isolation/niamey_chan_powered.sv
rtl/top/niamey.sv
tests/isolation/isolation_tb.sv
