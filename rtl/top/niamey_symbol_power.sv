module niamey_symbol_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [39:0] symbol,
  input  logic [5:0]  pwr_shift,
  output logic        valid_out,
  output logic [15:0] mantissa,
  output logic [5:0]  exponent,
  output logic        zero,
  output logic [7:0]  code
);

  logic [3:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], valid_in};
    end
  end

  assign valid_out = valid[3];

  // magnitudes, one copy for the squares and one for the cross products, so that each bit drives
  // one product only
  logic signed [19:0] xi;
  logic signed [19:0] xq;
  logic [19:0]        mag_i;
  logic [19:0]        mag_q;
  logic [19:0]        square_i;
  logic [19:0]        square_q;
  logic [19:0]        cross_i;
  logic [19:0]        cross_q;

  assign xi    = symbol[19:0];
  assign xq    = symbol[39:20];
  assign mag_i = xi[19] ? 20'(-xi) : xi;
  assign mag_q = xq[19] ? 20'(-xq) : xq;

  always_ff @(posedge clk) begin
    square_i <= mag_i;
    square_q <= mag_q;
    cross_i  <= mag_i;
    cross_q  <= mag_q;
  end

  // half-word products, I and Q summed by weight: P = hh * 2^20 + hl * 2^11 + ll
  logic [19:0] high_high_i;
  logic [19:0] high_high_q;
  logic [19:0] high_low_i;
  logic [19:0] high_low_q;
  logic [19:0] low_low_i;
  logic [19:0] low_low_q;
  logic [20:0] high_high_2;
  logic [20:0] high_low_2;
  logic [20:0] low_low_2;

  assign high_high_i = square_i[19:10] * square_i[19:10];
  assign high_high_q = square_q[19:10] * square_q[19:10];
  assign high_low_i  = cross_i[19:10] * cross_i[9:0];
  assign high_low_q  = cross_q[19:10] * cross_q[9:0];
  assign low_low_i   = square_i[9:0] * square_i[9:0];
  assign low_low_q   = square_q[9:0] * square_q[9:0];

  always_ff @(posedge clk) begin
    high_high_2 <= {1'b0, high_high_i} + {1'b0, high_high_q};
    high_low_2  <= {1'b0, high_low_i} + {1'b0, high_low_q};
    low_low_2   <= {1'b0, low_low_i} + {1'b0, low_low_q};
  end

  logic [39:0] power_3;

  always_ff @(posedge clk) begin
    power_3 <= {high_high_2[19:0], 20'b0} + {8'b0, high_low_2, 11'b0} + {19'b0, low_low_2};
  end

  // leading one, normalised mantissa and saturated code
  logic [5:0]  leading_one;
  logic [39:0] normalised;
  logic [39:0] code_shifted;
  logic        power_zero;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (power_3[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  end

  assign power_zero   = (power_3 == '0);
  assign normalised   = power_3 << (6'd39 - leading_one);
  assign code_shifted = power_3 >> pwr_shift;

  // outputs, once per symbol through a clock gate; a zero power runs through the divider with a
  // legal mantissa
  logic output_clock;

  niamey_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid[2]),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    mantissa <= power_zero ? 16'h8000 : normalised[39:24];
    exponent <= leading_one;
    zero     <= power_zero;
    code     <= (code_shifted[39:8] != '0) ? 8'hFF : code_shifted[7:0];
  end

endmodule
