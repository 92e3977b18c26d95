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

  logic signed [A_WIDTH+PART:0]  low_part;
  logic signed [A_WIDTH+PART:0]  middle_part;
  logic signed [A_WIDTH+TOP-1:0] high_part;

  // three partial products in the first stage, their sum in the second
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[PART-1:0]});
    middle_part <= a * $signed({1'b0, b[2*PART-1:PART]});
    high_part <= a * $signed(b[B_WIDTH-1:2*PART]);
  end

  always_ff @(posedge clk) begin
    product <= (WIDTH'(high_part) <<< (2 * PART)) + (WIDTH'(middle_part) <<< PART) + WIDTH'(low_part);
  end

endmodule
