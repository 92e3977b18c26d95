tb/unit/chan/niamey_chan_tb.sv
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
rtl/lib/niamey_sram_256x128.sv
rtl/lib/niamey_sram_256x64.sv
rtl/lib/niamey_clock_gate.sv
rtl/lib/sim/fakeram_256x128.v
rtl/lib/sim/fakeram_256x64.v
rtl/lib/sim/icg_model.v
