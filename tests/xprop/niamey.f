+incdir+tests/isolation
rtl/lib/sim/gate_models.v
rtl/lib/sim/icg_model.v
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
-y rtl/lib
-y rtl/chan
-y rtl/top
+libext+.sv
rtl/top/niamey.sv
tests/xprop/xprop_tb.sv
