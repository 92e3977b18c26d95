// floor(2^31 / mantissa) for a mantissa in [2^15, 2^16), saturated at 65535, in eight radix-4 steps
module niamey_recip #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic [15:0]           mantissa,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [15:0]           recip,
  output logic [SIDE_WIDTH-1:0] side_out
);

  localparam int STEPS = 8;

  logic [15:0]           divisor   [0:STEPS];
  logic [17:0]           divisor3  [0:STEPS];
  logic [15:0]           remainder [0:STEPS];
  logic [15:0]           quotient  [0:STEPS];
  logic                  saturate  [0:STEPS];
  logic [SIDE_WIDTH-1:0] side      [0:STEPS];

  // set-up: 2^31/D = 2^15 + (2^16 - D) * 2^15 / D
  always_ff @(posedge clk) begin
    divisor[0]   <= mantissa;
    divisor3[0]  <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
    remainder[0] <= 16'(17'h10000 - {1'b0, mantissa});
    quotient[0]  <= '0;
    saturate[0]  <= (mantissa == 16'h8000);
    side[0]      <= side_in;
  end

  // radix-4 restoring steps, the three trial subtractions in parallel
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [17:0] shifted;
    logic [18:0] trial1;
    logic [18:0] trial2;
    logic [18:0] trial3;
    logic [1:0]  digit;
    logic [15:0] next_remainder;

    assign shifted = {remainder[step], 2'b00};
    assign trial1  = {1'b0, shifted} - {3'b000, divisor[step]};
    assign trial2  = {1'b0, shifted} - {2'b00, divisor[step], 1'b0};
    assign trial3  = {1'b0, shifted} - {1'b0, divisor3[step]};

    always_comb begin
      if (!trial3[18]) begin
        digit          = 2'd3;
        next_remainder = trial3[15:0];
      end else if (!trial2[18]) begin
        digit          = 2'd2;
        next_remainder = trial2[15:0];
      end else if (!trial1[18]) begin
        digit          = 2'd1;
        next_remainder = trial1[15:0];
      end else begin
        digit          = 2'd0;
        next_remainder = shifted[15:0];
      end
    end

    always_ff @(posedge clk) begin
      divisor[step+1]   <= divisor[step];
      divisor3[step+1]  <= divisor3[step];
      remainder[step+1] <= next_remainder;
      quotient[step+1]  <= {quotient[step][13:0], digit};
      saturate[step+1]  <= saturate[step];
      side[step+1]      <= side[step];
    end
  end

  // floor(r * 2^16 / D) >> 1 is floor(r * 2^15 / D)
  always_ff @(posedge clk) begin
    recip    <= saturate[STEPS] ? 16'hFFFF : {1'b1, quotient[STEPS][15:1]};
    side_out <= side[STEPS];
  end

endmodule
