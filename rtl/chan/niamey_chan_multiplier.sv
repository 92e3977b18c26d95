// a * b = (high <<< LOW_WIDTH) + low; the caller adds the two halves in its next stage
module niamey_chan_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 20,
  parameter int LOW_WIDTH = 10
) (
  input  logic                                        clk,
  input  logic signed [A_WIDTH-1:0]                   a,
  input  logic signed [B_WIDTH-1:0]                   b,
  output logic signed [A_WIDTH+LOW_WIDTH:0]           low,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0]    b_low;
  logic signed [HIGH_WIDTH-1:0] b_high;

  assign b_low = signed'({1'b0, b[LOW_WIDTH-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    low <= a * b_low;
    high <= a * b_high;
  end

endmodule
