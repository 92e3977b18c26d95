# shift clock; the divider's gate is held open, so its registers shift on clk too
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# every scan flop takes its scan input, the clamps stay open and the gate passes every pulse
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The power store's SRAM model is typical only, so its arcs carry twice the derate and
# its setup and hold times are both lengthened by it.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 320 [all_outputs]

# Port budgets count from the mean arrival at the top's own registers, which is the latency
# that the neighbours' clocks must have. The partitions are blocks here, so their registers
# take no part in it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set boundary 5000

# scan chains, half the shift period on each side
set_input_delay {*}$core -max $boundary [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports, which the tester holds or ignores while shifting
set functional_inputs [get_ports {cell_in*_tdata[*] cell_in*_tvalid cell_in*_tlast cell_in*_tuser
    txref_tdata[*] txref_tvalid txref_tlast s_axil_awaddr[*] s_axil_araddr[*] s_axil_awvalid
    s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready s_axil_wdata[*] s_axil_wstrb[*]}]
set functional_outputs [get_ports {cell_in*_tready txref_tready res_out*_tdata[*] res_out*_tvalid
    res_out*_tlast res_out*_tuser s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready
    s_axil_rvalid s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*] axil_phase}]
set_input_delay {*}$core -max $boundary $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max $boundary $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# The reset and the power manager's levels are asynchronous and pass two-flop
# synchronisers; one core period bounds their wires, and hold does not apply.
set asynchronous_inputs [get_ports {rst_n sns_iso_en sns_pgood}]
set_max_delay -ignore_clock_latency 941 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# sns_iso_ack is a level that the power manager synchronises; one core period bounds its
# wire from the sequencer's register, and hold does not apply.
set_max_delay -ignore_clock_latency 941 -to [get_ports sns_iso_ack]
set_false_path -hold -to [get_ports sns_iso_ack]
