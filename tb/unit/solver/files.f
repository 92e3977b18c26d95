rtl/top/niamey_solver_multiply.sv
rtl/top/niamey_solver_seed.sv
rtl/top/niamey_solver_store.sv
rtl/top/niamey_solver_inputs.sv
rtl/top/niamey_solver_mac.sv
rtl/top/niamey_solver_rsqrt.sv
rtl/top/niamey_solver_scale.sv
rtl/top/niamey_solver.sv
tb/unit/solver/niamey_solver_tb.sv
