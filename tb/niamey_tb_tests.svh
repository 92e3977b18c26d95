  function automatic longint ns_at(longint at);
    return longint'(high_ns + real'(at - 1) * period_ns + 0.5);
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic string case_argument(string fallback);
    string name;
    name = fallback;
    void'($value$plusargs("case=%s", name));
    return name;
  endfunction

  function automatic logic [7:0] expected_pivots(int first, int count);
    logic [7:0] flags;
    flags = '0;
    for (int i = first; i < first + count; i++)
      for (int c = 0; c < CHANNELS; c++)
        flags[c] |= case_fail(c, i % case_cpis);
    return flags;
  endfunction

  task automatic check_idle_status(string what);
    check_reg(STATUS, 32'h0, '1, {what, " STATUS"});
    check_reg(OVERRUN, 32'h0, '1, {what, " OVERRUN"});
  endtask

  // workload

  // every figure is read once it is taken; LARGEST is cleared with no strobes between the first two
  task automatic workload_turnaround(int cpis);
    logic [31:0] seen;
    check_turnaround("before the first CPI", seen);
    for (int i = 0; i < cpis; i++) begin
      check_figures(i + 1, $sformatf("after workload CPI %0d", i));
      if (i == 0) begin
        clear_turnaround(32'h0, 4'h0);
        check_turnaround("after a clear in mid-traffic", seen);
      end
    end
  endtask

  task automatic test_workload();
    int cpis;
    longint worst_turnaround;
    longint worst_interval;
    longint arrival;
    longint subtract_start;
    longint subtract_end;
    longint third_first;
    longint second_last;
    longint sns_start;
    longint sns_end;
    longint vdd_start;
    longint vdd_end;

    load_case(case_argument("workload"));
    cpis = case_cpis < 4 ? 4 : case_cpis;
    reset_and_wake();
    configure(8'hFF);
    start_sources(cpis);
    for (int i = 0; i < cpis; i++)
      expect_all(i % case_cpis);
    gate_reference(0, 8'hFF);
    fork
      wait_outputs(cpis * 8192 + 16000, "workload");
      workload_turnaround(cpis);
    join

    worst_turnaround = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < burst_count[c] && j < last_count[c] && j < last_count[REFERENCE]; j++) begin
        arrival = max2(last_in[c][j], last_in[REFERENCE][j]);
        worst_turnaround = max2(worst_turnaround, burst_last[c][j] - arrival);
      end
    worst_interval = 0;
    for (int j = 1; j < first_count[REFERENCE]; j++)
      worst_interval = max2(worst_interval, first_in[REFERENCE][j] - first_in[REFERENCE][j - 1]);
    $display("FIGURE turnaround_cycles %0d", worst_turnaround);
    $display("FIGURE cpi_cycles %0d", worst_interval);
    $display("FIGURE residual_gaps %0d", mon_gaps);
    if (worst_turnaround > TURNAROUND_LIMIT)
      fail($sformatf("turnaround %0d cycles, limit %0d", worst_turnaround, TURNAROUND_LIMIT));
    if (worst_interval > 2 * CELLS)
      fail($sformatf("CPIs %0d cycles apart at the full input rate, expected %0d", worst_interval, 2 * CELLS));

    // peak windows around CPI 1, taken from port events
    subtract_start = 0;
    subtract_end = cycle;
    second_last = last_in[REFERENCE][2];
    for (int c = 0; c < CHANNELS; c++) begin
      subtract_start = max2(subtract_start, burst_first[c][1]);
      subtract_end = min2(subtract_end, burst_last[c][1]);
      second_last = max2(second_last, last_in[c][2]);
    end
    third_first = first_in[REFERENCE][3];
    sns_start = max2(third_first, subtract_start);
    sns_end = min2(second_last + STATS_END, subtract_end);
    vdd_start = second_last + STATS_END;
    vdd_end = subtract_end;
    $display("FIGURE vdd_sns_peak_start_ns %0d", ns_at(sns_start));
    $display("FIGURE vdd_sns_peak_end_ns %0d", ns_at(sns_end));
    $display("FIGURE vdd_peak_start_ns %0d", ns_at(vdd_start));
    $display("FIGURE vdd_peak_end_ns %0d", ns_at(vdd_end));
    if (sns_end <= sns_start || vdd_end <= vdd_start)
      fail($sformatf("peak windows are empty: VDD_SNS %0d to %0d, VDD %0d to %0d", sns_start, sns_end, vdd_start,
                     vdd_end));

    check_idle_status("workload");
    check_pivots(expected_pivots(0, cpis), "workload");
    check_counters(cpis, "workload");
  endtask

  // registers

  task automatic check_reset_values(string what);
    check_reg(ID, 32'h4E53_0101, '1, {what, " ID"});
    check_reg(CHAN_ENABLE, 32'h0, '1, {what, " CHAN_ENABLE"});
    check_reg(PWR_SHIFT, 32'd16, '1, {what, " PWR_SHIFT"});
    check_reg(STALL_LIMIT, 32'd256, '1, {what, " STALL_LIMIT"});
    check_reg(STATUS, 32'h0, '1, {what, " STATUS"});
    check_reg(PIVOT_STATUS, 32'h0, '1, {what, " PIVOT_STATUS"});
    check_reg(OVERRUN, 32'h0, '1, {what, " OVERRUN"});
    check_reg(CPI_IN, 32'h0, '1, {what, " CPI_IN"});
    check_reg(CPI_OUT, 32'h0, '1, {what, " CPI_OUT"});
    check_reg(POWER, 32'h0, '1, {what, " POWER"});
    check_reg(TURNAROUND, 32'h0, '1, {what, " TURNAROUND"});
    for (int c = 0; c < CHANNELS; c++)
      check_reg(LOAD0 + 12'(4 * c), 32'h0, '1, $sformatf("%s LOAD%0d", what, c));
  endtask

  task automatic check_read_write(logic [11:0] addr, logic [31:0] mask, string name);
    axil_write(addr, 32'hFFFF_FFFF);
    check_reg(addr, mask, '1, {name, " after writing ones"});
    axil_write(addr, 32'h0);
    check_reg(addr, 32'h0, '1, {name, " after writing zeros"});
    axil_write(addr, 32'hA5C3_5A3C);
    check_reg(addr, 32'hA5C3_5A3C & mask, '1, {name, " after writing a pattern"});
    axil_write(addr, 32'h0);
    for (int b = 0; b < 4; b++) begin
      axil_write(addr, 32'h8D8D_8D8D, 4'(1 << b));
      check_reg(addr, (32'h8D8D_8D8D & (32'hFF << (8 * b))) & mask, '1, $sformatf("%s after strobe %0d", name, b));
      axil_write(addr, 32'h0);
    end
    axil_write(addr, 32'hFFFF_FFFF, 4'h0);
    check_reg(addr, 32'h0, '1, {name, " after a write without strobes"});
  endtask

  task automatic registers_simultaneous();
    logic [31:0] previous;
    logic [31:0] seen;
    longint write_at;
    longint read_at;
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_response;
    bit read_response;
    int edges;

    previous = 32'h00_3C_5A_96;
    axil_write(LOAD0 + 12'd12, previous);
    axil_edge();
    s_axil_awaddr <= LOAD0 + 12'd12;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h00_69_A5_C3;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= LOAD0 + 12'd12;
    s_axil_arvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_response = 1'b0;
    read_response = 1'b0;
    write_at = 0;
    read_at = 0;
    edges = 0;
    while (!(write_response && read_response) && edges < 100) begin
      axil_edge();
      edges++;
      if (s_axil_awvalid && awready_mid) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && wready_mid) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      if (address_done && data_done && write_at == 0)
        write_at = cycle;
      if (s_axil_arvalid && arready_mid) begin
        read_done = 1'b1;
        read_at = cycle;
        s_axil_arvalid <= 1'b0;
      end
      if (bvalid_mid && !write_response)
        write_response = 1'b1;
      if (rvalid_mid && !read_response) begin
        read_response = 1'b1;
        seen = rdata_mid;
      end
    end
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    if (!(write_response && read_response)) begin
      fail("a read and a write of LOAD3 together: no response");
      return;
    end
    if (read_at <= write_at && seen !== previous)
      fail($sformatf("read of LOAD3 accepted %0d cycles before or with its write returns %08h, expected %08h",
                     write_at - read_at, seen, previous));
    if (read_at > write_at && seen !== 32'h00_69_A5_C3)
      fail($sformatf("read of LOAD3 accepted after its write returns %08h", seen));
    if (read_at == write_at)
      note("the read and the write of LOAD3 were accepted in the same cycle");
    else
      note($sformatf("the read of LOAD3 was accepted %0d cycles after its write", read_at - write_at));
    check_reg(LOAD0 + 12'd12, 32'h00_69_A5_C3, '1, "LOAD3 after the simultaneous write");
  endtask

  task automatic registers_outstanding();
    int edges;
    bit accepted;
    logic [31:0] seen;

    // second write while the first response waits
    axil_edge();
    s_axil_awaddr <= LOAD0 + 12'd24;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h0011_1111;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    edges = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && edges < 50) begin
      axil_edge();
      edges++;
      if (s_axil_awvalid && awready_mid)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wvalid && wready_mid)
        s_axil_wvalid <= 1'b0;
    end
    axil_edge();
    s_axil_awaddr <= LOAD0 + 12'd28;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h0022_2222;
    s_axil_wvalid <= 1'b1;
    accepted = 1'b0;
    repeat (8) begin
      axil_edge();
      if ((s_axil_awvalid && awready_mid) || (s_axil_wvalid && wready_mid))
        accepted = 1'b1;
    end
    if (accepted)
      fail("a second write is accepted before the first response is taken");
    if (!bvalid_mid)
      fail("the first write's response is not held");
    s_axil_bready <= 1'b1;
    axil_edge();
    s_axil_bready <= 1'b0;
    edges = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && edges < 50) begin
      axil_edge();
      edges++;
      if (s_axil_awvalid && awready_mid)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wvalid && wready_mid)
        s_axil_wvalid <= 1'b0;
    end
    s_axil_bready <= 1'b1;
    edges = 0;
    do begin
      axil_edge();
      edges++;
    end while (!bvalid_mid && edges < 50);
    s_axil_bready <= 1'b0;
    if (!bvalid_mid)
      fail("the second write has no response");
    check_reg(LOAD0 + 12'd24, 32'h0011_1111, '1, "LOAD6 after two writes");
    check_reg(LOAD0 + 12'd28, 32'h0022_2222, '1, "LOAD7 after two writes");

    // second read while the first response waits
    axil_edge();
    s_axil_araddr <= LOAD0 + 12'd24;
    s_axil_arvalid <= 1'b1;
    edges = 0;
    do begin
      axil_edge();
      edges++;
    end while (!arready_mid && edges < 50);
    s_axil_araddr <= LOAD0 + 12'd28;
    accepted = 1'b0;
    repeat (8) begin
      axil_edge();
      if (arready_mid)
        accepted = 1'b1;
    end
    if (accepted)
      fail("a second read is accepted before the first response is taken");
    if (!rvalid_mid || rdata_mid !== 32'h0011_1111)
      fail($sformatf("the first read's response is not held (rvalid %b, rdata %08h)", rvalid_mid, rdata_mid));
    s_axil_rready <= 1'b1;
    axil_edge();
    edges = 0;
    while (s_axil_arvalid && edges < 50) begin
      if (arready_mid)
        s_axil_arvalid <= 1'b0;
      axil_edge();
      edges++;
    end
    seen = 'x;
    edges = 0;
    while (edges < 50) begin
      if (rvalid_mid && rdata_mid === 32'h0022_2222) begin
        seen = rdata_mid;
        break;
      end
      axil_edge();
      edges++;
    end
    s_axil_rready <= 1'b0;
    s_axil_arvalid <= 1'b0;
    if (seen !== 32'h0022_2222)
      fail("the second read does not return LOAD7");
    axil_write(LOAD0 + 12'd24, 32'h0);
    axil_write(LOAD0 + 12'd28, 32'h0);
  endtask

  // a reference cell with tlast at position 0 is a framing error that sets STATUS[8]
  task automatic release_reference_cell(int item);
    src_push(REFERENCE, 0);
    src_index[REFERENCE] = CELLS - 1;
    src_hold_seq[REFERENCE] = item;
    src_hold_index[REFERENCE] = CELLS - 1;
    src_hold[REFERENCE] = 1'b1;
    src_credit[REFERENCE] = 1;
  endtask

  task automatic wait_reference_cell(int item);
    for (int i = 0; i < 200 && last_count[REFERENCE] != item + 1; i++)
      @(posedge clk);
    if (last_count[REFERENCE] != item + 1)
      fail("the reference cell of a collision trial was not taken");
  endtask

  task automatic registers_clear_meets_set();
    longint offset [$];
    bit kept [$];
    logic [31:0] value;
    longint latency;
    int write_edges;
    int lead;
    bit seen_one;
    bit seen_zero;
    longint boundary;

    src_reset(REFERENCE);
    src_period[REFERENCE] = 1;
    src_run[REFERENCE] = 1'b1;

    // latency from the reference cell to a read that sees the bit
    axil_write(STATUS, 32'h0000_0100);
    release_reference_cell(0);
    src_hold[REFERENCE] = 1'b0;
    wait_reference_cell(0);
    value = 0;
    for (int i = 0; i < 100 && !value[8]; i++)
      axil_read(STATUS, value);
    latency = axil_read_accept - last_in[REFERENCE][0];
    if (!value[8]) begin
      fail("a tlast at reference position 0 does not set STATUS[8]");
      return;
    end
    note($sformatf("STATUS[8] is read as set %0d cycles after the reference cell", latency));
    wait_cycles(latency + 40);

    // the clear meets the set at some offset within the sweep
    write_edges = int'(latency / 2) + 20;
    for (int trial = 1; trial <= 28; trial++) begin
      axil_write(STATUS, 32'h0000_0100);
      check_reg(STATUS, 32'h0, 32'h100, "STATUS[8] before a collision trial");
      release_reference_cell(trial);
      axil_edge();
      lead = 2 * write_edges - int'(latency) - 14 + trial;
      fork
        begin
          wait_cycles(lead < 0 ? 0 : lead);
          src_hold[REFERENCE] = 1'b0;
        end
        begin
          repeat (write_edges) axil_edge();
          axil_write(STATUS, 32'h0000_0100);
        end
      join
      wait_reference_cell(trial);
      wait_cycles(latency + 40);
      axil_read(STATUS, value);
      offset.push_back(axil_write_accept - last_in[REFERENCE][trial]);
      kept.push_back(value[8]);
    end
    src_run[REFERENCE] = 1'b0;

    seen_one = 1'b0;
    seen_zero = 1'b0;
    boundary = -1000;
    for (int i = 0; i < offset.size(); i++) begin
      if (kept[i])
        seen_one = 1'b1;
      else
        seen_zero = 1'b1;
      for (int j = 0; j < offset.size(); j++)
        if (offset[j] > offset[i] && kept[j] && !kept[i])
          fail($sformatf("STATUS[8] cleared by a write %0d cycles after the set but kept by one %0d cycles after",
                         offset[i], offset[j]));
      if (kept[i] && offset[i] > boundary)
        boundary = offset[i];
    end
    if (!seen_one || !seen_zero)
      fail($sformatf("the clear and set sweep did not cross (kept %0b, cleared %0b)", seen_one, seen_zero));
    note($sformatf("STATUS[8] survives a clear accepted up to %0d cycles after the reference cell", boundary));
    axil_write(STATUS, 32'hFFFF_FFFF);
    check_reg(STATUS, 32'h0, '1, "STATUS after the collision sweep");
  endtask

  // channel 3 holds its tlast of each CPI for its own delay, so that the figures differ
  task automatic hold_tlasts(int delays [], int limit);
    longint start;
    foreach (delays[i]) begin
      src_hold_seq[3] = i;
      src_hold_index[3] = CELLS - 1;
      src_hold[3] = 1'b1;
      start = cycle;
      while (!src_at_hold(3) && cycle - start < limit)
        @(posedge clk);
      wait_cycles(delays[i]);
      src_hold[3] = 1'b0;
    end
  endtask

  // Reads and clears of TURNAROUND meet the edge at which a figure is taken, one trial a CPI. Reads go
  // where the update edge is a clk_axil edge and the figure is a new maximum, so that a mix of the two
  // sides would show in both fields.
  task automatic registers_turnaround();
    int delays [] = '{0, 24, 48, 8, 72, 16, 96, 33};
    bit reads [] = '{0, 1, 0, 0, 0, 0, 1, 0};
    int aims [] = '{0, -2, -6, 6, 0, 4, 0, 2};
    logic [31:0] data [] = '{0, 0, 32'hFFFF_FFFF, 32'h0, 32'h1234_5678, 32'h0000_FFFF, 0, 32'hFFFF_0000};
    logic [3:0] strobes [] = '{0, 0, 4'hF, 4'h0, 4'h1, 4'hC, 0, 4'h3};
    logic [31:0] seen;
    longint update;
    longint target;
    bit aligned;
    bit met;
    longint offset [$];
    bit kept [$];
    longint boundary;
    bit seen_kept;
    bit seen_cleared;
    string side;

    // the collision sweep above leaves the reference's CPI number far ahead of the channels'
    reset_and_wake();
    check_turnaround("after reset", seen);
    configure(8'hFF);
    start_sources(delays.size());
    for (int i = 0; i < delays.size(); i++)
      expect_all(i % case_cpis);
    fork
      hold_tlasts(delays, 40000);
    join_none
    gate_reference(0, 8'hFF);

    met = 1'b0;
    for (int i = 0; i < delays.size(); i++) begin
      while (bursts_begun < i + 1)
        @(posedge clk);
      update = burst_begun_at + CELLS;
      aligned = ((update - cycle) % 2 == 0) == (phase_mid === 1'b1);
      target = update + aims[i] + (aligned ? 0 : 1);

      // a read accepted at target
      if (reads[i]) begin
        wait_until(target - 3);
        check_turnaround($sformatf("read accepted %0d cycles from the edge that takes CPI %0d", target - update, i),
                         seen);
        if (aligned && axil_read_accept <= update && cycle - 1 >= update)
          met = 1'b1;
        side = seen === turnaround_before ? "the value before it" : "the figure";
        note($sformatf("a read accepted %0d cycles from the edge that takes a figure returns %s",
                       axil_read_accept - update, side));
        check_figures(i + 1, $sformatf("after CPI %0d", i));
        continue;
      end

      // a clear whose response comes at target
      if (i > 0) begin
        wait_until(target - 7);
        clear_turnaround(data[i], strobes[i]);
      end
      check_figures(i + 1, $sformatf("after CPI %0d", i));
      if (i > 0) begin
        offset.push_back(axil_write_response - update);
        kept.push_back(turnaround_model[31:16] != 16'h0);
        side = kept[kept.size() - 1] ? "keeps" : "clears";
        note($sformatf("a clear answered %0d cycles from the edge that takes a figure %s LARGEST",
                       offset[offset.size() - 1], side));
        if (turnaround_model[31:16] != 16'h0 && turnaround_model[31:16] != turnaround_model[15:0])
          fail($sformatf("LARGEST is %0d after a clear met CPI %0d's figure %0d", turnaround_model[31:16], i,
                         turnaround_model[15:0]));
      end
    end
    wait_outputs(8192 + 16000, "turnaround sweep");

    if (!met)
      fail("no read of TURNAROUND was taken across the edge at which a figure is taken");
    seen_kept = 1'b0;
    seen_cleared = 1'b0;
    boundary = -1000;
    for (int i = 0; i < offset.size(); i++) begin
      if (kept[i])
        seen_kept = 1'b1;
      else
        seen_cleared = 1'b1;
      for (int j = 0; j < offset.size(); j++)
        if (offset[j] > offset[i] && kept[j] && !kept[i])
          fail($sformatf("LARGEST cleared by a write answered %0d cycles from the figure but kept by one answered %0d cycles from it",
                         offset[i], offset[j]));
      if (kept[i] && offset[i] > boundary)
        boundary = offset[i];
    end
    if (!seen_kept || !seen_cleared)
      fail($sformatf("the clear and figure sweep did not cross (kept %0b, cleared %0b)", seen_kept, seen_cleared));
    note($sformatf("LARGEST takes the figure after a clear answered up to %0d cycles after the edge that takes it",
                   boundary));
    check_idle_status("turnaround sweep");
    check_counters(delays.size(), "turnaround sweep");
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h064,
                                   12'h100, 12'h400, 12'h800, 12'hFFC};

    load_case(case_argument("workload"));
    reset_and_wake();
    check_reset_values("after reset");

    check_read_write(CHAN_ENABLE, 32'h0000_00FF, "CHAN_ENABLE");
    check_read_write(PWR_SHIFT, 32'h0000_003F, "PWR_SHIFT");
    check_read_write(STALL_LIMIT, 32'h0000_FFFF, "STALL_LIMIT");
    for (int c = 0; c < CHANNELS; c++)
      check_read_write(LOAD0 + 12'(4 * c), 32'h00FF_FFFF, $sformatf("LOAD%0d", c));
    axil_write(PWR_SHIFT, 32'd16);
    axil_write(STALL_LIMIT, 32'd256);

    // read-only and write-one-to-clear registers ignore other writes
    foreach (unmapped[i])
      axil_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      check_reg(unmapped[i], 32'h0, '1, "unmapped");
    for (logic [11:0] addr = 12'h000; addr <= TURNAROUND; addr += 12'd4)
      if (addr != CHAN_ENABLE && addr != PWR_SHIFT && addr != STALL_LIMIT)
        axil_write(addr, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only, W1C and unmapped addresses");

    // both orders of address and data
    axil_write(LOAD0 + 12'd20, 32'h0012_3456, 4'hF, 1);
    check_reg(LOAD0 + 12'd20, 32'h0012_3456, '1, "LOAD5 written address first");
    axil_write(LOAD0 + 12'd20, 32'h0065_4321, 4'hF, 2);
    check_reg(LOAD0 + 12'd20, 32'h0065_4321, '1, "LOAD5 written data first");
    axil_write(LOAD0 + 12'd20, 32'h0);

    registers_simultaneous();
    registers_outstanding();
    registers_clear_meets_set();

    axil_write(LOAD0 + 12'd12, 32'h0);
    check_reset_values("at the end");
    registers_turnaround();
  endtask

  // resets

  task automatic reset_with_access(int offset, bit is_write);
    logic [31:0] value;
    logic [31:0] seen;
    longint released;
    longint accepted;
    int edges;

    // an access in flight when rst_n falls
    axil_edge();
    if (is_write) begin
      s_axil_awaddr <= CHAN_ENABLE;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= 32'hFF;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b1;
    end else begin
      s_axil_araddr <= POWER;
      s_axil_arvalid <= 1'b1;
      s_axil_rready <= 1'b1;
    end
    wait_cycles(offset);
    #(($urandom % 900) * 1ps);
    rst_n = 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    wait_cycles(14);

    // an access waiting for the end of the reset
    s_axil_araddr <= LOAD0;
    s_axil_arvalid <= 1'b1;
    wait_cycles(2);
    #(($urandom % 900) * 1ps);
    rst_n = 1'b1;
    released = cycle;
    edges = 0;
    do begin
      axil_edge();
      edges++;
      if (bvalid_mid || (rvalid_mid && !arready_mid))
        fail($sformatf("a response after the reset with no access (offset %0d)", offset));
    end while (!arready_mid && edges < 20);
    accepted = cycle;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    edges = 0;
    while (!rvalid_mid && edges < 20) begin
      axil_edge();
      edges++;
    end
    s_axil_rready <= 1'b0;
    if (!rvalid_mid || rdata_mid !== 32'h0)
      fail($sformatf("read of LOAD0 waiting through a reset: rvalid %b rdata %08h", rvalid_mid, rdata_mid));
    if (accepted - released > 8)
      fail($sformatf("access waiting through a reset accepted %0d cycles after rst_n rose", accepted - released));
    check_reg(CHAN_ENABLE, 32'h0, '1, $sformatf("CHAN_ENABLE after a reset %0d cycles into a %s", offset,
                                                 is_write ? "write" : "read"));
    check_turnaround($sformatf("after a reset %0d cycles into an access", offset), seen);
  endtask

  task automatic test_reset();
    longint took;
    longint released;
    longint opened;
    longint start;
    logic [31:0] value;
    logic [31:0] seen;
    int stop_cell;
    int late;

    load_case(case_argument("workload"));

    // first reset at its minimum length from a random state, with a read and both streams waiting
    monitors_flush();
    s_axil_araddr <= ID;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    src_reset(0);
    src_reset(REFERENCE);
    src_push(0, 0);
    src_push(REFERENCE, 0);
    src_period[0] = 1;
    src_period[REFERENCE] = 1;
    src_run[0] = 1'b1;
    src_run[REFERENCE] = 1'b1;
    wait_cycles(16);
    #(($urandom % 900) * 1ps);
    rst_n = 1'b1;
    released = cycle;
    do
      axil_edge();
    while (!arready_mid && cycle - released < 20);
    if (!arready_mid)
      fail("read of ID waiting through the first reset not accepted");
    else if (cycle - released > 8)
      fail($sformatf("read waiting through the first reset accepted %0d cycles after rst_n rose", cycle - released));
    s_axil_arvalid <= 1'b0;
    while (!rvalid_mid && cycle - released < 40)
      axil_edge();
    s_axil_rready <= 1'b0;
    if (rdata_mid !== 32'h4E53_0101)
      fail($sformatf("ID read after the first reset: %08h", rdata_mid));
    check_turnaround("after the first reset", seen);
    wait_ack(1'b0, 200, "wake after the first reset", took);
    opened = cycle;
    note($sformatf("sns_iso_ack falls %0d cycles after rst_n rises", cycle - released));
    if (cycle - released < 36)
      fail($sformatf("partitions released %0d cycles after rst_n, expected at least 36", cycle - released));
    while ((src_taken[0] == 0 || src_taken[REFERENCE] == 0) && cycle - opened < 40)
      @(posedge clk);
    if (src_taken[0] == 0 || first_in[0][0] - opened > 6)
      fail("cell_in0 waiting through the first reset is not taken when the partitions open");
    if (src_taken[REFERENCE] == 0 || first_in[REFERENCE][0] - opened > 6)
      fail("txref waiting through the first reset is not taken when the partitions open");
    stop_sources();
    check_reg(POWER, 32'h0, '1, "POWER after the first reset");

    // rst_n in each cycle of a write and of a read, both clk_axil phases
    for (int offset = 0; offset < 8; offset++)
      reset_with_access(offset, 1'b1);
    for (int offset = 0; offset < 8; offset++)
      reset_with_access(offset, 1'b0);
    wait_ack(1'b0, 200, "wake after the access resets", took);

    // both resets together: rst_n while the partitions are held in reset
    sns_iso_en = 1'b1;
    wait_ack(1'b1, 200, "request with nothing in flight", took);
    #(($urandom % 900) * 1ps);
    sns_iso_en = 1'b0;
    wait_cycles(10);
    drive_reset(16, $urandom % 900);
    released = cycle;
    wait_ack(1'b0, 200, "wake after rst_n during the partition reset", took);
    if (cycle - released < 36)
      fail($sformatf("partitions released %0d cycles after rst_n, expected at least 36", cycle - released));
    check_reg(POWER, 32'h0, '1, "POWER after both resets");
    check_turnaround("after both resets", seen);

    // rst_n while a request is held: the block stays off
    sns_iso_en = 1'b1;
    wait_ack(1'b1, 200, "request before rst_n", took);
    drive_reset(16, $urandom % 900);
    wait_cycles(120);
    if (ack_mid !== 1'b1)
      fail("sns_iso_ack low after rst_n with sns_iso_en high");
    check_reg(POWER, 32'h0000_0037, 32'h0000_0077, "POWER in OFF after rst_n with sns_iso_en high");
    check_turnaround("after rst_n with sns_iso_en high", seen);
    sns_iso_en = 1'b0;
    wait_ack(1'b0, 200, "release after rst_n with sns_iso_en high", took);

    // rst_n in mid-traffic, during the residual bursts of CPI 0
    // It falls in the first half of a cycle, where the bound of two cycles on the outputs leaves no spare edge.
    configure(8'hFF);
    start_sources(3);
    expect_all(0);
    gate_reference(0, 8'hFF);
    start = cycle;
    while (!mon_busy[0] && cycle - start < 20000)
      @(posedge clk);
    stop_cell = 16 + $urandom % 4000;
    wait_cycles(stop_cell);
    for (int c = 0; c < CHANNELS; c++)
      if (!mon_busy[c])
        fail($sformatf("res_out%0d carries no burst when rst_n falls in mid-traffic", c));
    note($sformatf("rst_n at residual cell %0d of CPI 0, reference CPI %0d cell %0d", mon_pos[0], src_seq[REFERENCE],
                   src_index[REFERENCE]));
    @(posedge clk);
    #(($urandom % 400) * 1ps);
    rst_n = 1'b0;
    monitors_flush();
    stop_sources();

    // The sources restart only after the transfers of the cycle in which rst_n fell are counted, and drop
    // tvalid, so that neither that transfer nor a cell still offered is taken as cell 0 of the next run.
    wait_cycles(2);
    for (int s = 0; s < STREAMS; s++)
      src_valid[s] = 1'b0;
    start_sources(3);
    src_run[7] = 1'b0;
    wait_cycles(14);
    #(($urandom % 900) * 1ps);
    rst_n = 1'b1;
    wait_ack(1'b0, 200, "wake after the mid-traffic reset", took);
    check_turnaround("after the mid-traffic reset", seen);
    check_reset_values("after the mid-traffic reset");

    // channel 7 starts late, so its first tlast follows the reference's and it joins at CPI 2
    // the specification lets it join at CPI 0 (its counters say cell 0 is next) or miss CPIs 0 and 1
    configure(8'hFF);
    for (int i = 0; i < 3; i++)
      expect_all(i, 8'h7F);
    expect_cpi(7, 0, 1'b1);
    expect_cpi(7, 1, 1'b1);
    expect_cpi(7, 2);
    late = 20 + $urandom % 60;
    gate_reference(0, 8'h7F);
    wait_cycles(late);
    src_run[7] = 1'b1;
    gate_reference(2, 8'hFF);
    check_figures(0, "two CPIs after the mid-traffic reset");
    check_figures(1, "after CPI 0 of the run after the mid-traffic reset");
    wait_outputs(3 * 8192 + 16000, "after the mid-traffic reset");
    if (!(burst_count[7] == 3 && burst_cpi[7][0] == 0 && burst_cpi[7][1] == 1)
        && !(burst_count[7] == 1 && burst_cpi[7][0] == 2))
      fail($sformatf("res_out7 gives %0d bursts after starting late, expected CPIs 0 to 2 or CPI 2 alone",
                     burst_count[7]));
    note($sformatf("channel 7, %0d cycles late after reset, gives %0d CPIs", late, burst_count[7]));
    check_idle_status("after the mid-traffic reset");
    check_counters(3, "after the mid-traffic reset");
    check_figures(3, "after the run that follows the mid-traffic reset");

    // rst_n clears the figures
    drive_reset(16);
    check_turnaround("after a reset with figures held", seen);

    reset_ready();
  endtask

  // power sequence

  task automatic wait_item_end(int s, int count, int limit, string what);
    longint start;
    start = cycle;
    while (last_count[s] < count && cycle - start < limit)
      @(posedge clk);
    if (last_count[s] < count)
      fail($sformatf("%s: stream %0d has %0d CPIs in after %0d cycles", what, s, last_count[s], limit));
  endtask

  task automatic wait_open(string what);
    longint took;
    longint opened;
    wait_ack(1'b0, 400, what, took);
    opened = cycle;
    inputs_closed = 1'b0;
    quiet_outputs = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (src_valid[s]) begin
        while (src_last_take[s] < opened && cycle - opened < 12)
          @(posedge clk);
        if (src_last_take[s] < opened)
          fail($sformatf("%s: stream %0d waiting through the partition reset is not taken when the clamps open", what,
                         s));
      end
  endtask

  task automatic power_request(int offset_ps);
    @(posedge clk);
    #(offset_ps * 1ps);
    sns_iso_en = 1'b1;
    wait_cycles(4);
    inputs_closed = 1'b1;
  endtask

  task automatic test_power();
    longint took;
    longint start;
    logic [31:0] value;

    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    start_sources(6);
    expect_all(0);
    expect_all(1 % case_cpis);
    gate_reference(0, 8'hFF);

    // request 200 cycles after CPI 1 ends: CPIs 0 and 1 drain, CPI 2 is dropped
    wait_item_end(REFERENCE, 2, 20000, "CPI 1");
    wait_cycles(200);
    start = cycle;
    power_request(300);
    wait_cycles(40);
    check_reg(POWER, 32'h0000_0010, 32'h0000_0077, "POWER while draining");
    wait_ack(1'b1, 14000, "drain after a request in mid-traffic", took);
    took = cycle - start;
    $display("FIGURE iso_ack_cycles %0d", took);
    if (!outputs_done())
      fail("sns_iso_ack rises before every residual of the closed CPIs is out");
    inputs_closed = 1'b0;
    check_reg(POWER, 32'h0000_0037, 32'h0000_0077, "POWER in OFF");
    check_figures(2, "in OFF after CPIs 0 and 1 drained");

    // the rail drops and returns while the request holds
    quiet_outputs = 1'b1;
    #(170ps);
    sns_pgood = 1'b0;
    wait_cycles(300);
    #(230ps);
    sns_pgood = 1'b1;
    wait_cycles(200);
    if (ack_mid !== 1'b1)
      fail("sns_iso_ack falls while sns_iso_en is high");
    #(410ps);
    sns_iso_en = 1'b0;
    start = cycle;
    wait_open("recovery after the rail returns");
    if (cycle - start < 36)
      fail($sformatf("clamps open %0d cycles after sns_iso_en falls, expected at least 36", cycle - start));
    check_reg(POWER, 32'h0, '1, "POWER after recovery");
    check_figures(2, "after the rail returns");

    // the channels drop the rest of CPI 2 and join at CPI 3
    expect_all(3 % case_cpis);
    gate_reference(3, 8'hFF);
    arm_gate(5);

    // a request while CPI 3 is closed, withdrawn before the ack
    wait_item_end(REFERENCE, 4, 20000, "CPI 3");
    wait_cycles(100);
    power_request(520);
    wait_cycles(2000);
    sns_iso_en = 1'b0;
    wait_ack(1'b1, 14000, "drain after a withdrawn request", took);
    if (!outputs_done())
      fail("sns_iso_ack rises before every residual of CPI 3 is out");
    inputs_closed = 1'b0;
    wait_open("recovery after a withdrawn request");
    check_figures(3, "after CPI 3 drained for a withdrawn request");

    // a request acknowledged and then withdrawn with the rail up
    wait_cycles(50);
    power_request(90);
    wait_ack(1'b1, 400, "request with nothing closed", took);
    inputs_closed = 1'b0;
    wait_cycles(100);
    #(300ps);
    sns_iso_en = 1'b0;
    wait_open("recovery after an acknowledged request");
    check_reg(POWER, 32'h0, '1, "POWER back in RUN");
    check_figures(3, "after a request acknowledged and withdrawn");

    // the block works again: CPI 4 is dropped, CPI 5 is processed
    expect_all(5 % case_cpis);
    open_gate(5, 8'hFF);
    wait_outputs(8192 + 16000, "after the power cycles");
    check_idle_status("after the power cycles");
    check_counters(4, "after the power cycles");
    check_figures(4, "after the power cycles");

    power_open_requests();
    power_wake();
  endtask

  // requests that meet the sequencer while it opens the clamps

  localparam int RAIL_OFF = 200;

  // From the edge at which the second synchroniser stage takes a request made just after edge
  // raised, an ack that is high stays high while the request holds.
  task automatic ack_holds(longint raised, string what);
    bit high;
    while (cycle < raised + 2)
      @(negedge clk);
    high = sns_iso_ack === 1'b1;
    repeat (RAIL_OFF) begin
      @(negedge clk);
      if (high && sns_iso_ack !== 1'b1) begin
        fail($sformatf("%s: sns_iso_ack falls %0d cycles after the request, which it had acknowledged", what,
                       cycle - raised));
        high = 1'b0;
      end
    end
  endtask

  // The rail drops two cycles after the request, or, where the power manager keeps to its
  // guarantee, on the first ack that it sees four cycles or more after the request.
  task automatic drop_rail(longint raised, bit keeps_guarantee, string what);
    longint dropped;
    bit fallen;
    fallen = 1'b0;
    if (!keeps_guarantee) begin
      after_edge(raised + 2, 150);
      sns_pgood = 1'b0;
      return;
    end
    while ((cycle < raised + 5 || sns_iso_ack !== 1'b1) && cycle < raised + 14000)
      @(negedge clk);
    if (sns_iso_ack !== 1'b1) begin
      fail($sformatf("%s: no sns_iso_ack", what));
      return;
    end
    #(150ps);
    sns_pgood = 1'b0;
    dropped = cycle;
    repeat (RAIL_OFF) begin
      @(negedge clk);
      if (sns_iso_ack !== 1'b1 && !fallen) begin
        fail($sformatf("%s: sns_iso_ack falls %0d cycles after the rail dropped", what, cycle - dropped));
        fallen = 1'b1;
      end
    end
  endtask

  // a request delay cycles after sns_iso_en falls at the end of a power cycle, or after rst_n rises
  task automatic request_while_opening(bit after_reset, int delay, bit keeps_guarantee);
    longint level;
    longint raised;
    longint took;
    string what;

    what = $sformatf("a request %0d cycles after %s", delay, after_reset ? "rst_n rose" : "sns_iso_en fell");
    if (after_reset) begin
      drive_reset(20);
    end else begin
      power_request(300);
      wait_ack(1'b1, 400, {what, ": power-down"}, took);
      inputs_closed = 1'b0;
      after_edge(cycle + 1, 170);
      sns_pgood = 1'b0;
      after_edge(cycle + RAIL_OFF, 230);
      sns_pgood = 1'b1;
      after_edge(cycle + 3, 410);
      sns_iso_en = 1'b0;
    end
    level = cycle;

    after_edge(level + delay, 300);
    sns_iso_en = 1'b1;
    raised = cycle;
    fork
      ack_holds(raised, what);
      drop_rail(raised, keeps_guarantee, what);
    join
    check_reg(POWER, 32'h0000_0037, 32'h0000_0077, {what, ": POWER with the rail off"});

    after_edge(cycle + 1, 230);
    sns_pgood = 1'b1;
    after_edge(cycle + 3, 410);
    sns_iso_en = 1'b0;
    wait_open({what, ": recovery"});
    check_reg(POWER, 32'h0, '1, {what, ": POWER after recovery"});
  endtask

  task automatic power_open_requests();
    reset_and_wake();

    // the rail dropped two cycles after the request
    for (int delay = 34; delay <= 36; delay++)
      request_while_opening(1'b0, delay, 1'b0);
    for (int delay = 33; delay <= 36; delay++)
      request_while_opening(1'b1, delay, 1'b0);

    // a manager that keeps to its guarantee
    for (int delay = 30; delay <= 42; delay++)
      request_while_opening(1'b0, delay, 1'b1);
    for (int delay = 30; delay <= 42; delay++)
      request_while_opening(1'b1, delay, 1'b1);
  endtask

  // the partitions' reset with the rail good

  // the edge just before the later waking level is set
  longint wake_rose;

  // the ack stays high until at least 38 cycles after the edge that samples that level
  task automatic check_wake(string what);
    longint fell;
    while (sns_iso_ack === 1'b1 && cycle < wake_rose + 400)
      @(negedge clk);
    fell = cycle;
    if (sns_iso_ack === 1'b1)
      fail($sformatf("%s: sns_iso_ack still high 400 cycles after the rail is good", what));
    else if (fell - wake_rose - 1 < 38)
      fail($sformatf("%s: sns_iso_ack falls %0d cycles after the edge that samples the later waking level, expected at least 38",
                     what, fell - wake_rose - 1));
    check_reg(POWER, 32'h0, '1, {what, ": POWER after the wake"});
  endtask

  task automatic power_wake();
    longint took;
    longint released;
    longint fell;
    string what;

    reset_and_wake();

    // sns_pgood low through rst_n, rising after the release
    for (int delay = 8; delay <= 27; delay++) begin
      what = $sformatf("sns_pgood rising %0d cycles after rst_n", delay);
      wake_rose = cycle + 1000;
      after_edge(cycle + 1, 200);
      rst_n = 1'b0;
      monitors_flush();
      sns_pgood = 1'b0;
      after_edge(cycle + 16, 200);
      rst_n = 1'b1;
      released = cycle;
      fork
        check_wake(what);
        begin
          after_edge(released + delay, 230);
          sns_pgood = 1'b1;
          wake_rose = cycle;
        end
      join
    end

    // a request and a rail drop 2 to 13 cycles into WAKE, then both levels back
    for (int into = 2; into <= 13; into++) begin
      what = $sformatf("a request %0d cycles into WAKE", into);
      power_request(300);
      wait_ack(1'b1, 400, {what, ": power-down"}, took);
      inputs_closed = 1'b0;
      after_edge(cycle + 1, 170);
      sns_pgood = 1'b0;
      after_edge(cycle + 100, 230);
      sns_pgood = 1'b1;
      after_edge(cycle + 3, 410);
      sns_iso_en = 1'b0;
      fell = cycle;
      wake_rose = cycle + 1000;
      fork
        check_wake(what);
        begin
          after_edge(fell + 3 + into, 300);
          sns_iso_en = 1'b1;
          after_edge(cycle + 3, 170);
          sns_pgood = 1'b0;
          after_edge(cycle + 3, 410);
          sns_iso_en = 1'b0;
          after_edge(cycle + 3, 230);
          sns_pgood = 1'b1;
          wake_rose = cycle;
        end
      join
    end
  endtask

  // readies from the moment rst_n falls

  function automatic void taken_late(string what, string part, longint edge_at, longint released);
    if (released < 0)
      fail($sformatf("%s: the %s is taken at an edge with rst_n low", what, part));
    else if (edge_at > released + 8)
      fail($sformatf("%s: the %s is taken %0d cycles after rst_n rose, expected at most 8", what, part,
                     edge_at - released));
  endfunction

  // A master that is not reset with the block raises a write of PWR_SHIFT and a read of
  // STALL_LIMIT after a clk_axil edge, and rst_n falls before the next one. The master holds its
  // requests, and takes each handshake at a clk_axil edge from the values just before it.
  task automatic ready_held_request(int cycles_after, int offset_ps);
    logic [31:0] written;
    logic [31:0] read_data;
    longint released;
    longint edge_at;
    bit write_answered;
    bit read_answered;
    string what;

    what = $sformatf("rst_n %0d cycles and %0d ps after an AXI4-Lite request", cycles_after, offset_ps);
    written = 32'(offset_ps % 64);
    write_answered = 1'b0;
    read_answered = 1'b0;
    released = -1;

    axil_edge();
    s_axil_awaddr <= PWR_SHIFT;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= written;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= STALL_LIMIT;
    s_axil_arvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    fork
      begin
        #(cycles_after * period_ns * 1ns + offset_ps * 1ps);
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #(200ps);
        rst_n = 1'b1;
        released = cycle;
      end
      repeat (200) begin
        @(posedge clk);
        edge_at = cycle + 1;
        if (axil_phase === 1'b1) begin
          if (awvalid_port === 1'b1 && s_axil_awready === 1'b1) begin
            s_axil_awvalid <= 1'b0;
            taken_late(what, "write address", edge_at, released);
          end
          if (wvalid_port === 1'b1 && s_axil_wready === 1'b1) begin
            s_axil_wvalid <= 1'b0;
            taken_late(what, "write data", edge_at, released);
          end
          if (arvalid_port === 1'b1 && s_axil_arready === 1'b1) begin
            s_axil_arvalid <= 1'b0;
            taken_late(what, "read address", edge_at, released);
          end
          if (bready_port === 1'b1 && s_axil_bvalid === 1'b1 && !write_answered) begin
            write_answered = 1'b1;
            s_axil_bready <= 1'b0;
          end
          if (rready_port === 1'b1 && s_axil_rvalid === 1'b1 && !read_answered) begin
            read_answered = 1'b1;
            read_data = s_axil_rdata;
            s_axil_rready <= 1'b0;
          end
        end
      end
    join
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;

    if (!write_answered)
      fail($sformatf("%s: the write has no response", what));
    if (!read_answered)
      fail($sformatf("%s: the read has no response", what));
    else if (read_data !== 32'd256)
      fail($sformatf("%s: STALL_LIMIT reads %08h, expected its reset value 00000100", what, read_data));
    check_reg(PWR_SHIFT, written, '1, {what, ": PWR_SHIFT"});
    wait_ack(1'b0, 200, {what, ": wake"}, edge_at);
  endtask

  // rst_n falls between two edges while every source offers an item in every cycle; the edge
  // check above fails on any ready that the next edge sees high
  task automatic ready_in_traffic(int offset_ps);
    longint taken [STREAMS];
    longint took;

    reset_and_wake();
    configure(8'hFF);
    start_sources(2, 8'hFF, 1);
    gate_reference(0, 8'hFF);
    wait_cycles(100);
    for (int s = 0; s < STREAMS; s++)
      taken[s] = src_taken[s];
    wait_cycles(100 + offset_ps / 200);
    for (int s = 0; s < STREAMS; s++)
      if (src_taken[s] - taken[s] < 40)
        fail($sformatf("stream %0d takes %0d items in 100 cycles before the reset", s, src_taken[s] - taken[s]));

    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    monitors_flush();
    stop_sources();
    wait_cycles(2);
    for (int s = 0; s < STREAMS; s++)
      src_valid[s] = 1'b0;
    wait_cycles(14);
    #(200ps);
    rst_n = 1'b1;
    wait_ack(1'b0, 200, $sformatf("wake after rst_n %0d ps after an edge in traffic", offset_ps), took);
  endtask

  task automatic reset_ready();
    reset_and_wake();
    for (int cycles_after = 0; cycles_after <= 1; cycles_after++)
      for (int offset_ps = 100; offset_ps <= 900; offset_ps += 200)
        if (cycles_after == 1 || offset_ps > 200)
          ready_held_request(cycles_after, offset_ps);
    for (int offset_ps = 100; offset_ps <= 900; offset_ps += 200)
      ready_in_traffic(offset_ps);
  endtask

  // join: stalls, time-outs, leaving and rejoining

  // A waiting channel joins at the reference's boundary whether or not its cell 0 has arrived, and the
  // join waits for that cell like a stalled member's. Here the reference runs ahead of the channels
  // after reset, ungated: channel 0 starts 264 cycles after the reference's first symbol and must join
  // CPI 0, and channel 7 is enabled but never sends, so it must time out at CPI 0 and CPI 1 must not
  // wait for it.

  localparam int BOUNDARY_LIMIT = 1000;
  localparam int BOUNDARY_LATE = 264;

  task automatic check_gaps(logic [7:0] mask, int low, int high, string what);
    longint shortest;
    longint longest;
    shortest = gap_worst[REFERENCE];
    longest = gap_worst[REFERENCE];
    for (int s = 0; s < STREAMS; s++)
      if (s == REFERENCE || mask[s]) begin
        shortest = min2(shortest, gap_worst[s]);
        longest = max2(longest, gap_worst[s]);
        if (gap_worst[s] < low || gap_worst[s] > high)
          fail($sformatf("%s: stream %0d waits %0d cycles, expected %0d to %0d", what, s, gap_worst[s], low, high));
      end
    note($sformatf("%s: the streams' longest waits are %0d to %0d cycles", what, shortest, longest));
  endtask

  task automatic stall_waiting_channels();
    longint start;

    reset_and_wake();
    configure(8'hFF);
    axil_write(STALL_LIMIT, BOUNDARY_LIMIT);
    start_sources(2, 8'h7F);
    src_run[0] = 1'b0;
    expect_all(0, 8'h7F);
    gap_track = 1'b1;
    src_hold[REFERENCE] = 1'b0;
    start = cycle;
    while (first_count[REFERENCE] == 0 && cycle - start < 1000)
      @(posedge clk);
    wait_until(first_in[REFERENCE][0] + BOUNDARY_LATE);
    src_run[0] = 1'b1;
    wait_taken(0, 0, 0, 100, "channel 0's late cell 0");
    if (first_count[0] == 0 || first_count[REFERENCE] == 0
        || first_in[0][0] - first_in[REFERENCE][0] < BOUNDARY_LATE)
      fail("stall: the reference's first symbol is not taken ahead of channel 0's cell 0");
    else
      note($sformatf("channel 0's cell 0 is taken %0d cycles after the reference's first symbol",
                     first_in[0][0] - first_in[REFERENCE][0]));
    wait_taken(REFERENCE, 0, 1000, 4000, "reference after channel 7's time-out");
    gap_track = 1'b0;
    check_gaps(8'h7E, BOUNDARY_LIMIT - 40, BOUNDARY_LIMIT + 40, "stall, CPI 0 with channel 0 late and channel 7 silent");
    check_reg(STATUS, 32'h0080_0000, '1, "STATUS after channel 7 timed out at CPI 0");

    wait_taken(REFERENCE, 0, 4000, 20000, "reference near the end of CPI 0");
    gap_track = 1'b1;
    wait_taken(REFERENCE, 1, 100, 1000, "reference in CPI 1");
    gap_track = 1'b0;
    check_gaps(8'h7F, 0, 40, "stall, the start of CPI 1 with channel 7 silent");
    wait_outputs(8192 + 16000, "stall, channel 0 late and channel 7 silent");
    check_reg(STATUS, 32'h0080_0000, '1, "STATUS after CPI 0 with channel 0 late and channel 7 silent");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after CPI 0 with channel 0 late and channel 7 silent");
  endtask

  task automatic test_stall();
    longint took;
    longint released;
    longint start;
    longint worst;
    longint best;
    longint previous [CHANNELS];

    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    axil_write(STALL_LIMIT, 32'h0);
    start_sources(4);
    for (int i = 0; i < 4; i++)
      expect_all(i % case_cpis, 8'b1101_1011);
    expect_cpi(2, 0);
    expect_cpi(2, 1 % case_cpis);
    expect_cpi(2, 3 % case_cpis);
    expect_cpi(5, 0);
    expect_cpi(5, 3 % case_cpis);

    // with the time-out off a stall of 600 cycles holds everything and costs nothing
    src_hold_seq[1] = 0;
    src_hold_index[1] = 1000;
    src_hold[1] = 1'b1;
    gate_reference(0, 8'hFF);
    wait_taken(1, 0, 999, 10000, "channel 1 before its stall");
    gap_track = 1'b1;
    wait_cycles(600);
    src_hold[1] = 1'b0;
    wait_cycles(100);
    gap_track = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (s != 1 && (gap_worst[s] < 590 || gap_worst[s] > 640))
        fail($sformatf("stream %0d waits %0d cycles while channel 1 stalls 600 with no time-out", s, gap_worst[s]));
    check_reg(STATUS, 32'h0, '1, "STATUS after a stall with no time-out");

    // channel 5 stalls near the end of CPI 1 and times out
    axil_write(STALL_LIMIT, 32'd200);
    src_hold_seq[5] = 1;
    src_hold_index[5] = 4000;
    src_hold[5] = 1'b1;
    wait_taken(5, 1, 3999, 20000, "channel 5 before its stall");
    gap_track = 1'b1;
    wait_cycles(400);
    gap_track = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      if (s != 5 && (gap_worst[s] < 195 || gap_worst[s] > 240))
        fail($sformatf("stream %0d waits %0d cycles while channel 5 stalls with STALL_LIMIT 200", s, gap_worst[s]));
    for (int c = 0; c < CHANNELS; c++)
      previous[c] = src_taken[c];
    wait_cycles(2000);
    for (int c = 0; c < CHANNELS; c++)
      if (c != 5 && src_taken[c] - previous[c] < 990)
        fail($sformatf("cell_in%0d takes %0d cells in 2000 cycles after channel 5 left", c, src_taken[c] - previous[c]));
    check_reg(STATUS, 32'h0020_0000, '1, "STATUS after channel 5 timed out");
    axil_write(STATUS, 32'h0020_0000);
    check_reg(STATUS, 32'h0, '1, "STATUS cleared");

    // channel 2 leaves during CPI 2 after closing CPI 1, and comes back
    wait_taken(2, 2, 2000, 20000, "channel 2 in CPI 2");
    axil_write(CHAN_ENABLE, 32'hFB);
    wait_taken(REFERENCE, 2, 500, 20000, "reference in CPI 2");
    src_hold[5] = 1'b0;
    wait_cycles(1000);
    axil_write(CHAN_ENABLE, 32'hFF);
    check_figures(1, "after CPI 0 of the stall run");

    // both join at CPI 3; CPI 2 is not held back by them
    // channel 2 is still a member of CPI 1, and CPI 2 has neither channel, so it solves two fewer
    gate_reference(3, 8'hFF);
    check_figures(2, "after CPI 1, which channel 2 left after its close");
    check_figures(3, "after CPI 2, without channels 2 and 5");
    wait_outputs(8192 + 16000, "stall");
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < burst_count[c]; j++)
        if (j == 2 && c != 2 && c != 5 && burst_last[c][j] - last_in[REFERENCE][2] > TURNAROUND_LIMIT)
          fail($sformatf("res_out%0d: CPI 2 ends %0d cycles after its last cell", c,
                         burst_last[c][j] - last_in[REFERENCE][2]));
    check_idle_status("after the stalls");
    check_counters(4, "after the stalls");
    check_figures(4, "after CPI 3, which channels 2 and 5 rejoined");
    stall_waiting_channels();
  endtask

  // framing errors on channels, and a channel disabled and enabled in mid-CPI

  // Two misplaced tlasts queued in one channel's FIFO at once, and a channel that discards ahead of the
  // reference, with every source at a cell a cycle. Channel 5 sends two one-cell CPIs after CPI 0 and,
  // being ahead of the reference by its FIFO, leaves during CPI 0 and loses it; the reference waits
  // before CPI 1 until the channel has cell 0 of its next whole CPI. Channel 2 sends a CPI cut after cell
  // 100 and then a one-cell CPI, and joins CPI 2. Each of the four is a framing error of its own, and
  // each channel joins cell for cell. Channel 4 is disabled and enabled early in CPI 1, discards to its
  // tlast ahead of the reference, and its source stops until 300 cycles after the reference's last
  // symbol of CPI 1; it must still join CPI 2.

  localparam int REJOIN_CHANNEL = 4;
  localparam int REJOIN_LATE = 300;

  task automatic framing_short_cpis();
    int items_5 [] = '{0, 1, 1, 1, 2};
    int items_2 [] = '{0, 1, 1, 2};

    reset_and_wake();
    configure(8'hFF);
    axil_write(STALL_LIMIT, BOUNDARY_LIMIT);
    start_sources(3, 8'hFF, 1);
    src_items[5] = 0;
    foreach (items_5[i])
      src_push(5, items_5[i]);
    src_items[2] = 0;
    foreach (items_2[i])
      src_push(2, items_2[i]);
    for (int i = 1; i < 3; i++) begin
      src_fault_kind[5][i] = FAULT_CUT;
      src_fault_at[5][i] = 0;
      src_fault_kind[2][i] = FAULT_CUT;
    end
    src_fault_at[2][1] = 100;
    src_fault_at[2][2] = 0;
    src_hold_seq[REJOIN_CHANNEL] = 2;
    src_hold_index[REJOIN_CHANNEL] = 0;
    src_hold[REJOIN_CHANNEL] = 1'b1;
    for (int i = 0; i < 3; i++)
      expect_all(i, 8'b1100_1011);
    expect_cpi(2, 0);
    expect_cpi(2, 2);
    expect_cpi(REJOIN_CHANNEL, 0);
    expect_cpi(REJOIN_CHANNEL, 2);
    expect_cpi(5, 1);
    expect_cpi(5, 2);

    gate_reference(0, 8'hFF);
    arm_gate(1);
    wait_taken(5, 3, 0, 20000, "channel 5's cell 0 after its one-cell CPIs");
    open_gate(1, 8'b1101_1111);

    wait_taken(REFERENCE, 1, 100, 20000, "reference in CPI 1");
    axil_write(CHAN_ENABLE, {24'h0, ~(8'(1) << REJOIN_CHANNEL)});
    wait_cycles(20);
    axil_write(CHAN_ENABLE, 32'hFF);
    wait_taken(REJOIN_CHANNEL, 1, CELLS - 1, 20000, "channel 4's tlast of CPI 1");
    if (src_seq[REFERENCE] != 1 || src_index[REFERENCE] > CELLS - 1000)
      fail($sformatf("framing: channel 4 ends CPI 1 with the reference at CPI %0d cell %0d, not well ahead of it",
                     src_seq[REFERENCE], src_index[REFERENCE]));
    wait_taken(REFERENCE, 1, CELLS - 1, 20000, "reference's tlast of CPI 1");
    wait_cycles(REJOIN_LATE);
    src_hold[REJOIN_CHANNEL] = 1'b0;
    wait_outputs(2 * 8192 + 16000, "framing, short CPIs");
    check_reg(STATUS, 32'h0000_0024, '1, "STATUS after the short CPIs on channels 2 and 5");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after the short CPIs");
    check_counters(3, "framing, short CPIs");
  endtask

  task automatic test_framing();
    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    start_sources(4);
    src_fault_kind[1][0] = FAULT_DROP;
    src_fault_at[1][0] = 100;
    src_fault_kind[3][0] = FAULT_EXTRA;
    src_fault_kind[6][0] = FAULT_NO_TLAST;
    for (int i = 0; i < 4; i++)
      expect_all(i % case_cpis, 8'b1010_0101);
    expect_cpi(1, 1 % case_cpis, 1'b1);
    expect_cpi(1, 2 % case_cpis);
    expect_cpi(1, 3 % case_cpis);
    for (int i = 1; i < 4; i++)
      expect_cpi(3, i % case_cpis);
    expect_cpi(4, 0);
    expect_cpi(4, 2 % case_cpis);
    expect_cpi(4, 3 % case_cpis);
    expect_cpi(6, 2 % case_cpis);
    expect_cpi(6, 3 % case_cpis);

    gate_reference(0, 8'hFF);
    gate_reference(1, 8'hFF);
    check_reg(STATUS, 32'h0000_004A, '1, "STATUS after tlast early on 1, late on 3, missing on 6");

    wait_taken(4, 1, 2000, 20000, "channel 4 in CPI 1");
    axil_write(CHAN_ENABLE, 32'hEF);
    wait_cycles(300);
    axil_write(CHAN_ENABLE, 32'hFF);
    gate_reference(2, 8'hFF);
    wait_outputs(2 * 8192 + 16000, "framing");
    check_reg(STATUS, 32'h0000_004A, '1, "STATUS at the end");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN");
    check_counters(4, "framing");
    check_figures(4, "after the framing errors");
    framing_short_cpis();
  endtask

  // framing errors on the reference

  task automatic test_reference();
    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    start_sources(4);
    src_push(REFERENCE, 0);
    src_list[REFERENCE][3] = 3 % case_cpis;
    for (int c = 0; c < CHANNELS; c++)
      src_list[c][3] = 0;
    src_fault_kind[REFERENCE][0] = FAULT_DROP;
    src_fault_at[REFERENCE][0] = 50;
    src_fault_kind[REFERENCE][1] = FAULT_EXTRA;
    src_fault_kind[REFERENCE][2] = FAULT_NO_TLAST;
    expect_all(0);

    // every CPI with a framing error is dropped; the last joins after the reference's next tlast
    gate_reference(0, 8'hFF);
    gate_reference(1, 8'hFF);
    check_reg(STATUS, 32'h0000_0100, '1, "STATUS after an early tlast on the reference");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after an early tlast on the reference");
    gate_reference(2, 8'hFF);
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after a late tlast on the reference");
    gate_reference(4, 8'hFF, 3);
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after a missing tlast on the reference");
    wait_outputs(8192 + 16000, "reference");
    check_reg(STATUS, 32'h0000_0100, '1, "STATUS at the end");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN");
    check_counters(1, "reference framing");
    check_figures(1, "after the framing errors on the reference");
  endtask

  // sources that offer a cell every cycle

  task automatic test_fast();
    longint interval;
    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    start_sources(3, 8'hFF, 1);
    for (int i = 0; i < 3; i++)
      expect_all(i % case_cpis);
    rate_track = 1'b1;
    gate_reference(0, 8'hFF);
    wait_outputs(3 * 8192 + 16000, "fast sources");
    rate_track = 1'b0;
    for (int j = 1; j < first_count[REFERENCE]; j++) begin
      interval = first_in[REFERENCE][j] - first_in[REFERENCE][j - 1];
      if (interval < 2 * CELLS || interval > 2 * CELLS + 16)
        fail($sformatf("reference CPIs %0d and %0d start %0d cycles apart", j - 1, j, interval));
    end
    check_idle_status("fast sources");
    check_pivots(expected_pivots(0, 3), "fast sources");
    check_counters(3, "fast sources");
    check_figures(3, "fast sources");
    fast_boundary_waits();
  endtask

  // Channels that wait at every boundary. Each channel stops after its tlast, every channel offers
  // cell 0 of the next CPI a set number of cycles after the last channel's tlast, and they then catch
  // up at up to a cell a cycle while the reference runs on. The wait steps through WAIT_FIRST to
  // WAIT_LAST, one value a boundary, so that some cell 0 reaches the join just as the statistics of
  // the CPI before it start. The traffic is legal, so no hold may be counted in OVERRUN.

  localparam int WAIT_FIRST = 20;
  localparam int WAIT_LAST = 28;

  task automatic fast_boundary_waits();
    int cpis;
    int delay;
    longint tlast_at;
    longint taken_at;
    logic [31:0] overrun;
    logic [31:0] previous;

    cpis = WAIT_LAST - WAIT_FIRST + 2;
    reset_and_wake();
    configure(8'hFF);
    start_sources(cpis);
    for (int c = 0; c < CHANNELS; c++)
      src_paced[c] = 1'b1;
    for (int i = 0; i < cpis; i++)
      expect_all(i % case_cpis);
    gate_reference(0, 8'hFF);

    previous = '0;
    for (int m = 0; m + 1 < cpis; m++) begin
      delay = WAIT_FIRST + m;
      for (int c = 0; c < CHANNELS; c++) begin
        wait_taken(c, m, 0, 20000, "a channel's cell 0 before its next boundary");
        src_hold_seq[c] = m + 1;
        src_hold_index[c] = 0;
        src_hold[c] = 1'b1;
      end

      // cell 0 offered delay cycles after the last tlast
      tlast_at = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        wait_item_end(c, m + 1, 20000, "boundary waits");
        tlast_at = max2(tlast_at, last_in[c][m]);
      end
      after_edge(tlast_at + delay - 1, 300);
      for (int c = 0; c < CHANNELS; c++)
        src_hold[c] = 1'b0;

      taken_at = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        wait_taken(c, m + 1, 0, 1000, "a channel's cell 0 after its wait");
        taken_at = max2(taken_at, first_in[c][m + 1]);
      end
      wait_cycles(200);
      axil_read(OVERRUN, overrun);
      note($sformatf("last tlast of CPI %0d at cycle %0d, cell 0 of CPI %0d offered %0d cycles later and taken on every channel by %0d, OVERRUN %08h",
                     m, tlast_at, m + 1, delay, taken_at, overrun));
      if (overrun !== previous)
        fail($sformatf("OVERRUN reads %08h after the channels offered cell 0 of CPI %0d %0d cycles after the last tlast of CPI %0d, and %08h before",
                       overrun, m + 1, delay, m, previous));
      previous = overrun;
    end

    wait_outputs(8192 + 16000, "boundary waits");
    check_idle_status("boundary waits");
    check_pivots(expected_pivots(0, cpis), "boundary waits");
    check_counters(cpis, "boundary waits");
    check_figures(cpis, "boundary waits");
  endtask

  // failed pivots

  task automatic pivot_case(string name);
    logic [7:0] flags;
    logic [31:0] seen;
    load_case(name);
    reset_and_wake();
    check_turnaround({name, " after reset"}, seen);
    configure(8'hFF);
    start_sources(case_cpis);
    for (int i = 0; i < case_cpis; i++)
      expect_all(i);
    flags = expected_pivots(0, case_cpis);
    if (flags == 8'h00 || flags == 8'hFF)
      note($sformatf("case %s: pivot failures %02h leave no failed or no working channel", name, flags));
    gate_reference(0, 8'hFF);
    wait_outputs(case_cpis * 8192 + 16000, name);
    check_pivots(flags, name);
    axil_write(PIVOT_STATUS, {24'h0, ~flags});
    check_pivots(flags, {name, " after clearing other bits"});
    axil_write(PIVOT_STATUS, {24'h0, flags});
    check_pivots(8'h00, {name, " after clearing"});
    check_idle_status(name);
    check_counters(case_cpis, name);
    check_figures(case_cpis, name);
  endtask

  task automatic test_pivot();
    pivot_case("qpsk");
    pivot_case("excluded");
  endtask

  // excluded cells at 5 to 40% per channel, a subset of members, and a late tlast on channel 5

  task automatic test_sparse();
    longint took;

    load_case(case_argument("sparse"));

    // channels 0 to 2 alone, so channel 2 is solved last and its table is the last that the subtraction waits for
    reset_and_wake();
    configure(8'h07);
    start_sources(1, 8'h07);
    expect_all(0, 8'h07);
    gate_reference(0, 8'h07);
    wait_outputs(8192 + 16000, "sparse, channels 0 to 2");
    check_idle_status("sparse, channels 0 to 2");
    check_pivots(expected_pivots(0, 1) & 8'h07, "sparse, channels 0 to 2");
    check_counters(1, "sparse, channels 0 to 2");

    // after a power cycle every channel drops its first CPI and joins at the next boundary, and a later
    // late tlast on channel 5 is still a framing error
    reset_and_wake();
    configure(8'hFF);
    power_request(90);
    wait_ack(1'b1, 400, "sparse, request with nothing closed", took);
    inputs_closed = 1'b0;
    wait_cycles(100);
    sns_iso_en = 1'b0;
    wait_open("sparse, recovery");
    start_sources(3);
    for (int s = 0; s < STREAMS; s++) begin
      src_list[s][1] = 0;
      src_list[s][2] = 1;
    end
    src_fault_kind[5][2] = FAULT_EXTRA;
    expect_all(0);
    expect_all(1, 8'hDF);
    gate_reference(0, 8'hFF);
    gate_reference(1, 8'hFF);
    check_reg(STATUS, 32'h0, '1, "STATUS after the recovery");
    gate_reference(2, 8'hFF);
    wait_outputs(2 * 8192 + 16000, "sparse");
    check_reg(STATUS, 32'h0000_0020, '1, "STATUS after a late tlast on channel 5 after a power cycle");
    check_reg(OVERRUN, 32'h0, '1, "sparse OVERRUN");
    check_pivots(expected_pivots(0, 2), "sparse");
    check_counters(2, "sparse");
  endtask

  // The two ends of the start rule and the saturation of TURNAROUND (Niamey-SIC interface, Turnaround
  // register), with the time-out off. The reference ends its CPI 1 with a tlast on symbol
  // OVERLAP_SYMBOL, taken after the members' tlast cells of CPI 0 and before CPI 0 closes, so CPI 0
  // must still start at the members. That framing error drops CPI 1 in every channel, and the
  // channels join again at CPI 2. In CPI 2 the reference's tlast symbol waits until every member's
  // tlast cell has been taken, so the CPI starts at the reference. In CPI 3 channel 3 holds its tlast
  // cell for LATE_HOLD cycles, so the first member's tlast comes more than 65,535 cycles before the
  // CPI's last residual and both fields saturate. CPI 4 is plain, and a write then clears LARGEST.

  localparam int OVERLAP_SYMBOL = 4;
  localparam int REFERENCE_LATE = 300;
  localparam int LATE_HOLD = 70000;

  task automatic test_late();
    longint members_first;
    longint members_last;
    longint held;

    load_case(case_argument("workload"));
    reset_and_wake();
    configure(8'hFF);
    axil_write(STALL_LIMIT, 32'h0);
    start_sources(5);
    src_fault_kind[REFERENCE][1] = FAULT_CUT;
    src_fault_at[REFERENCE][1] = OVERLAP_SYMBOL;
    for (int i = 0; i < 5; i++)
      if (i != 1)
        expect_all(i % case_cpis);

    // CPI 0: the reference's misplaced tlast of CPI 1 before CPI 0 closes
    gate_reference(0, 8'hFF);
    arm_gate(2);
    wait_taken(REFERENCE, 1, OVERLAP_SYMBOL, 20000, "the reference's misplaced tlast of CPI 1");
    members_first = -1;
    members_last = -1;
    for (int c = 0; c < CHANNELS; c++)
      if (last_count[c] < 1) begin
        fail($sformatf("late: no tlast cell of CPI 0 on channel %0d", c));
      end else begin
        if (members_first < 0 || last_in[c][0] < members_first)
          members_first = last_in[c][0];
        if (last_in[c][0] > members_last)
          members_last = last_in[c][0];
      end
    if (last_count[REFERENCE] != 2)
      fail($sformatf("late: the reference has taken %0d tlast symbols, expected 2", last_count[REFERENCE]));
    else if (last_in[REFERENCE][1] <= members_last)
      fail($sformatf("late: the reference's tlast of CPI 1 at cycle %0d does not follow the members' last of CPI 0 at %0d",
                     last_in[REFERENCE][1], members_last));
    else
      note($sformatf("tlast of CPI 0 at cycle %0d on the reference, %0d to %0d on the members; the reference's of CPI 1 at %0d",
                     last_in[REFERENCE][0], members_first, members_last, last_in[REFERENCE][1]));
    check_figures(1, "after CPI 0, whose close follows the reference's tlast of CPI 1");
    check_reg(STATUS, 32'h0000_0100, '1, "STATUS after a misplaced tlast on the reference");

    // CPI 2: the reference's last symbol after the members' last cells
    open_gate(2, 8'hFF);
    src_hold_seq[REFERENCE] = 2;
    src_hold_index[REFERENCE] = CELLS - 1;
    src_hold[REFERENCE] = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      wait_taken(c, 2, CELLS - 1, 20000, "a member's tlast cell while the reference holds its tlast symbol");
    wait_cycles(REFERENCE_LATE);
    src_hold[REFERENCE] = 1'b0;
    wait_taken(REFERENCE, 2, CELLS - 1, 1000, "the reference's tlast symbol after its hold");
    members_last = -1;
    for (int c = 0; c < CHANNELS; c++)
      if (last_count[c] < 3)
        fail($sformatf("late: no tlast cell of CPI 2 on channel %0d", c));
      else if (last_in[c][2] > members_last)
        members_last = last_in[c][2];
    if (last_count[REFERENCE] < 3)
      fail("late: no tlast symbol of CPI 2 on the reference");
    else if (last_in[REFERENCE][2] < members_last + REFERENCE_LATE)
      fail($sformatf("late: the reference's tlast of CPI 2 at cycle %0d does not follow the members' last at %0d by %0d cycles",
                     last_in[REFERENCE][2], members_last, REFERENCE_LATE));

    // CPI 3: channel 3's tlast cell held past the register's range
    gate_reference(3, 8'hFF);
    src_hold_seq[3] = 3;
    src_hold_index[3] = CELLS - 1;
    src_hold[3] = 1'b1;
    held = cycle;
    while (!src_at_hold(3) && cycle - held < 20000)
      @(posedge clk);
    if (!src_at_hold(3))
      fail("late: channel 3 did not reach its tlast cell of CPI 3");
    held = cycle;
    check_figures(2, "after CPI 2, whose reference tlast came last");
    wait_until(held + LATE_HOLD);
    src_hold[3] = 1'b0;

    gate_reference(4, 8'hFF);
    check_figures(3, "after CPI 3, whose first member's tlast came over 65,535 cycles before its end");
    if (turnaround_model !== 32'hFFFF_FFFF)
      fail($sformatf("late: CPI 3 gives %s, not a saturated figure", turnaround_text(turnaround_model)));
    check_figures(4, "after CPI 4, below the saturated LARGEST");
    clear_turnaround(32'h0, 4'hF);
    check_figures(4, "after a write to TURNAROUND that clears a saturated LARGEST");
    wait_outputs(8192 + 16000, "late");
    check_reg(STATUS, 32'h0000_0100, '1, "STATUS at the end of the late run");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN at the end of the late run");
    check_counters(4, "late");
    late_single_after_close();
  endtask

  // A member's misplaced tlast taken just after the close. Channels 0 to 6 pause for PAUSE_CYCLES
  // before their last four cells of CPI 0 while channel 7 goes on, so channel 7's tlast is the
  // earliest member's and follows the reference's. Channel 7's next CPI is a single cell with tlast,
  // offered SINGLE_DELAY cycles after the others resume, which is after CPI 0 closes. Channel 7 stays a
  // member of CPI 0, and CPI 0 must start at its tlast of CPI 0, not at the single cell's.
  //
  // The single cell is found while the reference waits at its boundary of CPI 1 for channel 7, and the
  // specification leaves open whether the channel rejoins at that boundary or the next. CPIs 1 and 2
  // carry the same data, so either is accepted.

  localparam int SINGLE_CHANNEL = 7;
  localparam int PAUSE_CELL = CELLS - 4;
  localparam int PAUSE_CYCLES = 30;
  localparam int SINGLE_DELAY = 12;

  task automatic late_single_after_close();
    int items [] = '{0, 1, 1};
    longint resumed;
    longint others_first;
    longint others_last;
    longint figure;

    reset_and_wake();
    configure(8'hFF);
    start_sources(3);
    for (int s = 0; s < STREAMS; s++) begin
      src_items[s] = 0;
      foreach (items[i])
        src_push(s, items[i] % case_cpis);
    end
    src_push(SINGLE_CHANNEL, 1 % case_cpis);
    src_fault_kind[SINGLE_CHANNEL][1] = FAULT_CUT;
    src_fault_at[SINGLE_CHANNEL][1] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      src_paced[c] = 1'b1;
      src_hold_seq[c] = c == SINGLE_CHANNEL ? 1 : 0;
      src_hold_index[c] = c == SINGLE_CHANNEL ? 0 : PAUSE_CELL;
      src_hold[c] = 1'b1;
    end
    expect_all(0);
    expect_all(1 % case_cpis);
    expect_all(1 % case_cpis, ~(8'(1) << SINGLE_CHANNEL));

    // the pause, then the single cell
    gate_reference(0, 8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      if (c != SINGLE_CHANNEL)
        wait_taken(c, 0, PAUSE_CELL - 1, 20000, "a channel's last cell before its pause");
    after_edge(cycle + PAUSE_CYCLES, 300);
    resumed = cycle + 1;
    for (int c = 0; c < CHANNELS; c++)
      if (c != SINGLE_CHANNEL)
        src_hold[c] = 1'b0;
    after_edge(resumed + SINGLE_DELAY - 1, 300);
    src_hold[SINGLE_CHANNEL] = 1'b0;
    wait_taken(SINGLE_CHANNEL, 1, 0, 1000, "channel 7's single cell");

    others_first = -1;
    others_last = -1;
    for (int c = 0; c < CHANNELS; c++)
      if (c != SINGLE_CHANNEL && last_count[c] > 0) begin
        if (others_first < 0 || last_in[c][0] < others_first)
          others_first = last_in[c][0];
        others_last = max2(others_last, last_in[c][0]);
      end
    if (others_first < 0 || last_count[SINGLE_CHANNEL] != 2 || last_count[REFERENCE] < 1)
      fail("late: a tlast of CPI 0 or channel 7's single cell is missing");
    else if (!(last_in[REFERENCE][0] < last_in[SINGLE_CHANNEL][0] && last_in[SINGLE_CHANNEL][0] < others_first
               && others_last < last_in[SINGLE_CHANNEL][1]))
      fail($sformatf("late: tlast of CPI 0 at cycle %0d on the reference, %0d on channel 7, %0d to %0d on the others, and channel 7's single cell at %0d, not in that order",
                     last_in[REFERENCE][0], last_in[SINGLE_CHANNEL][0], others_first, others_last,
                     last_in[SINGLE_CHANNEL][1]));
    else
      note($sformatf("tlast of CPI 0 at cycle %0d on the reference, %0d on channel 7, %0d to %0d on the others after they resumed at %0d; channel 7's single cell at %0d",
                     last_in[REFERENCE][0], last_in[SINGLE_CHANNEL][0], others_first, others_last, resumed,
                     last_in[SINGLE_CHANNEL][1]));

    check_figures(1, "after CPI 0, whose earliest member tlast is channel 7's before its single cell");
    if (burst_count[SINGLE_CHANNEL] > 0 && last_count[SINGLE_CHANNEL] > 0) begin
      figure = burst_last[SINGLE_CHANNEL][0] - last_in[SINGLE_CHANNEL][0];
      if (turnaround_model[15:0] != 16'(figure))
        fail($sformatf("late: CPI 0 gives %0d cycles, not the %0d from channel 7's tlast of CPI 0",
                       turnaround_model[15:0], figure));
    end

    // channel 7 rejoins at CPI 1 or CPI 2
    while (burst_count[0] < 2 && cycle < others_last + 3 * 8192)
      @(posedge clk);
    if (burst_count[SINGLE_CHANNEL] == 2) begin
      expect_cpi(SINGLE_CHANNEL, 1 % case_cpis);
      note("channel 7 rejoins at CPI 1");
    end else begin
      note("channel 7 rejoins at CPI 2");
    end
    check_figures(2, "after CPI 1, without channel 7 or with it rejoined");
    wait_outputs(8192 + 16000, "late, a single cell after the close");
    check_figures(3, "after CPI 2 of the run with a single cell after the close");
    check_reg(STATUS, 32'h0000_0080, '1, "STATUS after channel 7's single cell");
    check_reg(OVERRUN, 32'h0, '1, "OVERRUN after channel 7's single cell");
    check_counters(3, "late, a single cell after the close");
  endtask
