# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in this mode, so the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical only, so their arcs carry twice the derate and their
# setup and hold times are both lengthened by it.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# drivers and loads
if {![info exists skip_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Every port is registered inside and faces a top register (or the die pin for the cell
# stream), so each side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary 470

# Cell stream from the outer edge. The top's reference registers are reached through
# cells that the trunk's wire is not, so they match the partition's mean at SS but run
# about 90 ps ahead of it at FF, and the die pin's data passes only a strip buffer: the
# stream may come 40 ps before the partition's mean, which its hold repair absorbs.
set cell_inputs [get_ports {cell_tdata[*] cell_tvalid cell_tlast cell_tuser}]
set_input_delay {*}$outside -max $boundary $cell_inputs
set_input_delay {*}$outside -min -40 $cell_inputs
set_output_delay {*}$outside -max $boundary [get_ports cell_tready]
set_output_delay {*}$outside -min 0 [get_ports cell_tready]

# join and symbol broadcast
set join_inputs [get_ports {pop_valid pop_drop sym_x[*] sym_recip[*] sym_exp[*] sym_zero sym_cell[*]}]
set join_outputs [get_ports {take_valid take_last closed}]
set_input_delay {*}$outside -max $boundary $join_inputs
set_input_delay {*}$outside -min 0 $join_inputs
set_output_delay {*}$outside -max $boundary $join_outputs
set_output_delay {*}$outside -min 0 $join_outputs

# statistics pass and result stream
set stat_inputs [get_ports {stat_start pstat_valid pstat_code[*] stat_req}]
set stat_outputs [get_ports {stat_done stat_valid stat_data[*]}]
set_input_delay {*}$outside -max $boundary $stat_inputs
set_input_delay {*}$outside -min 0 $stat_inputs
set_output_delay {*}$outside -max $boundary $stat_outputs
set_output_delay {*}$outside -min 0 $stat_outputs

# coefficient return
set coef_inputs [get_ports {coef_valid coef_chan[*] coef_index[*] coef_re[*] coef_im[*]}]
set_input_delay {*}$outside -max $boundary $coef_inputs
set_input_delay {*}$outside -min 0 $coef_inputs

# regenerator and residual stream
set regen_inputs [get_ports {pregen_valid pregen_code[*]}]
set regen_outputs [get_ports {table_ready res_tdata[*] res_tvalid res_tlast res_tuser}]
set_input_delay {*}$outside -max $boundary $regen_inputs
set_input_delay {*}$outside -min 0 $regen_inputs
set_output_delay {*}$outside -max $boundary $regen_outputs
set_output_delay {*}$outside -min 0 $regen_outputs

# reset and channel number
set control_inputs [get_ports {chan_rst_n chan_id[*]}]
set_input_delay {*}$outside -max $boundary $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan ports
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
