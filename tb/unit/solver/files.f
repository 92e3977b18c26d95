rtl/lib/sim/icg_model.v
rtl/lib/niamey_clock_gate.sv
rtl/top/niamey_solver_word.sv
rtl/top/niamey_solver_multiply.sv
rtl/top/niamey_solver_seed.sv
rtl/top/niamey_solver_store.sv
rtl/top/niamey_solver_inputs.sv
rtl/top/niamey_solver_mac.sv
rtl/top/niamey_solver_rsqrt.sv
rtl/top/niamey_solver_scale.sv
rtl/top/niamey_solver.sv
tb/unit/solver/niamey_solver_tb.sv
