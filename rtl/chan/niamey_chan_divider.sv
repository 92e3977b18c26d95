module niamey_chan_divider (
  input  logic         clk,
  input  logic         reset,
  input  logic         pop,
  input  logic         pop_drop,
  input  logic [31:0]  head_data,
  input  logic         head_user,
  input  logic [39:0]  symbol,
  input  logic [15:0]  reciprocal,
  input  logic [5:0]   exponent,
  input  logic         symbol_zero,
  input  logic [11:0]  cell_number,
  output logic         write_request,
  output logic [9:0]   write_address,
  output logic [127:0] write_data
);

  // cell and symbol
  logic               cell_valid;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [19:0] x_i;
  logic signed [19:0] x_q;
  logic [15:0]        cell_reciprocal;
  logic [5:0]         cell_exponent;
  logic               cell_excluded;
  logic [11:0]        cell_index;

  always_ff @(posedge clk) begin
    if (reset)
      cell_valid <= 1'b0;
    else
      cell_valid <= pop & ~pop_drop;
    y_i <= head_data[15:0];
    y_q <= head_data[31:16];
    x_i <= symbol[19:0];
    x_q <= symbol[39:20];
    cell_reciprocal <= reciprocal;
    cell_exponent <= exponent;
    cell_excluded <= head_user | symbol_zero;
    cell_index <= cell_number;
  end

  // y * conj(x), partial products
  logic signed [26:0] ii_low, qq_low, qi_low, iq_low;
  logic signed [25:0] ii_high, qq_high, qi_high, iq_high;

  niamey_chan_multiplier #(.A_WIDTH(16), .B_WIDTH(20), .LOW_WIDTH(10)) u_multiplier_ii (
    .clk (clk), .a (y_i), .b (x_i), .low (ii_low), .high (ii_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(16), .B_WIDTH(20), .LOW_WIDTH(10)) u_multiplier_qq (
    .clk (clk), .a (y_q), .b (x_q), .low (qq_low), .high (qq_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(16), .B_WIDTH(20), .LOW_WIDTH(10)) u_multiplier_qi (
    .clk (clk), .a (y_q), .b (x_i), .low (qi_low), .high (qi_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(16), .B_WIDTH(20), .LOW_WIDTH(10)) u_multiplier_iq (
    .clk (clk), .a (y_i), .b (x_q), .low (iq_low), .high (iq_high)
  );

  logic        product_valid;
  logic [15:0] product_reciprocal;
  logic [5:0]  product_exponent;
  logic        product_excluded;
  logic [11:0] product_index;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= cell_valid;
    product_reciprocal <= cell_reciprocal;
    product_exponent <= cell_exponent;
    product_excluded <= cell_excluded;
    product_index <= cell_index;
  end

  // w = y * conj(x); held for the second use of the scale multiplier
  logic               w_valid;
  logic signed [36:0] w_i;
  logic signed [36:0] w_q;
  logic [15:0]        w_reciprocal;
  logic [5:0]         w_exponent;
  logic               w_excluded;
  logic [11:0]        w_index;

  always_ff @(posedge clk) begin
    if (reset)
      w_valid <= 1'b0;
    else
      w_valid <= product_valid;
    if (product_valid) begin
      w_i <= (37'(ii_high) <<< 10) + (37'(qq_high) <<< 10) + 37'(ii_low) + 37'(qq_low);
      w_q <= (37'(qi_high) <<< 10) - (37'(iq_high) <<< 10) + 37'(qi_low) - 37'(iq_low);
      w_reciprocal <= product_reciprocal;
      w_exponent <= product_exponent;
      w_excluded <= product_excluded;
      w_index <= product_index;
    end
  end

  // scale by r: i in the first cycle, q in the second
  logic               operand_valid;
  logic signed [36:0] operand;
  logic [15:0]        operand_reciprocal;
  logic [5:0]         operand_exponent;
  logic               operand_excluded;
  logic [11:0]        operand_index;

  always_ff @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= w_valid;
    operand <= w_valid ? w_i : w_q;
    operand_reciprocal <= w_reciprocal;
    operand_exponent <= w_exponent;
    operand_excluded <= w_excluded;
    operand_index <= w_index;
  end

  logic               scale_valid;
  logic               scale_second;
  logic signed [45:0] scale_low;
  logic signed [45:0] scale_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
      scale_second <= 1'b0;
    end else begin
      scale_valid <= operand_valid;
      scale_second <= scale_valid & ~scale_second;
    end
  end

  niamey_chan_multiplier #(.A_WIDTH(37), .B_WIDTH(17), .LOW_WIDTH(8)) u_multiplier_scale (
    .clk  (clk),
    .a    (operand),
    .b    ({1'b0, operand_reciprocal}),
    .low  (scale_low),
    .high (scale_high)
  );

  logic [5:0]  scale_exponent;
  logic        scale_excluded;
  logic [11:0] scale_index;

  always_ff @(posedge clk) begin
    scale_exponent <= operand_exponent;
    scale_excluded <= operand_excluded;
    scale_index <= operand_index;
  end

  // round: add 2^(e-1) with the product sum
  logic [53:0]        round_bit;
  logic               rounded_valid;
  logic               rounded_second;
  logic signed [53:0] rounded;
  logic [5:0]         rounded_exponent;
  logic               rounded_excluded;
  logic [11:0]        rounded_index;

  always_comb begin
    round_bit = 54'd0;
    if (scale_exponent != 6'd0)
      round_bit[scale_exponent - 6'd1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
      rounded_second <= 1'b0;
    end else begin
      rounded_valid <= scale_valid | scale_second;
      rounded_second <= scale_second;
    end
    rounded <= (54'(scale_high) <<< 8) + 54'(scale_low) + signed'(round_bit);
    rounded_exponent <= scale_exponent;
    rounded_excluded <= scale_excluded;
    rounded_index <= scale_index;
  end

  // shift by e
  logic               shifted_valid;
  logic               shifted_second;
  logic signed [53:0] shifted;
  logic               shifted_excluded;
  logic [11:0]        shifted_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted_valid <= 1'b0;
      shifted_second <= 1'b0;
    end else begin
      shifted_valid <= rounded_valid;
      shifted_second <= rounded_second;
    end
    shifted <= rounded >>> rounded_exponent;
    shifted_excluded <= rounded_excluded;
    shifted_index <= rounded_index;
  end

  // saturate and code exclusion
  logic [15:0] saturated;
  logic        overflow_high;
  logic        overflow_low;

  assign overflow_high = !shifted[53] && (shifted[52:15] != 38'd0);
  assign overflow_low = shifted[53] && ((shifted[52:15] != {38{1'b1}}) || (shifted[14:0] == 15'd0));

  always_comb begin
    if (overflow_high)
      saturated = 16'sd32767;
    else if (overflow_low)
      saturated = -16'sd32767;
    else
      saturated = shifted[15:0];
  end

  logic [15:0] z_i;
  logic [15:0] z_q;

  assign z_i = shifted_excluded ? 16'h8000 : saturated;
  assign z_q = shifted_excluded ? 16'h0000 : saturated;

  // pack four cells a word; the word is written within a cycle, before the next cell lands
  logic [15:0] first_half;
  logic        word_ready;

  always_ff @(posedge clk) begin
    if (reset)
      word_ready <= 1'b0;
    else
      word_ready <= shifted_valid & shifted_second & (shifted_index[1:0] == 2'd3);
    if (shifted_valid & ~shifted_second)
      first_half <= z_i;
    if (shifted_valid & shifted_second) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (shifted_index[1:0] == 2'(lane))
          write_data[32*lane +: 32] <= {z_q, first_half};
      end
      write_address <= shifted_index[11:2];
    end
  end

  assign write_request = word_ready;

  // the scale multiplier serves i and q in turn, so divided cells come at most every second cycle
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(cell_valid && pop && !pop_drop))
        else $error("divided cells in consecutive cycles");
  end

endmodule
