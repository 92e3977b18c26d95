module niamey_solver_inputs (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               clear,
    input  logic [23:0]        load,
    input  logic               beat_valid,
    input  logic [39:0]        beat_data,
    output logic               ready,
    output logic               complete,
    output logic               diagonal_fail,
    output logic [4:0]         half_a,
    output logic [4:0]         half_c,
    output logic signed [6:0]  half_rhs,
    input  logic [4:0]         init_row,
    input  logic [3:0]         init_column,
    output logic signed [40:0] init_re,
    output logic signed [40:0] init_im
);

  function automatic logic [5:0] top_bit(input logic [40:0] value);
    logic [5:0] result;
    result = 6'd63;
    for (int b = 0; b < 41; b++) begin
      if (value[b]) begin
        result = 6'(b);
      end
    end
    return result;
  endfunction

  function automatic logic signed [40:0] round_shift(input logic signed [40:0] value, input logic [4:0] shift);
    logic signed [41:0] biased;
    biased = 42'(value);
    if (shift != 5'd0) begin
      biased = biased + (42'sd1 <<< (shift - 5'd1));
    end
    return 41'(biased >>> shift);
  endfunction

  // the value fits when bits 40 to 17 agree; -2^17 itself goes to the symmetric limit
  function automatic logic signed [17:0] saturate_18(input logic signed [40:0] value);
    if (value[40:17] != {24{value[40]}}) begin
      return value[40] ? -18'sd131071 : 18'sd131071;
    end
    if (value[17] && value[16:0] == 17'd0) begin
      return -18'sd131071;
    end
    return 18'(value);
  endfunction

  // beat register
  logic        beat_in_valid;
  logic [6:0]  beat_in_index;
  logic [39:0] beat_in_data;
  logic [6:0]  beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      beat_in_valid <= 1'b0;
      beat_count <= 7'd0;
    end else begin
      beat_in_valid <= beat_valid && beat_count < 7'd80;
      if (beat_valid && beat_count < 7'd80) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_in_index <= beat_count;
    beat_in_data <= beat_data;
  end

  // loading and exponent of one component
  logic               first_lag;
  logic               lag_zero_imag;
  logic signed [40:0] value;
  logic [40:0]        value_magnitude;
  logic [5:0]         value_top;
  logic [4:0]         value_exponent;
  logic [1:0]         value_block;
  logic [4:0]         block_exponent [3];

  assign first_lag = beat_in_index == 7'd32 || beat_in_index == 7'd48 || beat_in_index == 7'd64;
  assign lag_zero_imag = beat_in_index == 7'd33 || beat_in_index == 7'd49 || beat_in_index == 7'd65;
  assign value_block = beat_in_index[6] ? 2'd2 : (beat_in_index[4] ? 2'd1 : 2'd0);

  always_comb begin
    value = 41'($signed(beat_in_data));
    if (beat_in_index == 7'd32 || beat_in_index == 7'd64) begin
      value = value + 41'($signed({1'b0, load}));
    end
    if (lag_zero_imag) begin
      value = 41'sd0;
    end
    value_magnitude = value[40] ? ~value : value;
    value_top = top_bit(value_magnitude);
    if (value_top == 6'd63 || value_top < 6'd15) begin
      value_exponent = 5'd0;
    end else begin
      value_exponent = 5'(value_top - 6'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in_valid && first_lag) begin
      block_exponent[value_block] <= value_exponent;
    end
  end

  logic               stage_valid;
  logic [6:0]         stage_index;
  logic signed [40:0] stage_value;
  logic [5:0]         stage_top;
  logic [4:0]         stage_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= beat_in_index;
    stage_value <= value;
    stage_top <= value_top;
    if (beat_in_index < 7'd32 || first_lag) begin
      stage_shift <= value_exponent;
    end else begin
      stage_shift <= block_exponent[value_block];
    end
  end

  // mantissas
  logic signed [40:0] stage_rounded;

  assign stage_rounded = round_shift(stage_value, stage_shift);

  // registered before the saturation and the store write
  logic               write_valid;
  logic [6:0]         write_index;
  logic [4:0]         write_shift;
  logic signed [40:0] write_value;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= stage_index;
    write_shift <= stage_shift;
    write_value <= stage_rounded;
  end

  // right-hand side words: mantissa and exponent of one component
  logic [22:0] rhs_word [32];
  logic [17:0] lag_word [3][8][2];
  logic        lag_valid;
  logic [6:0]  lag_index;
  logic [17:0] lag_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= write_valid && write_index >= 7'd32;
    end
  end

  always_ff @(posedge clk) begin
    lag_index <= write_index;
    lag_saturated <= saturate_18(write_value);
  end

  for (genvar w = 0; w < 32; w++) begin : g_rhs
    niamey_solver_word #(.WIDTH(23)) u_word (
        .clk    (clk),
        .scan_en(scan_en),
        .write  (write_valid && write_index == 7'(w)),
        .data   ({write_shift, write_value[17:0]}),
        .value  (rhs_word[w])
    );
  end

  // lag blocks; the imaginary part of lag 0 is always zero and is not kept
  for (genvar q = 0; q < 3; q++) begin : g_block
    for (genvar d = 0; d < 8; d++) begin : g_lag
      niamey_solver_word #(.WIDTH(18)) u_re (
          .clk    (clk),
          .scan_en(scan_en),
          .write  (lag_valid && lag_index == 7'(32 + 16 * q + 2 * d)),
          .data   (lag_saturated),
          .value  (lag_word[q][d][0])
      );

      if (d == 0) begin : g_real
        assign lag_word[q][d][1] = 18'd0;
      end else begin : g_complex
        niamey_solver_word #(.WIDTH(18)) u_im (
            .clk    (clk),
            .scan_en(scan_en),
            .write  (lag_valid && lag_index == 7'(33 + 16 * q + 2 * d)),
            .data   (lag_saturated),
            .value  (lag_word[q][d][1])
        );
      end
    end
  end

  // diagonal exponents
  logic have_a;
  logic have_c;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      have_a <= 1'b0;
      have_c <= 1'b0;
      diagonal_fail <= 1'b0;
      half_a <= 5'd0;
      half_c <= 5'd0;
    end else if (stage_valid && (stage_index == 7'd32 || stage_index == 7'd64)) begin
      if (stage_value[40] || stage_value == 41'sd0) begin
        diagonal_fail <= 1'b1;
      end
      if (stage_index == 7'd32) begin
        have_a <= 1'b1;
        half_a <= 5'(stage_top[5:1] + 5'd1);
      end else begin
        have_c <= 1'b1;
        half_c <= 5'(stage_top[5:1] + 5'd1);
      end
    end
  end

  // right-hand side exponent
  logic               rhs_valid;
  logic               rhs_block;
  logic signed [17:0] rhs_mantissa;
  logic [4:0]         rhs_shift;
  logic [17:0]        rhs_magnitude;
  logic [5:0]         rhs_top;
  logic [6:0]         rhs_extent;
  logic [6:0]         extent_c1;
  logic [6:0]         extent_c3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rhs_valid <= 1'b0;
    end else begin
      rhs_valid <= stage_valid && stage_index < 7'd32;
    end
  end

  always_ff @(posedge clk) begin
    rhs_block <= stage_index[4];
    rhs_mantissa <= 18'(stage_rounded);
    rhs_shift <= stage_shift;
  end

  always_comb begin
    rhs_magnitude = rhs_mantissa[17] ? ~rhs_mantissa : rhs_mantissa;
    rhs_top = top_bit(41'(rhs_magnitude));
    if (rhs_top == 6'd63) begin
      rhs_extent = 7'(rhs_shift);
    end else begin
      rhs_extent = 7'(rhs_shift) + 7'(rhs_top) + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      extent_c1 <= 7'd0;
      extent_c3 <= 7'd0;
    end else if (rhs_valid) begin
      if (!rhs_block && rhs_extent > extent_c1) begin
        extent_c1 <= rhs_extent;
      end
      if (rhs_block && rhs_extent > extent_c3) begin
        extent_c3 <= rhs_extent;
      end
    end
  end

  logic signed [7:0] top_a;
  logic signed [7:0] top_c;

  assign top_a = $signed({1'b0, extent_c1}) - $signed({3'b000, half_a});
  assign top_c = $signed({1'b0, extent_c3}) - $signed({3'b000, half_c});

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ready <= 1'b0;
      half_rhs <= 7'sd0;
    end else if (have_a && have_c && !ready) begin
      ready <= 1'b1;
      half_rhs <= 7'((top_a > top_c ? top_a : top_c) + 8'sd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      complete <= 1'b0;
    end else if (lag_valid && lag_index == 7'd79) begin
      complete <= 1'b1;
    end
  end

  // initial value of one entry: address, pick, place
  logic [4:0] pick_row;
  logic [3:0] pick_column;

  always_ff @(posedge clk) begin
    pick_row <= init_row;
    pick_column <= init_column;
  end

  logic signed [17:0] pick_re;
  logic signed [17:0] pick_im;
  logic signed [8:0]  pick_shift_re;
  logic signed [8:0]  pick_shift_im;
  logic signed [4:0]  distance;
  logic [2:0]         lag;
  logic signed [8:0]  half_row;
  logic signed [8:0]  half_column;
  logic [22:0]        rhs_pick_re;
  logic [22:0]        rhs_pick_im;

  assign rhs_pick_re = rhs_word[{pick_column, 1'b0}];
  assign rhs_pick_im = rhs_word[{pick_column, 1'b1}];

  always_comb begin
    half_column = pick_column[3] ? 9'(half_c) : 9'(half_a);
    half_row = pick_row[4] ? 9'(half_rhs) : (pick_row[3] ? 9'(half_c) : 9'(half_a));
    distance = 5'(pick_row) - 5'(pick_column);
    lag = 3'(distance);
    pick_re = 18'sd0;
    pick_im = 18'sd0;
    pick_shift_re = 9'sd0;
    pick_shift_im = 9'sd0;
    if (pick_row[4]) begin
      pick_re = $signed(rhs_pick_re[17:0]);
      pick_im = -$signed(rhs_pick_im[17:0]);
      pick_shift_re = 9'(rhs_pick_re[22:18]) + 9'sd32 - half_row - half_column;
      pick_shift_im = 9'(rhs_pick_im[22:18]) + 9'sd32 - half_row - half_column;
    end else if (!pick_row[3]) begin
      pick_re = $signed(lag_word[0][lag][0]);
      pick_im = $signed(lag_word[0][lag][1]);
      pick_shift_re = 9'(block_exponent[0]) + 9'sd32 - half_row - half_column;
    end else if (pick_column[3]) begin
      pick_re = $signed(lag_word[2][lag][0]);
      pick_im = $signed(lag_word[2][lag][1]);
      pick_shift_re = 9'(block_exponent[2]) + 9'sd32 - half_row - half_column;
    end else begin
      distance = 5'(pick_row[2:0]) - 5'(pick_column[2:0]);
      if (distance[4]) begin
        lag = 3'(-distance);
        pick_re = $signed(lag_word[1][lag][0]);
        pick_im = -$signed(lag_word[1][lag][1]);
      end else begin
        lag = 3'(distance);
        pick_re = $signed(lag_word[1][lag][0]);
        pick_im = $signed(lag_word[1][lag][1]);
      end
      pick_shift_re = 9'(block_exponent[1]) + 9'sd32 - half_row - half_column;
    end
    if (!pick_row[4]) begin
      pick_shift_im = pick_shift_re;
    end
    if (pick_row[4:0] == 5'(pick_column)) begin
      pick_im = 18'sd0;
    end
  end

  logic signed [17:0] shift_re;
  logic signed [17:0] shift_im;
  logic signed [8:0]  shift_amount_re;
  logic signed [8:0]  shift_amount_im;

  always_ff @(posedge clk) begin
    shift_re <= pick_re;
    shift_im <= pick_im;
    shift_amount_re <= pick_shift_re;
    shift_amount_im <= pick_shift_im;
  end

  // right shifts round on the last bit shifted out, so only left shifts can saturate
  function automatic logic signed [40:0] place(input logic signed [17:0] mantissa, input logic signed [8:0] shift);
    logic signed [58:0] wide;
    logic signed [17:0] shifted;
    logic signed [18:0] rounded;
    logic [5:0]         amount;
    if (shift >= 0) begin
      amount = (shift > 9'sd40) ? 6'd40 : 6'(shift);
      wide = 59'(mantissa) <<< amount;
      if (wide > 59'sd274877906943) begin
        return 41'sd274877906943;
      end
      if (wide < -59'sd274877906943) begin
        return -41'sd274877906943;
      end
      return 41'(wide);
    end
    amount = (shift < -9'sd19) ? 6'd19 : 6'(-shift);
    shifted = mantissa >>> (amount - 6'd1);
    rounded = (19'(shifted) + 19'sd1) >>> 1;
    return 41'(rounded);
  endfunction

  always_ff @(posedge clk) begin
    init_re <= place(shift_re, shift_amount_re);
    init_im <= place(shift_im, shift_amount_im);
  end

endmodule
