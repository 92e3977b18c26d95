// The register file's bvalid_q is forced unknown while its reset is low and released at the
// next falling edge of clk_axil, which is what the register does when its reset branch is
// left out.
module bvalid_without_reset;

  initial begin
    @(negedge xprop_tb.dut.u_regfile.rst_n);
    force xprop_tb.dut.u_regfile.bvalid_q = 1'bx;
    @(posedge xprop_tb.dut.u_regfile.rst_n);
    @(negedge xprop_tb.dut.u_regfile.clk_axil);
    release xprop_tb.dut.u_regfile.bvalid_q;
  end

endmodule

bind xprop_tb bvalid_without_reset u_bad_case ();
