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

  localparam int UNITS = 4;

  // Symbols come at least two cycles apart. Each unit takes two steps a cycle on its own
  // register, twice for every symbol: the first result goes back into its register and the
  // second into the next unit's, so the selects act at the register inputs. The first two
  // steps start from the fixed remainder 2^15 and the last unit takes one turn only. The
  // mantissa is read in the cycle of valid_in alone.
  logic [UNITS-1:0] first;
  logic [UNITS-2:0] second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first     <= '0;
      second    <= '0;
      valid_out <= 1'b0;
    end else begin
      first     <= {second, valid_in};
      second    <= first[UNITS-2:0];
      valid_out <= first[UNITS-1];
    end
  end

  // two restoring steps; a mantissa of 2^15 keeps the remainder equal to the divisor and every
  // quotient bit at one, which is the saturated value
  function automatic logic [17:0] two_steps(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [17:0] trial;
    logic [15:0] middle;
    logic        high;
    trial  = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    high   = !trial[17];
    middle = trial[17] ? {remainder[14:0], 1'b0} : trial[15:0];
    trial  = {1'b0, middle, 1'b0} - {2'b00, divisor};
    return {high, !trial[17], (trial[17] ? {middle[14:0], 1'b0} : trial[15:0])};
  endfunction

  // the same two steps as one radix-4 step, with the three trial subtractions side by side
  function automatic logic [17:0] radix4_step(input logic [15:0] remainder, input logic [15:0] divisor,
                                              input logic [17:0] divisor3);
    logic [18:0] shifted;
    logic [18:0] trial1;
    logic [18:0] trial2;
    logic [18:0] trial3;
    shifted = {1'b0, remainder, 2'b00};
    trial1  = shifted - {3'b000, divisor};
    trial2  = shifted - {2'b00, divisor, 1'b0};
    trial3  = shifted - {1'b0, divisor3};
    if (!trial3[18]) begin
      return {2'd3, trial3[15:0]};
    end else if (!trial2[18]) begin
      return {2'd2, trial2[15:0]};
    end else if (!trial1[18]) begin
      return {2'd1, trial1[15:0]};
    end
    return {2'd0, shifted[15:0]};
  endfunction

  // divisors and their triples, each loaded through a clock gate for the unit's two turns
  logic [15:0] divisor  [UNITS];
  logic [17:0] divisor3 [UNITS];

  for (genvar k = 0; k < UNITS; k++) begin : g_divisor
    logic load;
    logic divisor_clock;
    logic [15:0] divisor_word;
    logic [17:0] divisor3_word;

    assign divisor[k]  = divisor_word;
    assign divisor3[k] = divisor3_word;

    niamey_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(divisor_clock)
    );

    if (k == 0) begin : g_input
      assign load = valid_in;

      always_ff @(posedge divisor_clock) begin
        divisor_word  <= mantissa;
        divisor3_word <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      end
    end else begin : g_chain
      assign load = second[k-1];

      always_ff @(posedge divisor_clock) begin
        divisor_word  <= divisor[k-1];
        divisor3_word <= divisor3[k-1];
      end
    end
  end

  // unit registers: remainder and the quotient bits so far
  logic [17:0] entry_steps;
  logic [15:0] remainder_0;
  logic [3:0]  quotient_0;
  logic [17:0] steps_0;
  logic [15:0] remainder_1;
  logic [7:0]  quotient_1;
  logic [17:0] steps_1;
  logic [15:0] remainder_2;
  logic [11:0] quotient_2;
  logic [17:0] steps_2;
  logic [15:0] remainder_3;
  logic [13:0] quotient_3;
  logic [17:0] steps_3;

  assign entry_steps = two_steps(16'h8000, mantissa);
  assign steps_0     = radix4_step(remainder_0, divisor[0], divisor3[0]);
  assign steps_1     = radix4_step(remainder_1, divisor[1], divisor3[1]);
  assign steps_2     = radix4_step(remainder_2, divisor[2], divisor3[2]);
  assign steps_3     = radix4_step(remainder_3, divisor[3], divisor3[3]);

  always_ff @(posedge clk) begin
    if (valid_in) begin
      remainder_0 <= entry_steps[15:0];
      quotient_0  <= {2'b00, entry_steps[17:16]};
    end else begin
      remainder_0 <= steps_0[15:0];
      quotient_0  <= {quotient_0[1:0], steps_0[17:16]};
    end

    if (second[0]) begin
      remainder_1 <= steps_0[15:0];
      quotient_1  <= {2'b00, quotient_0, steps_0[17:16]};
    end else begin
      remainder_1 <= steps_1[15:0];
      quotient_1  <= {quotient_1[5:0], steps_1[17:16]};
    end

    if (second[1]) begin
      remainder_2 <= steps_1[15:0];
      quotient_2  <= {2'b00, quotient_1, steps_1[17:16]};
    end else begin
      remainder_2 <= steps_2[15:0];
      quotient_2  <= {quotient_2[9:0], steps_2[17:16]};
    end

    remainder_3 <= steps_2[15:0];
    quotient_3  <= {quotient_2, steps_2[17:16]};
    recip       <= {quotient_3, steps_3[17:16]};
  end

endmodule
