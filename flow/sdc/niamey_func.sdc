# core clock
create_clock -name clk -period 941 [get_ports clk]

# The divider's gate passes every second pulse of clk, so clk_axil rises on the core's
# rising edges with the core's high time: edges 1, 2 and 5 of clk, not a 50% divide.
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} [get_pins u_divider/u_gate/u_icg/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {clk clk_axil}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axil}]

# scan shift is off in this mode, so the clamps follow the sequencer and the gate divides
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
if {![info exists skip_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_max_transition 320 [all_outputs]

# Port budgets count from the mean arrival at the top's own registers, which is the latency
# that the neighbours' clocks must have. The partitions are blocks here, so their registers
# take no part in it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival clk_axil]

# cell inputs, north and south
set cell_inputs [get_ports {cell_in*_tdata[*] cell_in*_tvalid cell_in*_tlast cell_in*_tuser}]
set_input_delay {*}$core -max 376 $cell_inputs
set_input_delay {*}$core -min 0 $cell_inputs
set_output_delay {*}$core -max 376 [get_ports cell_in*_tready]
set_output_delay {*}$core -min 0 [get_ports cell_in*_tready]

# transmit reference, west
set txref_inputs [get_ports {txref_tdata[*] txref_tvalid txref_tlast}]
set_input_delay {*}$core -max 470 $txref_inputs
set_input_delay {*}$core -min 0 $txref_inputs
set_output_delay {*}$core -max 470 [get_ports txref_tready]
set_output_delay {*}$core -min 0 [get_ports txref_tready]

# residual outputs, east
set residual_outputs [get_ports {res_out*_tdata[*] res_out*_tvalid res_out*_tlast res_out*_tuser}]
set_output_delay {*}$core -max 423 $residual_outputs
set_output_delay {*}$core -min 0 $residual_outputs

# AXI4-Lite on clk_axil, west, and its phase on clk
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_awvalid s_axil_wvalid s_axil_bready
    s_axil_arvalid s_axil_rready s_axil_wdata[*] s_axil_wstrb[*]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
    s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay {*}$axil -max 847 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 847 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs
set_output_delay {*}$core -max 423 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

# scan ports, half the period where the flow times shifting at the core clock
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# With scan_en held low no scan flop takes its scan input, and only the tester reads
# scan_out, while shifting, which scan_shift times. The chains' ends cross the die to the
# west edge, so they are cut here rather than held to the core clock.
if {![info exists scan_enable_free]} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# The reset and the power manager's levels are asynchronous and pass two-flop
# synchronisers; one period bounds their wires so that a change reaches the first stage
# within a cycle, and hold does not apply.
set asynchronous_inputs [get_ports {rst_n sns_iso_en sns_pgood}]
set_max_delay -ignore_clock_latency 941 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# sns_iso_ack is a level that the power manager synchronises; one period bounds its wire
# from the sequencer's register, and hold does not apply.
set_max_delay -ignore_clock_latency 941 -to [get_ports sns_iso_ack]
set_false_path -hold -to [get_ports sns_iso_ack]

# Every ready and the AXI4-Lite valids pass a gate with the core reset, which falls with rst_n
# through the reset synchroniser's asynchronous clear. Its one clocked change is the release,
# and by then the synchronous reset has cleared every register behind these gates, because
# rst_n is held for at least 16 cycles and each register clears within two. The release
# therefore never changes these ports, and its path from the synchroniser is false. The same
# gated readies make the transfers that each partition sees on cell_tvalid, so the path through
# those pins is false for the same reason. The top's unit bench asserts at every release that
# the registers behind the gates are clear.
set reset_gated_outputs [get_ports {cell_in*_tready txref_tready s_axil_awready s_axil_wready s_axil_arready
    s_axil_bvalid s_axil_rvalid}]
set_false_path -from [get_cells {u_reset_sync/stages*}] -to $reset_gated_outputs
set_false_path -from [get_cells {u_reset_sync/stages*}] -through [get_pins {u_chan*/cell_tvalid}]
