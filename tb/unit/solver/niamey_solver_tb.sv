`timescale 1ns / 1ps

module niamey_solver_tb;

  localparam int CASES = 8;
  localparam int BOUND = 700;
  localparam int STAT_DELAY = 4;

  string names [CASES] = '{
      "well_conditioned", "excluded_cells", "strong_leakage", "weak_leakage",
      "all_excluded", "constant_power_unloaded", "constant_power_loaded", "constant_power_heavy"
  };

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  chan = 3'd0;
  logic [23:0] load = 24'd0;
  logic        busy;
  logic        stat_req;
  logic        stat_valid = 1'b0;
  logic [39:0] stat_data = 40'd0;
  logic        coef_valid;
  logic [3:0]  coef_index;
  logic [23:0] coef_re;
  logic [23:0] coef_im;
  logic        done;
  logic        fail;
  logic        scan_en = 1'b0;

  always #0.4705 clk = ~clk;

  niamey_solver dut (.*);

  logic [63:0] vectors [98];
  int          errors = 0;
  int          cycle = 0;
  int          started = 0;
  int          last_coefficient = 0;
  int          received = 0;
  int          worst = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // coefficient checks
  // outputs count only once reset is released, so a random start state is not taken for a coefficient
  always @(posedge clk) begin
    if (rst_n && coef_valid) begin
      if (coef_index != 4'(received)) begin
        $display("coefficient %0d arrived with index %0d", received, coef_index);
        errors++;
      end
      if ({coef_re, coef_im} != vectors[81 + int'(coef_index)][47:0]) begin
        $display("coefficient %0d: got %h %h, expected %h %h", coef_index, coef_re, coef_im,
                 vectors[81 + int'(coef_index)][47:24], vectors[81 + int'(coef_index)][23:0]);
        errors++;
      end
      received++;
      last_coefficient = cycle;
    end
  end

  task automatic run_case(input int number, input int repeat_count);
    string path;
    path = {"tests/cases/solver/", names[number], ".hex"};
    $readmemh(path, vectors);
    for (int pass = 0; pass < repeat_count; pass++) begin
      received = 0;
      @(negedge clk);
      load = vectors[0][23:0];
      chan = 3'(number);
      start = 1'b1;
      started = cycle;
      @(negedge clk);
      start = 1'b0;
      load = 24'hFFFFFF;
      if (!busy) begin
        $display("%s: busy not asserted", names[number]);
        errors++;
      end
      while (!stat_req) @(negedge clk);
      repeat (STAT_DELAY) @(negedge clk);
      for (int b = 0; b < 80; b++) begin
        stat_valid = 1'b1;
        stat_data = vectors[1 + b][39:0];
        @(negedge clk);
      end
      stat_valid = 1'b0;
      stat_data = 40'hX;
      while (!done) @(negedge clk);
      if (fail != vectors[97][0]) begin
        $display("%s: fail %0d, expected %0d", names[number], fail, vectors[97][0]);
        errors++;
      end
      if (received != 16) begin
        $display("%s: %0d coefficients returned", names[number], received);
        errors++;
      end
      if (last_coefficient - started > worst) begin
        worst = last_coefficient - started;
      end
      $display("%s: fail %0d, %0d cycles from start to the last coefficient", names[number], fail,
               last_coefficient - started);
      if (last_coefficient - started > BOUND) begin
        $display("%s: over the bound of %0d cycles", names[number], BOUND);
        errors++;
      end
      @(negedge clk);
      if (busy) begin
        $display("%s: busy after done", names[number]);
        errors++;
      end
    end
  endtask

  // reciprocal square root of every fraction F, against the Newton step with the seed formula
  logic               check_valid = 1'b0;
  logic signed [40:0] check_pivot = 41'sd0;
  logic               check_fail;
  logic [1:0][3:0]    check_exponent;
  logic               check_root_valid;
  logic [3:0]         check_column;
  logic [3:0]         check_root_exponent;
  logic [17:0]        check_mantissa;
  int                 roots = 0;
  int                 wrong_roots = 0;
  logic               sweep_done = 1'b0;

  niamey_solver_rsqrt u_rsqrt_check (
      .clk          (clk),
      .rst_n        (rst_n),
      .pivot_valid  (check_valid),
      .pivot        (check_pivot),
      .pivot_column (4'd0),
      .fail         (check_fail),
      .exponent     (check_exponent),
      .root_valid   (check_root_valid),
      .root_column  (check_column),
      .root_exponent(check_root_exponent),
      .root_mantissa(check_mantissa)
  );

  function automatic longint square_root(input longint value);
    longint low = 0;
    longint high = 65536;
    while (high - low > 1) begin
      if ((low + high) / 2 * ((low + high) / 2) <= value) begin
        low = (low + high) / 2;
      end else begin
        high = (low + high) / 2;
      end
    end
    return low;
  endfunction

  function automatic longint newton_root(input longint fraction);
    longint index = fraction >> 8;
    longint seed = (square_root((64'd1 << 31) / (2 * index + 1)) + 1) >> 1;
    longint power = (fraction * seed * seed + (64'd1 << 17)) >> 18;
    return (seed * (3 * (64'd1 << 18) - power) + (64'd1 << 12)) >> 13;
  endfunction

  // pivot F 2^6 has e = 3 and fraction F
  initial begin
    @(posedge rst_n);
    for (int f = 1 << 14; f < 1 << 16; f++) begin
      @(negedge clk);
      check_valid = 1'b1;
      check_pivot = 41'(f) <<< 6;
    end
    @(negedge clk);
    check_valid = 1'b0;
    repeat (10) @(negedge clk);
    sweep_done = 1'b1;
  end

  always @(posedge clk) begin
    longint fraction;
    longint expected;
    if (rst_n && check_root_valid) begin
      fraction = 64'd16384 + 64'(roots);
      expected = newton_root(fraction);
      if (check_root_exponent != 4'd3 || 64'(check_mantissa) != expected) begin
        if (wrong_roots < 4) begin
          $display("fraction %0d: root %0d, expected %0d", fraction, check_mantissa, expected);
        end
        wrong_roots++;
      end
      roots++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int c = 0; c < CASES; c++) begin
      run_case(c, 1);
    end
    run_case(0, 2);
    wait (sweep_done);
    $display("%0d fractions, %0d wrong roots", roots, wrong_roots);
    if (roots != 3 << 14 || wrong_roots != 0) begin
      errors++;
    end
    $display("FIGURE solver_cycles %0d", worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
