// The enable of clamp 7 of partition 5 is held at 1, as the sign-off command's surviving
// mutant 11 of run 019 holds it at that clamp's AND gate, so the clamp stays open while
// the partition is off and its unknown reaches a register of the top.
module open_clamp_enable;

  initial force isolation_tb.dut.g_edge[5].g_clamp[7].u_clamp.clamp_n = 1'b1;

endmodule

bind isolation_tb open_clamp_enable u_bad_case ();
