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

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int c = 0; c < CASES; c++) begin
      run_case(c, 1);
    end
    run_case(0, 2);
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
