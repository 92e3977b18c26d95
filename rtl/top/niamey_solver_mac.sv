module niamey_solver_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               issue_valid,
    input  logic               issue_back,
    input  logic               issue_first,
    input  logic               issue_last,
    input  logic [1:0]         issue_mask,
    input  logic [9:0]         issue_tag,
    input  logic [71:0]        word_a,
    input  logic [71:0]        word_b,
    input  logic [35:0]        vector,
    input  logic signed [40:0] init_re,
    input  logic signed [40:0] init_im,
    input  logic               step_load,
    input  logic [35:0]        step_start,
    output logic               result_valid,
    output logic               result_back,
    output logic [9:0]         result_tag,
    output logic signed [40:0] result_re,
    output logic signed [40:0] result_im,
    output logic [1:0]         update_write,
    output logic [2:0]         update_index,
    output logic [71:0]        update_word,
    output logic               step_ready,
    output logic [35:0]        step_entry,
    output logic               step_take
);

  // operands
  logic               op_valid;
  logic               op_back;
  logic               op_first;
  logic               op_last;
  logic [1:0]         op_mask;
  logic [9:0]         op_tag;
  logic signed [17:0] a_re [2];
  logic signed [17:0] a_im [2];
  logic signed [17:0] w_re [2];
  logic signed [17:0] w_im [2];
  logic [35:0]        op_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  // The operands hold the complement, so each flop's inverted output drives its multipliers directly.
  logic [17:0] a_re_n [2];
  logic [17:0] a_im_n [2];
  logic [17:0] w_re_n [2];
  logic [17:0] w_im_n [2];

  always_ff @(posedge clk) begin
    op_back <= issue_back;
    op_first <= issue_first;
    op_last <= issue_last;
    op_mask <= issue_mask;
    op_tag <= issue_tag;
    for (int h = 0; h < 2; h++) begin
      op_sum[h] <= word_b[36*h +: 36];
      if (issue_mask[h]) begin
        a_re_n[h] <= ~word_a[36*h +: 18];
        a_im_n[h] <= ~word_a[36*h+18 +: 18];
      end else begin
        a_re_n[h] <= '1;
        a_im_n[h] <= '1;
      end
      if (!issue_mask[h]) begin
        w_re_n[h] <= '1;
        w_im_n[h] <= '1;
      end else if (issue_back) begin
        w_re_n[h] <= ~vector[17:0];
        w_im_n[h] <= ~vector[35:18];
      end else begin
        w_re_n[h] <= ~word_b[36*h +: 18];
        w_im_n[h] <= ~word_b[36*h+18 +: 18];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_operand
    assign a_re[h] = ~a_re_n[h];
    assign a_im[h] = ~a_im_n[h];
    assign w_re[h] = ~w_re_n[h];
    assign w_im[h] = ~w_im_n[h];
  end

  // partial products of the four real products of each half
  localparam int TERMS = 2;

  logic [TERMS-1:0][35:0] re_re [2];
  logic [TERMS-1:0][35:0] im_im [2];
  logic [TERMS-1:0][35:0] re_im [2];
  logic [TERMS-1:0][35:0] im_re [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    niamey_solver_multiply #(.SUM(0)) u_re_re (.clk(clk), .a(a_re[h]), .b(w_re[h]), .terms(re_re[h]), .product());
    niamey_solver_multiply #(.SUM(0)) u_im_im (.clk(clk), .a(a_im[h]), .b(w_im[h]), .terms(im_im[h]), .product());
    niamey_solver_multiply #(.SUM(0)) u_re_im (.clk(clk), .a(a_re[h]), .b(w_im[h]), .terms(re_im[h]), .product());
    niamey_solver_multiply #(.SUM(0)) u_im_re (.clk(clk), .a(a_im[h]), .b(w_re[h]), .terms(im_re[h]), .product());
  end

  logic        product_valid [2];
  logic        product_back [2];
  logic        product_first;
  logic        product_last [2];
  logic [1:0]  product_mask [2];
  logic [9:0]  product_tag [2];
  logic [71:0] product_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid[0] <= 1'b0;
      product_valid[1] <= 1'b0;
    end else begin
      product_valid[0] <= op_valid;
      product_valid[1] <= product_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    product_back[0] <= op_back;
    product_back[1] <= product_back[0];
    product_first <= op_first;
    product_last[0] <= op_last;
    product_last[1] <= product_last[0];
    product_mask[0] <= op_mask;
    product_mask[1] <= product_mask[0];
    product_tag[0] <= op_tag;
    product_tag[1] <= product_tag[0];
    product_sum[0] <= {op_sum[1], op_sum[0]};
    product_sum[1] <= product_sum[0];
  end

  // Each complex product is summed from its eight partial products in one stage. The factor takes the
  // conjugate of the second operand and the substitution does not, which only changes the signs.
  logic signed [37:0] sum_re [2];
  logic signed [37:0] sum_im [2];
  logic [37:0]        complex_re_n [2];
  logic [37:0]        complex_im_n [2];
  logic signed [37:0] complex_re [2];
  logic signed [37:0] complex_im [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sum_re[h] = '0;
      sum_im[h] = '0;
      for (int p = 0; p < TERMS; p++) begin
        sum_re[h] = sum_re[h] + 38'($signed(re_re[h][p]));
        sum_im[h] = sum_im[h] + 38'($signed(im_re[h][p]));
        if (product_back[0]) begin
          sum_re[h] = sum_re[h] - 38'($signed(im_im[h][p]));
          sum_im[h] = sum_im[h] + 38'($signed(re_im[h][p]));
        end else begin
          sum_re[h] = sum_re[h] + 38'($signed(im_im[h][p]));
          sum_im[h] = sum_im[h] - 38'($signed(re_im[h][p]));
        end
      end
    end
  end

  // held as the complement, like the multipliers' own registers
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      complex_re_n[h] <= ~sum_re[h];
      complex_im_n[h] <= ~sum_im[h];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_complex
    assign complex_re[h] = ~complex_re_n[h];
    assign complex_im[h] = ~complex_im_n[h];
  end

  // accumulate, or update the right-hand side
  logic signed [40:0] base_re;
  logic signed [40:0] base_im;
  logic signed [40:0] acc_re;
  logic signed [40:0] acc_im;
  logic [71:0]        updated;

  function automatic logic signed [17:0] update(input logic signed [17:0] value, input logic signed [37:0] product);
    logic signed [40:0] wide;
    wide = (41'(value) <<< 16) - 41'(product);
    wide = (wide + 41'sd32768) >>> 16;
    if (wide > 41'sd131071) begin
      return 18'sd131071;
    end
    if (wide < -41'sd131071) begin
      return -18'sd131071;
    end
    return 18'(wide);
  endfunction

  // Four copies of the initial value's select, which drives 82 multiplexers.
  logic [3:0] take_init;

  always_ff @(posedge clk) begin
    take_init <= {4{product_first}};
  end

  always_comb begin
    for (int b = 0; b < 41; b++) begin
      base_re[b] = take_init[b / 21] ? init_re[b] : result_re[b];
      base_im[b] = take_init[2 + b / 21] ? init_im[b] : result_im[b];
    end
    acc_re = base_re - 41'(complex_re[0]) - 41'(complex_re[1]);
    acc_im = base_im - 41'(complex_im[0]) - 41'(complex_im[1]);
    for (int h = 0; h < 2; h++) begin
      updated[36*h +: 18] = update($signed(product_sum[1][36*h +: 18]), complex_re[h]);
      updated[36*h+18 +: 18] = update($signed(product_sum[1][36*h+18 +: 18]), complex_im[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid[1] && (product_back[1] || product_last[1]);
    end
  end

  always_ff @(posedge clk) begin
    result_back <= product_back[1];
    result_tag <= product_tag[1];
    if (product_valid[1] && !product_back[1]) begin
      result_re <= acc_re;
      result_im <= acc_im;
    end
  end

  // The substitution writes its updated entries of s back from this stage, without a register.
  assign update_write = (product_valid[1] && product_back[1]) ? product_mask[1] : 2'b00;
  assign update_index = product_tag[1][8:6];
  assign update_word = updated;

  // The entry that a substitution step passes to the scaler, one cycle ahead so that the scaler can load it
  // into its operand registers. Outside the substitution it is step_start, the last entry of s.
  assign step_ready = product_valid[1] && product_back[1] && product_tag[1][9] || step_load;

  always_comb begin
    if (!product_back[1]) begin
      step_entry = step_start;
    end else if (product_tag[1][4]) begin
      step_entry = updated[71:36];
    end else begin
      step_entry = updated[35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_take <= 1'b0;
    end else begin
      step_take <= step_ready;
    end
  end

endmodule
