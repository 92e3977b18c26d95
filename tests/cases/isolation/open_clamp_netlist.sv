// In the routed top the clamp of partition 3's res_tvalid is one AND gate. Its output is
// forced to follow the partition's side of the gate, as if its enable were held at 1, so
// the unknown of the switched-off partition reaches the port.
module open_clamp_netlist;

  initial force isolation_tb.dut.\g_edge[3].g_clamp[79].u_clamp/u_and .Y = isolation_tb.dut.\g_edge[3].g_clamp[79].u_clamp/u_and .A;

endmodule

bind isolation_tb open_clamp_netlist u_bad_case ();
