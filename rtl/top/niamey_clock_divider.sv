module niamey_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_axil,
  output logic axil_phase
);

  // held at 1 in reset, so clk_axil runs with clk and the register file sees the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_phase <= 1'b1;
    end else begin
      axil_phase <= !axil_phase;
    end
  end

  niamey_clock_gate u_gate (
    .clk(clk),
    .enable(axil_phase),
    .test_enable(scan_en),
    .gated_clk(clk_axil)
  );

endmodule
