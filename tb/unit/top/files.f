rtl/chan/niamey_chan.sv
rtl/chan/niamey_chan_divider.sv
rtl/chan/niamey_chan_grid.sv
rtl/chan/niamey_chan_input.sv
rtl/chan/niamey_chan_lane.sv
rtl/chan/niamey_chan_multiplier.sv
rtl/chan/niamey_chan_projection.sv
rtl/chan/niamey_chan_regenerator.sv
rtl/chan/niamey_chan_statistics.sv
rtl/chan/niamey_chan_twiddle.sv
rtl/lib/niamey_clamp.sv
rtl/lib/niamey_clock_gate.sv
rtl/lib/niamey_sram_256x128.sv
rtl/lib/niamey_sram_256x64.sv
rtl/lib/niamey_sync.sv
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
rtl/lib/sim/gate_models.v
rtl/lib/sim/icg_model.v
rtl/top/niamey.sv
rtl/top/niamey_clock_divider.sv
rtl/top/niamey_power.sv
rtl/top/niamey_pstore.sv
rtl/top/niamey_recip.sv
rtl/top/niamey_regfile.sv
rtl/top/niamey_sequencer.sv
rtl/top/niamey_solver.sv
rtl/top/niamey_solver_inputs.sv
rtl/top/niamey_solver_mac.sv
rtl/top/niamey_solver_multiply.sv
rtl/top/niamey_solver_rsqrt.sv
rtl/top/niamey_solver_scale.sv
rtl/top/niamey_solver_seed.sv
rtl/top/niamey_solver_store.sv
rtl/top/niamey_solver_word.sv
rtl/top/niamey_symbol_power.sv
rtl/top/niamey_turnaround.sv
rtl/top/niamey_txref.sv
tb/unit/top/niamey_top_tb.sv
