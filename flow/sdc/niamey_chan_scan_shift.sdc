# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# half the shift period on each side of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary 5000

# scan chains
set_input_delay {*}$outside -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, which the tester holds or ignores while shifting
set functional_inputs [get_ports {chan_rst_n chan_id[*] cell_tdata[*] cell_tvalid cell_tlast cell_tuser
    pop_valid pop_drop sym_x[*] sym_recip[*] sym_exp[*] sym_zero sym_cell[*]
    stat_start pstat_valid pstat_code[*] stat_req
    coef_valid coef_chan[*] coef_index[*] coef_re[*] coef_im[*] pregen_valid pregen_code[*]}]
set functional_outputs [get_ports {cell_tready take_valid take_last closed stat_done stat_valid stat_data[*]
    table_ready res_tdata[*] res_tvalid res_tlast res_tuser}]
set_input_delay {*}$outside -max $boundary $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $boundary $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
