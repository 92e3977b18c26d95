// floor(2^31 / mantissa) for a mantissa in [2^15, 2^16), saturated at 65535, by 16 restoring steps
module niamey_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [15:0] mantissa,
  output logic        valid_out,
  output logic [15:0] recip
);

  localparam int STAGES = 4;

  // Symbols come at least two cycles apart, so each stage keeps its symbol for two cycles
  // and takes two steps in each: the first from the stage before, the second from itself.
  // The mantissa must therefore be held for the cycle of valid_in and the one after.
  logic [STAGES-1:0] first;
  logic [STAGES-1:1] first_later;
  logic [STAGES-1:0] second;

  assign first = {first_later, valid_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_later <= '0;
      second      <= '0;
      valid_out   <= 1'b0;
    end else begin
      first_later <= second[STAGES-2:0];
      second      <= first;
      valid_out   <= second[STAGES-1];
    end
  end

  // The remainder starts at 2^15, so the first step always gives a one. A mantissa of 2^15
  // keeps the remainder equal to the divisor and every quotient bit at one, which is the
  // saturated value.
  logic [15:0] stage_remainder [STAGES+1];
  logic [15:0] stage_quotient  [STAGES+1];
  logic [15:0] stage_divisor   [STAGES+1];

  assign stage_remainder[0] = 16'h8000;
  assign stage_quotient[0]  = '0;

  assign stage_divisor[0] = mantissa;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int WIDTH = 4 * (k + 1);

    logic [15:0]      remainder;
    logic [WIDTH-1:0] quotient;
    logic [15:0]      source_remainder;
    logic [15:0]      source_quotient;
    logic [15:0]      middle_remainder;
    logic [15:0]      next_remainder;
    logic [17:0]      trial_first;
    logic [17:0]      trial_second;

    assign source_remainder = first[k] ? stage_remainder[k] : remainder;
    assign source_quotient  = first[k] ? stage_quotient[k] : 16'(quotient);

    // two steps
    assign trial_first      = {1'b0, source_remainder, 1'b0} - {2'b00, stage_divisor[k]};
    assign middle_remainder = trial_first[17] ? {source_remainder[14:0], 1'b0} : trial_first[15:0];
    assign trial_second     = {1'b0, middle_remainder, 1'b0} - {2'b00, stage_divisor[k]};
    assign next_remainder   = trial_second[17] ? {middle_remainder[14:0], 1'b0} : trial_second[15:0];

    always_ff @(posedge clk) begin
      remainder <= next_remainder;
      quotient  <= WIDTH'({source_quotient, !trial_first[17], !trial_second[17]});
    end

    assign stage_remainder[k+1] = remainder;
    assign stage_quotient[k+1]  = 16'(quotient);

    // the next stage's divisor loads, through a clock gate, as this stage takes its second steps
    if (k < STAGES - 1) begin : g_divisor
      logic [15:0] divisor;
      logic        divisor_clock;

      niamey_clock_gate u_gate (
        .clk(clk),
        .enable(second[k]),
        .test_enable(scan_en),
        .gated_clk(divisor_clock)
      );

      always_ff @(posedge divisor_clock) begin
        divisor <= stage_divisor[k];
      end

      assign stage_divisor[k+1] = divisor;
    end
  end

  assign recip = stage_quotient[STAGES];

endmodule
