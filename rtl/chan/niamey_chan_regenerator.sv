module niamey_chan_regenerator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   chan_id,
  input  logic         coef_valid,
  input  logic [2:0]   coef_chan,
  input  logic [3:0]   coef_index,
  input  logic [23:0]  coef_re,
  input  logic [23:0]  coef_im,
  input  logic         lanes_busy,
  output logic         build,
  output logic [1:0]   build_job,
  output logic [59:0]  build_operand [2],
  output logic [7:0]   build_index,
  output logic         build_clear,
  output logic         build_round_start,
  output logic         build_hold,
  output logic         build_tag,
  input  logic         build_update,
  input  logic         build_update_tag,
  input  logic [415:0] build_held [2],
  output logic         table_ready,
  input  logic         pregen_valid,
  input  logic [7:0]   pregen_code,
  output logic         grid_read,
  output logic         grid_bank,
  output logic [9:0]   grid_address,
  input  logic [127:0] grid_word,
  output logic [31:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  output logic         res_tuser
);

  // coefficients: a_0..a_7 then b_0..b_7
  logic [47:0] coefficient [16];
  logic [15:0] received;
  logic        take_coefficient;
  logic        build_start;

  assign take_coefficient = coef_valid && coef_chan == chan_id;

  always_ff @(posedge clk) begin
    if (reset)
      received <= 16'd0;
    else if (build_start)
      received <= 16'd0;
    else if (take_coefficient)
      received[coef_index] <= 1'b1;
  end

  for (genvar index = 0; index < 16; index++) begin : g_coefficient
    logic coefficient_clock;

    niamey_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_coefficient && coef_index == index),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clock)
    );

    logic [47:0] stored;

    always_ff @(posedge coefficient_clock) begin
      stored <= {coef_im, coef_re};
    end

    assign coefficient[index] = stored;
  end

  // subtraction state
  logic        subtracting;
  logic [11:0] cell_count;
  logic        bank;

  // build sequence: 64 groups of eight products, then four to flush the last group
  logic       building;
  logic       sequencing;
  logic       flushing;
  logic [5:0] group;
  logic [2:0] order;
  logic [1:0] flush_count;

  assign build_start = &received && !building && !table_ready && !subtracting && !pregen_valid && !lanes_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequencing <= 1'b0;
      flushing <= 1'b0;
    end else if (build_start) begin
      sequencing <= 1'b1;
    end else if (sequencing && group == 6'd63 && order == 3'd7) begin
      sequencing <= 1'b0;
      flushing <= 1'b1;
    end else if (flushing && flush_count == 2'd3) begin
      flushing <= 1'b0;
    end
    if (build_start) begin
      group <= 6'd0;
      order <= 3'd0;
      flush_count <= 2'd0;
    end else if (sequencing) begin
      order <= order + 3'd1;
      if (order == 3'd7)
        group <= group + 6'd1;
    end else if (flushing) begin
      flush_count <= flush_count + 2'd1;
    end
  end

  assign build = building;
  assign build_job = {2{sequencing | flushing}};
  assign build_index = 8'd0 - {2'b00, group} * {5'd0, order};
  assign build_clear = flushing || order < 3'd4;
  assign build_round_start = sequencing && order == 3'd0;
  assign build_hold = flushing || (order < 3'd4 && group != 6'd0);
  assign build_tag = flushing ? flush_count == 2'd3 : (order == 3'd3 && group != 6'd0);

  for (genvar lane = 0; lane < 2; lane++) begin : g_operand
    logic [47:0] chosen;

    assign chosen = flushing ? 48'd0 : coefficient[8*lane + order];
    assign build_operand[lane] = {30'(signed'(chosen[47:24])), 30'(signed'(chosen[23:0]))};
  end

  // h[k0 + 64m] = r0 + (-1)^m r2 + (-j)^m (r1 + (-1)^m r3), where r_i sums the orders n = i mod 4
  logic       post_active;
  logic [1:0] post_quarter;
  logic [5:0] post_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_active <= 1'b0;
    end else if (build_update && build_update_tag) begin
      post_active <= 1'b1;
    end else if (post_active && post_quarter == 2'd3) begin
      post_active <= 1'b0;
    end
    if (build_start) begin
      post_group <= 6'd0;
    end else if (post_active && post_quarter == 2'd3) begin
      post_group <= post_group + 6'd1;
    end
    if (!post_active)
      post_quarter <= 2'd0;
    else
      post_quarter <= post_quarter + 2'd1;
  end

  logic        sum_valid;
  logic [1:0]  sum_quarter;
  logic [7:0]  sum_address;
  logic        result_valid;
  logic [7:0]  result_address;
  logic [15:0] result [2][2];

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= post_active;
      result_valid <= sum_valid;
    end
    sum_quarter <= post_quarter;
    sum_address <= {post_quarter, post_group};
    result_address <= sum_address;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_post
    logic signed [43:0] r_re [4];
    logic signed [43:0] r_im [4];
    logic signed [43:0] a_re;
    logic signed [43:0] a_im;
    logic signed [43:0] b_re;
    logic signed [43:0] b_im;
    logic signed [43:0] h_re;
    logic signed [43:0] h_im;

    always_comb begin
      for (int index = 0; index < 4; index++) begin
        r_re[index] = 44'(signed'(build_held[lane][104*index +: 52]));
        r_im[index] = 44'(signed'(build_held[lane][104*index+52 +: 52]));
      end
    end

    always_ff @(posedge clk) begin
      if (post_quarter[0]) begin
        a_re <= r_re[0] - r_re[2];
        a_im <= r_im[0] - r_im[2];
        b_re <= r_re[1] - r_re[3];
        b_im <= r_im[1] - r_im[3];
      end else begin
        a_re <= r_re[0] + r_re[2];
        a_im <= r_im[0] + r_im[2];
        b_re <= r_re[1] + r_re[3];
        b_im <= r_im[1] + r_im[3];
      end
    end

    always_comb begin
      case (sum_quarter)
        2'd0: begin
          h_re = a_re + b_re;
          h_im = a_im + b_im;
        end
        2'd1: begin
          h_re = a_re + b_im;
          h_im = a_im - b_re;
        end
        2'd2: begin
          h_re = a_re - b_re;
          h_im = a_im - b_im;
        end
        default: begin
          h_re = a_re - b_im;
          h_im = a_im + b_re;
        end
      endcase
    end

    // the rounding half was added at the first product, so a shift finishes it
    always_ff @(posedge clk) begin
      result[lane][0] <= saturate(h_re >>> 22);
      result[lane][1] <= saturate(h_im >>> 22);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [43:0] value);
    if (value > 44'sd32767)
      return 16'sd32767;
    else if (value < -44'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  // table
  logic        table_write;
  logic        table_read;
  logic [63:0] table_word;

  assign table_write = result_valid;
  assign table_read = pregen_valid;

  niamey_sram_256x64 u_table (
    .clk          (clk),
    .chip_enable  (table_write | table_read),
    .write_enable (table_write),
    .address      (table_write ? result_address : cell_count[7:0]),
    .write_data   ({result[1][1], result[1][0], result[0][1], result[0][0]}),
    .read_data    (table_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      building <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      if (build_start)
        building <= 1'b1;
      else if (result_valid && result_address == 8'd255)
        building <= 1'b0;
      if (result_valid && result_address == 8'd255)
        table_ready <= 1'b1;
      else if (pregen_valid && !subtracting)
        table_ready <= 1'b0;
    end
  end

  // subtraction
  always_ff @(posedge clk) begin
    if (reset) begin
      subtracting <= 1'b0;
      cell_count <= 12'd0;
      bank <= 1'b0;
    end else if (pregen_valid) begin
      cell_count <= cell_count + 12'd1;
      if (cell_count == 12'd4095) begin
        subtracting <= 1'b0;
        bank <= ~bank;
      end else begin
        subtracting <= 1'b1;
      end
    end
  end

  assign grid_read = pregen_valid && cell_count[1:0] == 2'd0;
  assign grid_bank = bank;
  assign grid_address = cell_count[11:2];

  // residual pipeline
  logic        fetch_valid;
  logic        fetch_last;
  logic [1:0]  fetch_position;
  logic [7:0]  fetch_code;
  logic        cell_valid;
  logic        cell_last;
  logic [1:0]  cell_position;
  logic [7:0]  cell_code;
  logic [63:0] cell_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      fetch_valid <= pregen_valid;
      cell_valid <= fetch_valid;
    end
    fetch_last <= cell_count == 12'd4095;
    fetch_position <= cell_count[1:0];
    fetch_code <= pregen_code;
    cell_last <= fetch_last;
    cell_position <= fetch_position;
    cell_code <= fetch_code;
    cell_table <= table_word;
  end

  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic               excluded;

  assign z_i = grid_word[32*cell_position +: 16];
  assign z_q = grid_word[32*cell_position+16 +: 16];
  assign excluded = z_i == -16'sd32768;

  logic               product_valid;
  logic               product_last;
  logic               product_excluded;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= cell_valid;
    product_last <= cell_last;
    product_excluded <= excluded;
    difference_i <= 17'(z_i) - 17'(signed'(cell_table[15:0]));
    difference_q <= 17'(z_q) - 17'(signed'(cell_table[31:16]));
    product_i <= signed'({1'b0, cell_code}) * signed'(cell_table[47:32]);
    product_q <= signed'({1'b0, cell_code}) * signed'(cell_table[63:48]);
  end

  logic               term_valid;
  logic               term_last;
  logic               term_excluded;
  logic signed [16:0] term_difference_i;
  logic signed [16:0] term_difference_q;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;

  always_ff @(posedge clk) begin
    if (reset)
      term_valid <= 1'b0;
    else
      term_valid <= product_valid;
    term_last <= product_last;
    term_excluded <= product_excluded;
    term_difference_i <= difference_i;
    term_difference_q <= difference_q;
    term_i <= 17'((product_i + 25'sd128) >>> 8);
    term_q <= 17'((product_q + 25'sd128) >>> 8);
  end

  logic signed [17:0] residual_i;
  logic signed [17:0] residual_q;

  assign residual_i = 18'(term_difference_i) - 18'(term_i);
  assign residual_q = 18'(term_difference_q) - 18'(term_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      res_tuser <= 1'b0;
      res_tdata <= 32'd0;
    end else begin
      res_tvalid <= term_valid;
      res_tlast <= term_valid & term_last;
      res_tuser <= term_valid & term_excluded;
      if (!term_valid || term_excluded)
        res_tdata <= 32'd0;
      else
        res_tdata <= {saturate(44'(residual_q)), saturate(44'(residual_i))};
    end
  end

  // the table must not change while a subtraction reads it
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(table_write && (subtracting || pregen_valid)))
        else $error("regenerator table written while a subtraction reads it");
      assert (!(pregen_valid && !subtracting && !table_ready))
        else $error("subtraction started before the table was built");
      assert (!(take_coefficient && building))
        else $error("coefficients changed during a table build");
    end
  end

endmodule
