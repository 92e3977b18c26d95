module niamey_solver_multiply #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PART = (B_WIDTH + 2) / 3;
  localparam int TOP = B_WIDTH - 2 * PART;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Both stages hold the complement, so the flops' inverted outputs feed the adder and the port directly.
  logic signed [A_WIDTH+PART:0]  low_part_n;
  logic signed [A_WIDTH+PART:0]  middle_part_n;
  logic signed [A_WIDTH+TOP-1:0] high_part_n;
  logic signed [WIDTH-1:0]       product_n;

  // three partial products in the first stage, their sum in the second
  always_ff @(posedge clk) begin
    low_part_n <= ~(a * $signed({1'b0, b[PART-1:0]}));
    middle_part_n <= ~(a * $signed({1'b0, b[2*PART-1:PART]}));
    high_part_n <= ~(a * $signed(b[B_WIDTH-1:2*PART]));
  end

  always_ff @(posedge clk) begin
    product_n <= ~((WIDTH'(~high_part_n) <<< (2 * PART)) + (WIDTH'(~middle_part_n) <<< PART) + WIDTH'(~low_part_n));
  end

  assign product = ~product_n;

endmodule
