rtl/lib/niamey_clock_gate.sv
rtl/lib/sim/icg_model.v
rtl/top/niamey_symbol_power.sv
rtl/top/niamey_recip.sv
tb/unit/top/niamey_symbol_tb.sv
