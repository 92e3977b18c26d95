// LARGEST of the turnaround monitor is forced unknown while its reset is low and released at
// the next falling edge of clk, which is what the register does when its reset branch is
// left out. It exists only in the RTL of release 1.1.
module largest_without_reset;

  initial begin
    @(negedge xprop_tb.dut.u_turnaround.rst_n);
    force xprop_tb.dut.u_turnaround.largest = 16'hxxxx;
    @(posedge xprop_tb.dut.u_turnaround.rst_n);
    @(negedge xprop_tb.dut.u_turnaround.clk);
    release xprop_tb.dut.u_turnaround.largest;
  end

endmodule

bind xprop_tb largest_without_reset u_bad_case ();
