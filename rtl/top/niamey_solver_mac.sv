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
    output logic               result_valid,
    output logic               result_back,
    output logic [9:0]         result_tag,
    output logic [1:0]         result_mask,
    output logic signed [40:0] result_re,
    output logic signed [40:0] result_im,
    output logic [71:0]        result_word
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

  // two complex products
  logic signed [35:0] re_re [2];
  logic signed [35:0] im_im [2];
  logic signed [35:0] re_im [2];
  logic signed [35:0] im_re [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    niamey_solver_multiply u_re_re (.clk(clk), .a(a_re[h]), .b(w_re[h]), .product(re_re[h]));
    niamey_solver_multiply u_im_im (.clk(clk), .a(a_im[h]), .b(w_im[h]), .product(im_im[h]));
    niamey_solver_multiply u_re_im (.clk(clk), .a(a_re[h]), .b(w_im[h]), .product(re_im[h]));
    niamey_solver_multiply u_im_re (.clk(clk), .a(a_im[h]), .b(w_re[h]), .product(im_re[h]));
  end

  logic        product_valid [2];
  logic        product_back [2];
  logic        product_first [2];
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
    product_first[0] <= op_first;
    product_first[1] <= product_first[0];
    product_last[0] <= op_last;
    product_last[1] <= product_last[0];
    product_mask[0] <= op_mask;
    product_mask[1] <= product_mask[0];
    product_tag[0] <= op_tag;
    product_tag[1] <= product_tag[0];
    product_sum[0] <= {op_sum[1], op_sum[0]};
    product_sum[1] <= product_sum[0];
  end

  // accumulate, or update the right-hand side
  logic signed [37:0] part_re [2];
  logic signed [37:0] part_im [2];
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

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      part_re[h] = 38'(re_re[h]) - 38'(im_im[h]);
      part_im[h] = 38'(re_im[h]) + 38'(im_re[h]);
    end
    base_re = product_first[1] ? init_re : result_re;
    base_im = product_first[1] ? init_im : result_im;
    // the factor takes the conjugate of the second operand, the substitution does not
    acc_re = base_re - 41'(re_re[0]) - 41'(im_im[0]) - 41'(re_re[1]) - 41'(im_im[1]);
    acc_im = base_im - 41'(im_re[0]) + 41'(re_im[0]) - 41'(im_re[1]) + 41'(re_im[1]);
    for (int h = 0; h < 2; h++) begin
      updated[36*h +: 18] = update($signed(product_sum[1][36*h +: 18]), part_re[h]);
      updated[36*h+18 +: 18] = update($signed(product_sum[1][36*h+18 +: 18]), part_im[h]);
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
    result_mask <= product_mask[1];
    result_word <= updated;
    if (product_valid[1] && !product_back[1]) begin
      result_re <= acc_re;
      result_im <= acc_im;
    end
  end

endmodule
