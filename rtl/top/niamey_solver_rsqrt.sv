module niamey_solver_rsqrt (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               pivot_valid,
    input  logic signed [40:0] pivot,
    input  logic [3:0]         pivot_column,
    output logic               fail,
    output logic [3:0]         exponent,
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
      exponent <= half;
    end
  end

  // seed
  logic [10:0] seed;
  logic [21:0] square;
  logic        seed_valid;
  logic [3:0]  seed_column;
  logic [3:0]  seed_exponent;
  logic [10:0] seed_value;
  logic [21:0] seed_square;
  logic [15:0] seed_fraction;

  niamey_solver_seed u_seed (
      .index (normal_fraction[15:8]),
      .seed  (seed),
      .square(square)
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
    seed_exponent <= exponent;
    seed_value <= seed;
    seed_square <= square;
    seed_fraction <= normal_fraction;
  end

  // one Newton step
  logic signed [39:0] estimate;
  logic [10:0]        delay_value [2];
  logic [3:0]         delay_column [2];
  logic [3:0]         delay_exponent [2];
  logic [1:0]         delay_valid;

  niamey_solver_multiply #(.A_WIDTH(17), .B_WIDTH(23)) u_estimate (
      .clk    (clk),
      .a      ($signed({1'b0, seed_fraction})),
      .b      ($signed({1'b0, seed_square})),
      .product(estimate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 2'b00;
    end else begin
      delay_valid <= {delay_valid[0], seed_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_value[0] <= seed_value;
    delay_value[1] <= delay_value[0];
    delay_column[0] <= seed_column;
    delay_column[1] <= delay_column[0];
    delay_exponent[0] <= seed_exponent;
    delay_exponent[1] <= delay_exponent[0];
  end

  logic               error_valid;
  logic [3:0]         error_column;
  logic [3:0]         error_exponent;
  logic [10:0]        error_value;
  logic signed [21:0] error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    error_column <= delay_column[1];
    error_exponent <= delay_exponent[1];
    error_value <= delay_value[1];
    error <= 22'sd786432 - 22'((estimate + 40'sd131072) >>> 18);
  end

  logic signed [33:0] refined;
  logic [3:0]         refine_column [2];
  logic [3:0]         refine_exponent [2];
  logic [1:0]         refine_valid;

  niamey_solver_multiply #(.A_WIDTH(12), .B_WIDTH(22)) u_refine (
      .clk    (clk),
      .a      ($signed({1'b0, error_value})),
      .b      (error),
      .product(refined)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_valid <= 2'b00;
    end else begin
      refine_valid <= {refine_valid[0], error_valid};
    end
  end

  always_ff @(posedge clk) begin
    refine_column[0] <= error_column;
    refine_column[1] <= refine_column[0];
    refine_exponent[0] <= error_exponent;
    refine_exponent[1] <= refine_exponent[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= refine_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    root_column <= refine_column[1];
    root_exponent <= refine_exponent[1];
    root_mantissa <= 18'((refined + 34'sd4096) >>> 13);
  end

endmodule
