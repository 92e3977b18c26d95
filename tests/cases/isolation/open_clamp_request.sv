// Every clamp of partition 4 ignores the sequencer's request and stays open whenever the top is
// out of reset, as the sign-off command's surviving mutants hold them (u_power.clamp_request read
// as 0 in clamp_open's logic, in the second draw of both tops), so the unknown of the
// switched-off partition passes its clamps in CLAMP, OFF and WAKE.
module open_clamp_request;

  for (genvar b = 0; b < 82; b++) begin : g_data
    initial force isolation_tb.dut.g_edge[4].g_clamp[b].u_clamp.clamp_n = isolation_tb.dut.core_rst_n;
  end

  for (genvar b = 0; b < 4; b++) begin : g_scan
    initial force isolation_tb.dut.g_edge[4].g_scan_clamp[b].u_clamp.clamp_n = isolation_tb.dut.core_rst_n;
  end

endmodule

bind isolation_tb open_clamp_request u_bad_case ();
