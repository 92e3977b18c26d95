// The clamp of partition 3's res_tvalid (bit 79 of the partition's outputs) is held open, so
// the unknown of the switched-off partition reaches the top.
module open_clamp;

  initial force isolation_tb.dut.g_edge[3].g_clamp[79].u_clamp.clamp_n = 1'b1;

endmodule

bind isolation_tb open_clamp u_bad_case ();
