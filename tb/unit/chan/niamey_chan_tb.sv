`timescale 1ns/1ps

module niamey_chan_tb;

  localparam int CELLS = 4096;
  localparam int MAX_CPIS = 5;

  // run options
  string case_name;
  int    cpis;
  int    channel;
  int    stall_percent;
  int    seed;
  int    subtraction_delay;

  // clock and reset
  logic clk = 1'b0;
  logic chan_rst_n = 1'b0;
  real  period_ns = 0.941;

  always #(period_ns / 2.0) clk = ~clk;

  // ports
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;
  logic [31:0] cell_tdata = 32'd0;
  logic        cell_tvalid;
  logic        cell_tlast = 1'b0;
  logic        cell_tuser = 1'b0;
  logic        cell_tready;
  logic        take_valid;
  logic        take_last;
  logic        pop_valid = 1'b0;
  logic        pop_drop = 1'b0;
  logic [39:0] sym_x = 40'd0;
  logic [15:0] sym_recip = 16'd0;
  logic [5:0]  sym_exp = 6'd0;
  logic        sym_zero = 1'b0;
  logic [11:0] sym_cell = 12'd0;
  logic        closed;
  logic        stat_start = 1'b0;
  logic        pstat_valid = 1'b0;
  logic [31:0] pstat_code = 32'd0;
  logic        stat_done;
  logic        stat_req = 1'b0;
  logic        stat_valid;
  logic [39:0] stat_data;
  logic        coef_valid = 1'b0;
  logic [2:0]  coef_chan = 3'd0;
  logic [3:0]  coef_index = 4'd0;
  logic [23:0] coef_re = 24'd0;
  logic [23:0] coef_im = 24'd0;
  logic        table_ready;
  logic        pregen_valid = 1'b0;
  logic [7:0]  pregen_code = 8'd0;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;

  niamey_chan dut (
    .clk          (clk),
    .chan_rst_n   (chan_rst_n),
    .chan_id      (3'(channel)),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cell_tdata   (cell_tdata),
    .cell_tvalid  (cell_tvalid),
    .cell_tlast   (cell_tlast),
    .cell_tuser   (cell_tuser),
    .cell_tready  (cell_tready),
    .take_valid   (take_valid),
    .take_last    (take_last),
    .pop_valid    (pop_valid),
    .pop_drop     (pop_drop),
    .sym_x        (sym_x),
    .sym_recip    (sym_recip),
    .sym_exp      (sym_exp),
    .sym_zero     (sym_zero),
    .sym_cell     (sym_cell),
    .closed       (closed),
    .stat_start   (stat_start),
    .pstat_valid  (pstat_valid),
    .pstat_code   (pstat_code),
    .stat_done    (stat_done),
    .stat_req     (stat_req),
    .stat_valid   (stat_valid),
    .stat_data    (stat_data),
    .coef_valid   (coef_valid),
    .coef_chan    (coef_chan),
    .coef_index   (coef_index),
    .coef_re      (coef_re),
    .coef_im      (coef_im),
    .table_ready  (table_ready),
    .pregen_valid (pregen_valid),
    .pregen_code  (pregen_code),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser)
  );

  // case files
  logic [39:0] txref [MAX_CPIS*CELLS];
  logic [32:0] cells [MAX_CPIS*CELLS];
  logic [32:0] expected_res [MAX_CPIS*CELLS];
  logic [39:0] expected_stat [MAX_CPIS*80];
  logic [47:0] coefficients [MAX_CPIS*16];
  logic [23:0] config_words [9];
  int          pwr_shift;

  // symbol broadcast, as the top computes it
  logic [7:0]  codes [MAX_CPIS*CELLS];
  logic [15:0] recips [MAX_CPIS*CELLS];
  logic [5:0]  exps [MAX_CPIS*CELLS];
  logic        zeros [MAX_CPIS*CELLS];

  function automatic void symbol_terms(input logic [39:0] x, output logic [7:0] code,
                                       output logic [15:0] recip, output logic [5:0] exponent,
                                       output logic zero);
    longint xi;
    longint xq;
    longint power;
    longint normal;
    longint quotient;
    int     msb;
    xi = longint'(signed'(x[19:0]));
    xq = longint'(signed'(x[39:20]));
    power = xi * xi + xq * xq;
    zero = power == 0;
    msb = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++)
      if (power[bit_index])
        msb = bit_index;
    if (msb >= 15)
      normal = power >> (msb - 15);
    else
      normal = power << (15 - msb);
    quotient = zero ? 0 : (longint'(1) << 31) / normal;
    recip = quotient > 65535 ? 16'hFFFF : 16'(quotient);
    exponent = 6'(msb);
    code = (power >> pwr_shift) > 255 ? 8'hFF : 8'(power >> pwr_shift);
  endfunction

  // progress shared between the processes
  int cycle = 0;
  int closes = 0;
  int builds = 0;
  int subtraction_started = 0;
  int subtraction_position [MAX_CPIS];
  int subtractions_done = 0;
  int statistics_started = 0;
  int errors = 0;
  int residuals_checked = 0;
  int first_pregen_cycle = -1;
  int first_res_cycle = -1;
  int stat_start_cycle [MAX_CPIS];
  int stat_done_cycle [MAX_CPIS];
  int coefficients_done_cycle [MAX_CPIS];
  int table_ready_cycle [MAX_CPIS];
  int subtraction_end_cycle [MAX_CPIS];
  int close_cycle [MAX_CPIS];

  always @(posedge clk) cycle <= cycle + 1;

  // every process acts just after a clock edge: outputs have settled, and inputs hold until the next edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endtask

  // cell source, with random stalls, behind the top's port register: the source sees cell_tready a
  // cycle late, and only cells offered while that registered ready is high reach the partition
  logic source_valid = 1'b0;
  logic port_ready = 1'b0;

  always @(posedge clk) port_ready <= chan_rst_n && cell_tready;

  assign cell_tvalid = source_valid && port_ready;

  initial begin : source
    wait (chan_rst_n);
    step();
    for (int index = 0; index < cpis * CELLS; index++) begin
      automatic bit taken;
      while ($urandom_range(99) < stall_percent) begin
        source_valid = 1'b0;
        step();
      end
      source_valid = 1'b1;
      cell_tdata = cells[index][31:0];
      cell_tuser = cells[index][32];
      cell_tlast = index % CELLS == CELLS - 1;
      do begin
        taken = port_ready;
        step();
      end while (!taken);
    end
    source_valid = 1'b0;
  end

  // join: a credit per take, a pop at most every two cycles, behind the subtraction two CPIs back
  int credits = 0;
  int issued = 0;
  int last_issue = -10;

  initial forever begin
    int  cpi;
    int  position;
    bit  allowed;
    int  taken;
    step();
    cpi = issued / CELLS;
    position = issued % CELLS;
    taken = take_valid ? 1 : 0;
    allowed = chan_rst_n && credits > 0 && cycle - last_issue >= 2 && issued < cpis * CELLS;
    if (cpi >= 2 && subtractions_done < cpi - 1 && subtraction_position[cpi-2] <= position + 16)
      allowed = 1'b0;
    if (position == 0 && cpi >= 1 && closes >= cpi && statistics_started < cpi)
      allowed = 1'b0;
    pop_valid = allowed;
    if (allowed) begin
      sym_x = txref[issued];
      sym_recip = recips[issued];
      sym_exp = exps[issued];
      sym_zero = zeros[issued];
      sym_cell = 12'(position);
      pop_drop = 1'b0;
      issued = issued + 1;
      last_issue = cycle;
    end
    credits = credits + taken - (allowed ? 1 : 0);
  end

  logic table_ready_seen = 1'b0;

  initial forever begin
    step();
    if (closed) begin
      close_cycle[closes] = cycle;
      closes++;
    end
    if (table_ready && !table_ready_seen) begin
      table_ready_cycle[builds] = cycle;
      builds++;
    end
    table_ready_seen = table_ready;
  end

  // statistics, solve and coefficient return for each CPI
  initial begin : sequencer
    wait (chan_rst_n);
    step();
    for (int cpi = 0; cpi < cpis; cpi++) begin
      automatic int beat;
      automatic int request_cycle;
      wait (closes > cpi && builds >= cpi);
      step();
      stat_start = 1'b1;
      stat_start_cycle[cpi] = cycle;
      statistics_started = cpi + 1;
      step();
      stat_start = 1'b0;
      repeat (2) step();
      for (int block = 0; block < 16; block++) begin
        for (int symbol = 0; symbol < 16; symbol++) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            automatic int word = block + 16 * quarter;
            automatic int base = cpi * CELLS + 256 * symbol + 4 * word;
            pstat_valid = 1'b1;
            pstat_code = {codes[base+3], codes[base+2], codes[base+1], codes[base]};
            step();
          end
        end
        pstat_valid = 1'b0;
        repeat (16) step();
      end
      wait (stat_done);
      stat_done_cycle[cpi] = cycle;
      repeat ($urandom_range(40)) step();
      stat_req = 1'b1;
      request_cycle = cycle;
      step();
      stat_req = 1'b0;
      beat = 0;
      while (beat < 80) begin
        step();
        if (stat_valid) begin
          if (beat == 0 && cycle - request_cycle > 4)
            fail($sformatf("stat_valid came %0d cycles after stat_req", cycle - request_cycle));
          if (stat_data !== expected_stat[cpi*80+beat])
            fail($sformatf("cpi %0d stat beat %0d: %h, expected %h", cpi, beat, stat_data,
                           expected_stat[cpi*80+beat]));
          beat++;
        end else if (beat > 0) begin
          fail($sformatf("cpi %0d: gap in the stat stream at beat %0d", cpi, beat));
          beat++;
        end
      end
      step();
      if (stat_valid)
        fail("stat stream longer than 80 beats");

      // the solver's time, then another channel's coefficients ahead of this one's
      repeat (300 + $urandom_range(400)) step();
      for (int index = 0; index < 32; index++) begin
        coef_valid = 1'b1;
        coef_chan = index < 16 ? 3'(channel + 1) : 3'(channel);
        coef_index = 4'(index % 16);
        coef_re = index < 16 ? 24'($urandom) : coefficients[cpi*16 + index%16][23:0];
        coef_im = index < 16 ? 24'($urandom) : coefficients[cpi*16 + index%16][47:24];
        step();
      end
      coef_valid = 1'b0;
      coefficients_done_cycle[cpi] = cycle;
    end
  end

  // subtraction: the whole CPI, one cell a cycle
  initial begin : subtraction
    wait (chan_rst_n);
    step();
    for (int cpi = 0; cpi < cpis; cpi++) begin
      subtraction_position[cpi] = 0;
    end
    for (int cpi = 0; cpi < cpis; cpi++) begin
      // a late start lets the next CPI's coefficients arrive during this subtraction
      wait (builds > cpi && table_ready);
      repeat (subtraction_delay) step();
      subtraction_started = cpi + 1;
      for (int index = 0; index < CELLS; index++) begin
        pregen_valid = 1'b1;
        pregen_code = codes[cpi*CELLS + index];
        if (first_pregen_cycle < 0)
          first_pregen_cycle = cycle;
        step();
        subtraction_position[cpi] = index + 1;
      end
      pregen_valid = 1'b0;
      subtractions_done = cpi + 1;
      subtraction_end_cycle[cpi] = cycle;
    end
  end

  // residual check
  initial forever begin
    int cpi;
    int position;
    step();
    cpi = residuals_checked / CELLS;
    position = residuals_checked % CELLS;
    if (res_tvalid) begin
      if (first_res_cycle < 0)
        first_res_cycle = cycle;
      if (cpi >= cpis) begin
        fail("residual beyond the last CPI");
      end else begin
        if ({res_tuser, res_tdata} !== expected_res[residuals_checked])
          fail($sformatf("cpi %0d cell %0d residual %h, expected %h", cpi, position,
                         {res_tuser, res_tdata}, expected_res[residuals_checked]));
        if (res_tlast !== (position == CELLS - 1))
          fail($sformatf("cpi %0d cell %0d: tlast %b", cpi, position, res_tlast));
      end
      residuals_checked++;
    end
  end

  // run
  initial begin : run
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cpis=%d", cpis))
      cpis = 5;
    if (!$value$plusargs("chan=%d", channel))
      channel = 0;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("delay=%d", subtraction_delay))
      subtraction_delay = 5000;
    void'($urandom(seed));
    $readmemh({"tests/cases/", case_name, "/txref.hex"}, txref, 0, cpis * CELLS - 1);
    $readmemh({"tests/cases/", case_name, "/cell", $sformatf("%0d", channel), ".hex"}, cells, 0, cpis * CELLS - 1);
    $readmemh({"tests/cases/", case_name, "/res", $sformatf("%0d", channel), ".hex"}, expected_res, 0, cpis * CELLS - 1);
    $readmemh({"tests/cases/", case_name, "/stat", $sformatf("%0d", channel), ".hex"}, expected_stat, 0, cpis * 80 - 1);
    $readmemh({"tests/cases/", case_name, "/coef", $sformatf("%0d", channel), ".hex"}, coefficients, 0, cpis * 16 - 1);
    $readmemh({"tests/cases/", case_name, "/config.hex"}, config_words);
    pwr_shift = int'(config_words[0]);
    for (int index = 0; index < cpis * CELLS; index++)
      symbol_terms(txref[index], codes[index], recips[index], exps[index], zeros[index]);

    repeat (32) step();
    chan_rst_n = 1'b1;

    fork
      wait (residuals_checked == cpis * CELLS);
      begin
        repeat (cpis * 20000 + 20000) step();
        fail("watchdog: the run did not finish");
      end
    join_any
    repeat (20) step();

    $display("FIGURE pregen_to_res_cycles %0d", first_res_cycle - first_pregen_cycle);
    for (int cpi = 0; cpi < cpis; cpi++)
      $display("cpi %0d: closed %0d, statistics %0d to %0d, coefficients in %0d, table ready %0d, subtraction ended %0d",
               cpi, close_cycle[cpi], stat_start_cycle[cpi], stat_done_cycle[cpi], coefficients_done_cycle[cpi],
               table_ready_cycle[cpi], subtraction_end_cycle[cpi]);
    $display("FIGURE statistics_pass_cycles %0d", stat_done_cycle[0] - stat_start_cycle[0]);
    $display("FIGURE build_cycles %0d", table_ready_cycle[0] - coefficients_done_cycle[0]);
        $display("issued %0d, closes %0d, builds %0d, residuals checked %0d, errors %0d", issued, closes, builds, residuals_checked, errors);
    if (errors == 0 && residuals_checked == cpis * CELLS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
