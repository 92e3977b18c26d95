+incdir+tests/isolation
build/eco/turnaround/src/rtl/lib/sim/gate_models.v
build/eco/turnaround/src/rtl/lib/sim/icg_model.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x128.v
build/eco/turnaround/src/rtl/lib/sim/fakeram_256x64.v
-y build/eco/turnaround/src/rtl/lib
-y build/eco/turnaround/src/rtl/chan
-y build/eco/turnaround/src/rtl/top
+libext+.sv
build/eco/turnaround/src/rtl/top/niamey.sv
tests/xprop/xprop_tb.sv
