module niamey_solver_rsqrt (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pivot_valid,
    input  logic signed [40:0] pivot,
    input  logic [3:0]         pivot_column,
    output logic               fail,
    output logic [1:0][3:0]    exponent,
    output logic               root_valid,
    output logic [3:0]         root_column,
    output logic [3:0]         root_exponent,
    output logic [17:0]        root_mantissa
);

  // normalise to an even power of two
  logic [5:0]  top;
  logic [3:0]  half;
  logic [15:0] fraction;

  always_comb begin
    top = 6'd0;
    for (int b = 0; b < 40; b++) begin
      if (pivot[b]) begin
        top = 6'(b);
      end
    end
    half = 4'(top[5:1] - 5'd7);
    fraction = 16'(pivot >> {half, 1'b0});
  end

  logic        normal_valid;
  logic [3:0]  normal_column;
  logic [15:0] normal_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      fail <= 1'b0;
    end else begin
      normal_valid <= pivot_valid && pivot >= 41'sd1048576;
      fail <= pivot_valid && pivot < 41'sd1048576;
    end
  end

  always_ff @(posedge clk) begin
    normal_column <= pivot_column;
    normal_fraction <= fraction;
    if (pivot_valid) begin
      exponent <= {2{half}};
    end
  end

  // seed, its square and the table's deficit D = 2^28 - t Y0^2 for the fraction's top byte t
  logic [10:0] seed;
  logic [21:0] square;
  logic [21:0] deficit;
  logic        seed_valid;
  logic [3:0]  seed_column;
  logic [3:0]  seed_exponent;
  logic [10:0] seed_value;
  logic [21:0] seed_square;
  logic [21:0] seed_deficit;
  logic [7:0]  seed_low;

  niamey_solver_seed u_seed (
      .index  (normal_fraction[15:8]),
      .seed   (seed),
      .square (square),
      .deficit(deficit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_column <= normal_column;
    seed_exponent <= exponent[0];
    seed_value <= seed;
    seed_square <= square;
    seed_deficit <= deficit;
    seed_low <= normal_fraction[7:0];
  end

  // The Newton step needs F Y0^2 = 2^36 - 256 D + f Y0^2 for F = 256 t + f, so only the low byte is
  // multiplied. The correction q = round(f Y0^2 - 256 D, 18) is P - 2^18 for P = round(F Y0^2, 18).
  logic [1:0][31:0] estimate_terms;
  logic             estimate_valid;
  logic [3:0]       estimate_column;
  logic [3:0]       estimate_exponent;
  logic [10:0]      estimate_value;
  logic [21:0]      estimate_deficit;

  niamey_solver_multiply #(.A_WIDTH(23), .B_WIDTH(9), .SUM(0)) u_estimate (
      .clk    (clk),
      .a      ($signed({1'b0, seed_square})),
      .b      ($signed({1'b0, seed_low})),
      .terms  (estimate_terms),
      .product()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    estimate_column <= seed_column;
    estimate_exponent <= seed_exponent;
    estimate_value <= seed_value;
    estimate_deficit <= seed_deficit;
  end

  logic signed [31:0] estimate_sum;
  logic               correction_valid;
  logic [3:0]         correction_column;
  logic [3:0]         correction_exponent;
  logic [10:0]        correction_value;
  logic signed [12:0] correction;

  assign estimate_sum = $signed(estimate_terms[0]) + $signed(estimate_terms[1])
      - $signed({2'b00, estimate_deficit, 8'd0}) + 32'sd131072;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= estimate_valid;
    end
  end

  always_ff @(posedge clk) begin
    correction_column <= estimate_column;
    correction_exponent <= estimate_exponent;
    correction_value <= estimate_value;
    correction <= 13'(estimate_sum >>> 18);
  end

  // RM = round(Y0 (2^19 - q), 13)
  logic [1:0][24:0] refine_terms;
  logic             refine_valid;
  logic [3:0]       refine_column;
  logic [3:0]       refine_exponent;
  logic [10:0]      refine_value;
  logic signed [30:0] refined;

  niamey_solver_multiply #(.A_WIDTH(12), .B_WIDTH(13), .SUM(0)) u_refine (
      .clk    (clk),
      .a      ($signed({1'b0, correction_value})),
      .b      (correction),
      .terms  (refine_terms),
      .product()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_valid <= 1'b0;
    end else begin
      refine_valid <= correction_valid;
    end
  end

  always_ff @(posedge clk) begin
    refine_column <= correction_column;
    refine_exponent <= correction_exponent;
    refine_value <= correction_value;
  end

  assign refined = $signed({1'b0, refine_value, 19'd0}) - 31'($signed(refine_terms[0]))
      - 31'($signed(refine_terms[1])) + 31'sd4096;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= refine_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_column <= refine_column;
    root_exponent <= refine_exponent;
    root_mantissa <= 18'(refined >>> 13);
  end

  always_ff @(posedge clk) begin
    if (rst_n && correction_valid) begin
      assert (correction >= -13'sd2107 && correction <= 13'sd2009)
      else $error("root correction %0d outside the table's range", correction);
    end
  end

endmodule
