module niamey_solver_word #(
    parameter int WIDTH = 36
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

  logic gated_clk;

  niamey_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // The word holds the complement, so the flop's inverted output drives the readers directly.
  logic [WIDTH-1:0] held_n;

  always_ff @(posedge gated_clk) begin
    held_n <= ~data;
  end

  assign value = ~held_n;

endmodule
