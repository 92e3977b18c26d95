module niamey_solver_multiply #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter int PARTS = 2
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PART = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int TOP = B_WIDTH - (PARTS - 1) * PART;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Both stages hold the complement, so the flops' inverted outputs feed the adder and the port directly.
  logic [A_WIDTH+PART:0]  part_n [PARTS-1];
  logic [A_WIDTH+TOP-1:0] high_part_n;
  logic [WIDTH-1:0]       product_n;
  logic [WIDTH-1:0]       sum;

  // the partial products of b's unsigned low parts and signed top part in the first stage, their sum in the second
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS - 1; p++) begin
      part_n[p] <= ~(a * $signed({1'b0, b[p*PART +: PART]}));
    end
    high_part_n <= ~(a * $signed(b[B_WIDTH-1 -: TOP]));
  end

  always_comb begin
    sum = WIDTH'($signed(~high_part_n)) <<< ((PARTS - 1) * PART);
    for (int p = 0; p < PARTS - 1; p++) begin
      sum = sum + (WIDTH'($signed(~part_n[p])) <<< (p * PART));
    end
  end

  always_ff @(posedge clk) begin
    product_n <= ~sum;
  end

  assign product = ~product_n;

endmodule
