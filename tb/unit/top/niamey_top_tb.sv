`timescale 1ns/1ps

module niamey_top_tb;

  localparam real PERIOD = 0.941;
  localparam int CELLS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  // ports
  logic [7:0][31:0] cell_tdata;
  logic [7:0]       cell_tvalid;
  logic [7:0]       cell_tlast;
  logic [7:0]       cell_tuser;
  logic [7:0]       cell_tready;
  logic [7:0][31:0] res_tdata;
  logic [7:0]       res_tvalid;
  logic [7:0]       res_tlast;
  logic [7:0]       res_tuser;
  logic [39:0]      txref_tdata;
  logic             txref_tvalid;
  logic             txref_tlast;
  logic             txref_tready;
  logic [11:0]      awaddr;
  logic             awvalid;
  logic             awready;
  logic [31:0]      wdata;
  logic [3:0]       wstrb;
  logic             wvalid;
  logic             wready;
  logic [1:0]       bresp;
  logic             bvalid;
  logic             bready;
  logic [11:0]      araddr;
  logic             arvalid;
  logic             arready;
  logic [31:0]      rdata;
  logic [1:0]       rresp;
  logic             rvalid;
  logic             rready;
  logic             axil_phase;
  logic             sns_iso_en;
  logic             sns_pgood;
  logic             sns_iso_ack;
  logic             scan_en;
  logic [35:0]      scan_in;
  logic [35:0]      scan_out;

  niamey dut (
    .clk(clk), .rst_n(rst_n),
    .cell_in0_tdata(cell_tdata[0]), .cell_in0_tvalid(cell_tvalid[0]), .cell_in0_tlast(cell_tlast[0]),
    .cell_in0_tuser(cell_tuser[0]), .cell_in0_tready(cell_tready[0]),
    .res_out0_tdata(res_tdata[0]), .res_out0_tvalid(res_tvalid[0]), .res_out0_tlast(res_tlast[0]),
    .res_out0_tuser(res_tuser[0]),
    .cell_in1_tdata(cell_tdata[1]), .cell_in1_tvalid(cell_tvalid[1]), .cell_in1_tlast(cell_tlast[1]),
    .cell_in1_tuser(cell_tuser[1]), .cell_in1_tready(cell_tready[1]),
    .res_out1_tdata(res_tdata[1]), .res_out1_tvalid(res_tvalid[1]), .res_out1_tlast(res_tlast[1]),
    .res_out1_tuser(res_tuser[1]),
    .cell_in2_tdata(cell_tdata[2]), .cell_in2_tvalid(cell_tvalid[2]), .cell_in2_tlast(cell_tlast[2]),
    .cell_in2_tuser(cell_tuser[2]), .cell_in2_tready(cell_tready[2]),
    .res_out2_tdata(res_tdata[2]), .res_out2_tvalid(res_tvalid[2]), .res_out2_tlast(res_tlast[2]),
    .res_out2_tuser(res_tuser[2]),
    .cell_in3_tdata(cell_tdata[3]), .cell_in3_tvalid(cell_tvalid[3]), .cell_in3_tlast(cell_tlast[3]),
    .cell_in3_tuser(cell_tuser[3]), .cell_in3_tready(cell_tready[3]),
    .res_out3_tdata(res_tdata[3]), .res_out3_tvalid(res_tvalid[3]), .res_out3_tlast(res_tlast[3]),
    .res_out3_tuser(res_tuser[3]),
    .cell_in4_tdata(cell_tdata[4]), .cell_in4_tvalid(cell_tvalid[4]), .cell_in4_tlast(cell_tlast[4]),
    .cell_in4_tuser(cell_tuser[4]), .cell_in4_tready(cell_tready[4]),
    .res_out4_tdata(res_tdata[4]), .res_out4_tvalid(res_tvalid[4]), .res_out4_tlast(res_tlast[4]),
    .res_out4_tuser(res_tuser[4]),
    .cell_in5_tdata(cell_tdata[5]), .cell_in5_tvalid(cell_tvalid[5]), .cell_in5_tlast(cell_tlast[5]),
    .cell_in5_tuser(cell_tuser[5]), .cell_in5_tready(cell_tready[5]),
    .res_out5_tdata(res_tdata[5]), .res_out5_tvalid(res_tvalid[5]), .res_out5_tlast(res_tlast[5]),
    .res_out5_tuser(res_tuser[5]),
    .cell_in6_tdata(cell_tdata[6]), .cell_in6_tvalid(cell_tvalid[6]), .cell_in6_tlast(cell_tlast[6]),
    .cell_in6_tuser(cell_tuser[6]), .cell_in6_tready(cell_tready[6]),
    .res_out6_tdata(res_tdata[6]), .res_out6_tvalid(res_tvalid[6]), .res_out6_tlast(res_tlast[6]),
    .res_out6_tuser(res_tuser[6]),
    .cell_in7_tdata(cell_tdata[7]), .cell_in7_tvalid(cell_tvalid[7]), .cell_in7_tlast(cell_tlast[7]),
    .cell_in7_tuser(cell_tuser[7]), .cell_in7_tready(cell_tready[7]),
    .res_out7_tdata(res_tdata[7]), .res_out7_tvalid(res_tvalid[7]), .res_out7_tlast(res_tlast[7]),
    .res_out7_tuser(res_tuser[7]),
    .txref_tdata(txref_tdata), .txref_tvalid(txref_tvalid), .txref_tlast(txref_tlast), .txref_tready(txref_tready),
    .s_axil_awaddr(awaddr), .s_axil_awvalid(awvalid), .s_axil_awready(awready),
    .s_axil_wdata(wdata), .s_axil_wstrb(wstrb), .s_axil_wvalid(wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(bready),
    .s_axil_araddr(araddr), .s_axil_arvalid(arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(rready),
    .axil_phase(axil_phase),
    .sns_iso_en(sns_iso_en), .sns_pgood(sns_pgood), .sns_iso_ack(sns_iso_ack),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int errors = 0;
  int releases = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // watchdog
  initial begin
    #(PERIOD * 600000);
    $display("ref queue %0d ref position %0d cpi %0d hold %b %b", ref_queue.size(), dut.u_txref.ref_position,
             dut.u_txref.ref_cpi, dut.u_txref.subtraction_hold, dut.u_txref.close_hold);
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d queue %0d held %0d state %0d resync %b credit %0d head cpi %0d at start %b", c,
               chan_queue[c].size(), chan_held[c].size(), dut.u_txref.state[c], dut.u_txref.resync[c],
               dut.u_txref.credit[c], dut.u_txref.head_cpi[c], dut.u_txref.head_start[c]);
    end
    $error("watchdog");
    $finish;
  end

  // axil_phase is 1 in the core cycle before each rising edge of clk_axil
  logic phase_before;
  logic running_before;
  logic [1:0] scan_before;

  always @(posedge clk) begin
    phase_before   <= axil_phase;
    scan_before    <= {scan_before[0], scan_en};
    running_before <= dut.core_rst_n;
  end

  always @(posedge clk) begin
    #(PERIOD / 4.0);
    // the gate is held open while scan_en is high
    if (rst_n && running_before && !scan_en && (scan_before == '0)) begin
      if (dut.clk_axil !== phase_before) begin
        fail($sformatf("clk_axil %b does not follow axil_phase %b", dut.clk_axil, phase_before));
      end
      if (axil_phase === phase_before) begin
        fail("axil_phase does not toggle");
      end
    end
  end

  // The release of the core reset is a false path to the gated readies and valids, so every
  // register behind those gates must be clear in the cycle that the release begins.
  always @(posedge clk) begin
    #(PERIOD / 4.0);
    if (dut.core_rst_n && !running_before) begin
      releases++;
      if ((dut.cell_tready_port != '0) || dut.u_txref.tready_q || dut.u_regfile.awready_q
          || dut.u_regfile.wready_q || dut.u_regfile.arready_q || dut.u_regfile.bvalid_q
          || dut.u_regfile.rvalid_q) begin
        fail("a register behind a reset gate is set as the core reset releases");
      end
    end
  end

  // every partition's clamp register follows the sequencer's status in the same cycle, the clamps
  // are closed while a partition is in reset or acknowledged off, and they open one cycle after the
  // ack falls
  logic ack_before;
  logic ack_earlier;

  always @(posedge clk) begin
    #(PERIOD / 4.0);
    if (rst_n && running_before) begin
      if (dut.clamp_open !== {8{!dut.clamps_closed}}) begin
        fail($sformatf("clamp registers %b against the status %b", dut.clamp_open, dut.clamps_closed));
      end
      if (!scan_en && (!dut.chan_rst_n || sns_iso_ack) && (dut.clamp_n != '0)) begin
        fail("clamps open while a partition is in reset or acknowledged off");
      end
      if (!scan_en && ack_before && !sns_iso_ack && (dut.clamp_n != '0)) begin
        fail("clamps open as the ack falls");
      end
      if (!scan_en && ack_earlier && !ack_before && !sns_iso_ack && (dut.clamp_n != '1)) begin
        fail("clamps still closed a cycle after the ack falls");
      end
    end
    ack_earlier = ack_before;
    ack_before = sns_iso_ack;
  end

  // a member times out in exactly its STALL_LIMIT-th consecutive cycle of stalling, once a
  // written limit has settled
  int     stall_run [8];
  logic [15:0] limit_before;
  longint limit_changed = 0;

  always @(posedge clk) begin
    #(PERIOD / 4.0);
    if (dut.stall_limit !== limit_before) begin
      limit_changed = cycle;
    end
    limit_before = dut.stall_limit;
    for (int c = 0; c < 8; c++) begin
      if (dut.core_rst_n && dut.u_txref.stalling[c]) begin
        stall_run[c]++;
        if ((cycle - limit_changed > 8)
            && (dut.u_txref.timeout[c] !== ((dut.stall_limit != 0) && (stall_run[c] >= int'(dut.stall_limit))))) begin
          fail($sformatf("channel %0d time-out %b after %0d cycles of stalling at a limit of %0d", c,
                         dut.u_txref.timeout[c], stall_run[c], dut.stall_limit));
        end
      end else begin
        stall_run[c] = 0;
      end
    end
  end

  // sources: each offers its next cell every cycle and tready paces it
  typedef logic [33:0] cell_t;

  cell_t  chan_queue [8][$];
  cell_t  chan_held  [8][$];
  logic [7:0] chan_pause = '0;
  logic [40:0] ref_queue [$];
  logic        ref_pause = 1'b0;

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (cell_tvalid[c] && cell_tready[c]) begin
        chan_held[c].push_back(chan_queue[c].pop_front());
      end
    end
    if (txref_tvalid && txref_tready) begin
      void'(ref_queue.pop_front());
    end
  end

  always @(posedge clk) begin
    #(PERIOD / 8.0);
    for (int c = 0; c < 8; c++) begin
      if (!chan_pause[c] && (chan_queue[c].size() != 0)) begin
        cell_tvalid[c] = 1'b1;
        {cell_tuser[c], cell_tlast[c], cell_tdata[c]} = chan_queue[c][0];
      end else begin
        cell_tvalid[c] = 1'b0;
      end
    end
    if (!ref_pause && (ref_queue.size() != 0)) begin
      txref_tvalid = 1'b1;
      {txref_tlast, txref_tdata} = ref_queue[0];
    end else begin
      txref_tvalid = 1'b0;
    end
  end

  // cell tag: bits 11:0 position, 19:12 the source's CPI number; symbol tag in I the same way
  task automatic send_cpi(input int c, input int cpi, input int length, input int last_at);
    for (int position = 0; position < length; position++) begin
      logic [31:0] data;
      data = {4'(c), 8'($urandom), 8'(cpi), 12'(position)};
      chan_queue[c].push_back({1'b0, (position == last_at), data});
    end
  endtask

  task automatic send_ref(input int cpi, input int last_at);
    for (int position = 0; position < CELLS; position++) begin
      logic [19:0] quadrature;
      case ($urandom_range(0, 15))
        0: quadrature = 20'h80000;
        1: quadrature = 20'h00001;
        2: quadrature = 20'h00000;
        default: quadrature = 20'($urandom);
      endcase
      ref_queue.push_back({(position == last_at), quadrature, 8'(cpi), 12'(position)});
      if (position == last_at) begin
        break;
      end
    end
  endtask

  // pops at the partition ports, checked against the cells each channel accepted
  int         paired [8][32];
  int         offset [8];
  int         expect_position [8];
  logic [7:0] exact = 8'hFF;

  initial begin
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 32; k++) begin
        paired[c][k] = 0;
      end
      expect_position[c] = -1;
    end
  end

  // P, e and R of a symbol
  function automatic logic symbol_matches(input logic [39:0] x, input logic [15:0] recip, input logic [5:0] exponent,
                                          input logic zero);
    longint in_phase;
    longint quadrature;
    longint power;
    longint mantissa;
    longint expected;
    int     msb;
    in_phase   = longint'(signed'(x[19:0]));
    quadrature = longint'(signed'(x[39:20]));
    power      = in_phase * in_phase + quadrature * quadrature;
    if (power == 0) begin
      return zero && (recip == 0) && (exponent == 0);
    end
    msb = 0;
    for (int b = 0; b < 40; b++) begin
      if (power[b]) begin
        msb = b;
      end
    end
    mantissa = (msb >= 15) ? (power >> (msb - 15)) : (power << (15 - msb));
    expected = (64'h8000_0000) / mantissa;
    if (expected > 65535) begin
      expected = 65535;
    end
    return !zero && (int'(exponent) == msb) && (longint'(recip) == expected);
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (dut.spine_pop_valid[c] && dut.chan_rst_n) begin
        if (chan_held[c].size() == 0) begin
          fail($sformatf("channel %0d popped with no cell held", c));
        end else begin
          cell_t held_cell;
          held_cell = chan_held[c].pop_front();
          if (!dut.spine_pop_drop[c]) begin
            int ref_cpi;
            int cell_cpi;
            int position;
            ref_cpi  = int'(dut.spine_sym_x[19:12]);
            cell_cpi = int'(held_cell[19:12]);
            position = int'(held_cell[11:0]);
            if (!symbol_matches(dut.spine_sym_x, dut.spine_sym_recip, dut.spine_sym_exp, dut.spine_sym_zero)) begin
              fail($sformatf("symbol %h broadcast with R %h, e %0d, zero %b", dut.spine_sym_x, dut.spine_sym_recip,
                             dut.spine_sym_exp, dut.spine_sym_zero));
            end
            if (dut.spine_sym_x[11:0] != dut.spine_sym_cell) begin
              fail("symbol and cell index disagree");
            end
            if (position != int'(dut.spine_sym_cell)) begin
              fail($sformatf("channel %0d cell %0d paired with symbol %0d", c, position, dut.spine_sym_cell));
            end
            if (position == 0) begin
              offset[c] = ref_cpi - cell_cpi;
              if (exact[c] && (offset[c] != 0)) begin
                fail($sformatf("channel %0d own CPI %0d joined reference CPI %0d", c, cell_cpi, ref_cpi));
              end
            end else if ((ref_cpi - cell_cpi) != offset[c]) begin
              fail($sformatf("channel %0d mixes CPIs inside one", c));
            end
            if ((expect_position[c] >= 0) && (position != 0) && (position != expect_position[c])) begin
              fail($sformatf("channel %0d skipped from %0d to %0d", c, expect_position[c], position));
            end
            expect_position[c] = position + 1;
            if (ref_cpi < 32) begin
              paired[c][ref_cpi]++;
            end
          end
        end
      end
    end
  end

  // first and last issue of each reference CPI, for the join's rate
  longint issue_first [32];
  longint issue_last [32];

  always @(posedge clk) begin
    if (((dut.spine_pop_valid & ~dut.spine_pop_drop) != '0) && dut.chan_rst_n) begin
      int ref_cpi;
      ref_cpi = int'(dut.spine_sym_x[19:12]);
      if (ref_cpi < 32) begin
        if (dut.spine_sym_cell == 12'd0) begin
          issue_first[ref_cpi] = cycle;
        end
        if (dut.spine_sym_cell == 12'd4095) begin
          issue_last[ref_cpi] = cycle;
        end
      end
    end
  end

  // AXI4-Lite master, changing its inputs in the core cycle before each clk_axil edge
  task automatic axil_slot();
    do begin
      @(negedge clk);
    end while (axil_phase !== 1'b1);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order);
    logic address_done;
    logic data_done;
    logic address_take;
    logic data_take;
    logic response_take;
    address_done = 1'b0;
    data_done = 1'b0;
    axil_slot();
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = (order != 2);
    wvalid  = (order != 1);
    forever begin
      address_take = awvalid && awready;
      data_take    = wvalid && wready;
      axil_slot();
      if (address_take) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_take) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        break;
      end
      if ((order == 1) && address_done && !data_done) begin
        wvalid = 1'b1;
      end
      if ((order == 2) && data_done && !address_done) begin
        awvalid = 1'b1;
      end
    end
    bready = 1'b1;
    forever begin
      response_take = bvalid && bready;
      if (response_take && (bresp != 2'b00)) begin
        fail("write response not OKAY");
      end
      axil_slot();
      if (response_take) begin
        break;
      end
    end
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic address_take;
    logic response_take;
    axil_slot();
    araddr  = address;
    arvalid = 1'b1;
    forever begin
      address_take = arvalid && arready;
      axil_slot();
      if (address_take) begin
        arvalid = 1'b0;
        break;
      end
    end
    rready = 1'b1;
    forever begin
      response_take = rvalid && rready;
      data = rdata;
      if (response_take && (rresp != 2'b00)) begin
        fail("read response not OKAY");
      end
      axil_slot();
      if (response_take) begin
        break;
      end
    end
    rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data & mask, value));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while ((ref_queue.size() != 0) || (chan_queue[0].size() + chan_queue[1].size() + chan_queue[2].size()
           + chan_queue[3].size() != 0)) begin
      wait_cycles(64);
    end
    wait_cycles(200);
  endtask

  task automatic show_paired();
    for (int c = 0; c < 4; c++) begin
      string line;
      line = "";
      for (int k = 0; k < 12; k++) begin
        line = {line, $sformatf(" %4d", paired[c][k])};
      end
      $display("paired channel %0d:%s", c, line);
    end
  endtask

  task automatic expect_paired(input int c, input int cpi, input int count, input string name);
    if (paired[c][cpi] != count) begin
      fail($sformatf("%s: channel %0d has %0d cells of reference CPI %0d, expected %0d", name, c, paired[c][cpi],
                     cpi, count));
    end
  endtask

  logic [31:0] value;
  longint      mark;

  initial begin
    cell_tvalid = '0;
    cell_tdata = '0;
    cell_tlast = '0;
    cell_tuser = '0;
    txref_tvalid = 1'b0;
    txref_tdata = '0;
    txref_tlast = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    sns_iso_en = 1'b0;
    sns_pgood = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // reset of the minimum length; no AXI handshake while it is held
    rst_n = 1'b0;
    repeat (16) begin
      @(negedge clk);
      if (awready || wready || arready || txref_tready || (cell_tready != '0)) begin
        fail("a port is ready in reset");
      end
    end
    rst_n = 1'b1;

    // sequencer: 32 cycles of partition reset, 4 with clamps closed, then RUN
    wait_cycles(3);
    if (!sns_iso_ack || dut.chan_rst_n) begin
      fail("partitions not held after reset");
    end
    wait_cycles(45);
    if (sns_iso_ack || !dut.chan_rst_n || (dut.clamp_n != '1)) begin
      fail("sequencer not in RUN after reset");
    end

    $display("cycle %0d: register file", cycle);
    // register file
    expect_register(12'h000, 32'hFFFF_FFFF, 32'h4E53_0101, "ID");
    expect_register(12'h004, 32'hFFFF_FFFF, 32'h0, "CHAN_ENABLE reset");
    expect_register(12'h008, 32'hFFFF_FFFF, 32'd16, "PWR_SHIFT reset");
    expect_register(12'h00C, 32'hFFFF_FFFF, 32'd256, "STALL_LIMIT reset");
    expect_register(12'h024, 32'hFFFF_FFFF, 32'h0, "POWER in RUN");
    expect_register(12'h100, 32'hFFFF_FFFF, 32'h0, "unmapped");
    axil_write(12'h100, 32'hFFFF_FFFF, 4'hF, 0);
    expect_register(12'h100, 32'hFFFF_FFFF, 32'h0, "unmapped after a write");
    axil_write(12'h04C, 32'hA5A5_A5A5, 4'b0101, 1);
    expect_register(12'h04C, 32'hFFFF_FFFF, 32'h00A5_00A5, "LOAD3 strobes, address first");
    axil_write(12'h04C, 32'h1234_5678, 4'b0010, 2);
    expect_register(12'h04C, 32'hFFFF_FFFF, 32'h00A5_56A5, "LOAD3 strobes, data first");
    axil_write(12'h008, 32'h0000_0003, 4'b0000, 0);
    expect_register(12'h008, 32'hFFFF_FFFF, 32'd16, "PWR_SHIFT without strobes");
    axil_write(12'h010, 32'hFFFF_FFFF, 4'hF, 0);
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0, "STATUS after a clear");
    axil_write(12'h004, 32'h0000_000F, 4'h1, 0);
    expect_register(12'h004, 32'hFFFF_FFFF, 32'h0000_000F, "CHAN_ENABLE");

    $display("cycle %0d: two clean CPIs on channels 0 to 3", cycle);
    // two clean CPIs on channels 0 to 3
    for (int k = 0; k < 2; k++) begin
      send_ref(k, CELLS - 1);
      for (int c = 0; c < 4; c++) begin
        send_cpi(c, k, CELLS, CELLS - 1);
      end
    end
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      expect_paired(c, 0, CELLS, "clean");
      expect_paired(c, 1, CELLS, "clean");
    end
    for (int k = 0; k < 2; k++) begin
      if (issue_last[k] - issue_first[k] != 2 * (CELLS - 1)) begin
        fail($sformatf("CPI %0d issued in %0d cycles, expected %0d", k, issue_last[k] - issue_first[k],
                       2 * (CELLS - 1)));
      end
    end
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0, "STATUS after clean CPIs");

    $display("cycle %0d: CPI 2", cycle);
    // CPI 2: channel 1 ends early, channel 2 misses its tlast, channel 3 is disabled for a while; the
    // reference never pauses, so channel 3 must discard faster than it runs to rejoin at CPI 3
    exact[1] = 1'b0;
    exact[2] = 1'b0;
    send_ref(2, CELLS - 1);
    send_ref(3, CELLS - 1);
    send_ref(4, CELLS - 1);
    send_cpi(0, 2, CELLS, CELLS - 1);
    send_cpi(1, 2, 1001, 1000);
    send_cpi(2, 2, CELLS + 100, CELLS + 99);
    send_cpi(3, 2, CELLS, CELLS - 1);
    for (int k = 3; k < 5; k++) begin
      for (int c = 0; c < 4; c++) begin
        if ((c != 2) || (k == 3)) begin
          send_cpi(c, k, CELLS, CELLS - 1);
        end
      end
    end
    wait_cycles(2000);
    axil_write(12'h004, 32'h0000_0007, 4'h1, 0);
    wait_cycles(1500);
    axil_write(12'h004, 32'h0000_000F, 4'h1, 0);
    wait_idle();
    show_paired();
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0000_0006, "STATUS framing bits");
    expect_paired(0, 2, CELLS, "framing");
    expect_paired(0, 3, CELLS, "framing");
    expect_paired(0, 4, CELLS, "framing");
    expect_paired(1, 3, CELLS, "early tlast rejoin");
    expect_paired(1, 4, CELLS, "early tlast rejoin");
    // channel 2 ends its discard 100 cells after the reference boundary, so it joins one CPI later
    expect_paired(2, 3, 0, "missing tlast rejoin");
    expect_paired(2, 4, CELLS, "missing tlast rejoin");
    expect_paired(3, 3, CELLS, "disabled channel catches up");
    expect_paired(3, 4, CELLS, "disabled channel catches up");
    if ((paired[1][2] == CELLS) || (paired[2][2] == CELLS) || (paired[3][2] == CELLS)) begin
      fail("a channel that left kept its CPI 2");
    end
    axil_write(12'h010, 32'h0000_0006, 4'hF, 0);
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0, "STATUS cleared");

    $display("cycle %0d: CPI 5", cycle);
    // CPI 5: channel 0 stalls past the limit, catches up while the reference runs on, and rejoins at
    // CPI 6 with its own number
    send_ref(5, CELLS - 1);
    send_ref(6, CELLS - 1);
    send_ref(7, CELLS - 1);
    for (int c = 0; c < 4; c++) begin
      send_cpi(c, 5, CELLS, CELLS - 1);
      send_cpi(c, 6, CELLS, CELLS - 1);
      send_cpi(c, 7, CELLS, CELLS - 1);
    end
    while (chan_queue[0].size() > 2 * CELLS + 3000) begin
      wait_cycles(1);
    end
    chan_pause[0] = 1'b1;
    wait_cycles(800);
    chan_pause[0] = 1'b0;
    wait_idle();
    show_paired();
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0001_0000, "STATUS stall bit");
    expect_paired(0, 6, CELLS, "time-out rejoin");
    expect_paired(0, 7, CELLS, "time-out rejoin");
    expect_paired(1, 5, CELLS, "others keep their rate");
    expect_paired(1, 6, CELLS, "others keep their rate");
    if (paired[0][5] == CELLS) begin
      fail("the stalled channel kept its CPI");
    end
    axil_write(12'h010, 32'h0001_0000, 4'hF, 0);

    $display("cycle %0d: CPI 8", cycle);
    // CPI 8: channels 1 and 2 stall together; each times out on its own wait and both rejoin at CPI 9
    send_ref(8, CELLS - 1);
    send_ref(9, CELLS - 1);
    for (int c = 0; c < 4; c++) begin
      send_cpi(c, 8, CELLS, CELLS - 1);
      send_cpi(c, 9, CELLS, CELLS - 1);
    end
    while (chan_queue[1].size() > CELLS + 3000) begin
      wait_cycles(1);
    end
    chan_pause[2:1] = 2'b11;
    mark = cycle;
    wait_cycles(800);
    chan_pause[2:1] = 2'b00;
    wait_idle();
    show_paired();
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0006_0000, "STATUS stall bits of two channels");
    expect_paired(0, 8, CELLS, "two stalled channels");
    expect_paired(3, 8, CELLS, "two stalled channels");
    for (int c = 1; c < 3; c++) begin
      if (paired[c][8] == CELLS) begin
        fail($sformatf("stalled channel %0d kept its CPI 8", c));
      end
      expect_paired(c, 9, CELLS, "two stalled channels rejoin");
    end
    axil_write(12'h010, 32'h0006_0000, 4'hF, 0);

    $display("cycle %0d: CPI 10", cycle);
    // CPI 10: with STALL_LIMIT at 0 a long stall holds the join and nobody leaves
    axil_write(12'h00C, 32'h0000_0000, 4'h3, 0);
    send_ref(10, CELLS - 1);
    for (int c = 0; c < 4; c++) begin
      send_cpi(c, 10, CELLS, CELLS - 1);
    end
    while (chan_queue[3].size() > 3000) begin
      wait_cycles(1);
    end
    chan_pause[3] = 1'b1;
    wait_cycles(1000);
    chan_pause[3] = 1'b0;
    wait_idle();
    expect_register(12'h010, 32'hFFFF_FFFF, 32'h0, "STATUS without a time-out");
    for (int c = 0; c < 4; c++) begin
      expect_paired(c, 10, CELLS, "time-out disabled");
    end
    axil_write(12'h00C, 32'h0000_0100, 4'h3, 0);

    $display("cycle %0d: power down in the middle", cycle);
    // power down in the middle of CPI 11, drain, then recover
    exact = '0;
    send_ref(11, CELLS - 1);
    send_ref(12, CELLS - 1);
    send_ref(13, CELLS - 1);
    for (int c = 0; c < 4; c++) begin
      send_cpi(c, 11, CELLS, CELLS - 1);
      send_cpi(c, 12, CELLS, CELLS - 1);
      send_cpi(c, 13, CELLS, CELLS - 1);
    end
    wait_cycles(3000);
    sns_iso_en = 1'b1;
    wait_cycles(6);
    if (txref_tready || (cell_tready != '0)) begin
      fail("inputs still ready after the isolation request");
    end
    expect_register(12'h024, 32'hFFFF_FFFF, 32'h0000_0010, "POWER in DRAIN");
    mark = cycle;
    while (!sns_iso_ack) begin
      wait_cycles(1);
      if (cycle - mark > 14000) begin
        fail("no isolation acknowledge");
        break;
      end
    end
    if ((dut.clamp_n != '0) || dut.chan_rst_n) begin
      fail("partitions not clamped and reset at the acknowledge");
    end
    expect_register(12'h024, 32'hFFFF_FFFF, 32'h0000_0037, "POWER in OFF");
    @(negedge clk);
    scan_en = 1'b1;
    #(PERIOD / 8.0);
    if (dut.clamp_n != '1) begin
      fail($sformatf("scan_en does not open every partition's clamps at once: %b", dut.clamp_n));
    end
    wait_cycles(2);
    scan_en = 1'b0;
    wait_cycles(2);
    sns_pgood = 1'b0;
    wait_cycles(100);
    sns_pgood = 1'b1;
    wait_cycles(10);
    sns_iso_en = 1'b0;
    wait_cycles(60);
    if (sns_iso_ack || !dut.chan_rst_n || (dut.clamp_n != '1)) begin
      fail("no recovery to RUN");
    end
    expect_register(12'h024, 32'hFFFF_FFFF, 32'h0, "POWER after recovery");
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      if (paired[c][13] != CELLS) begin
        fail($sformatf("channel %0d did not rejoin after recovery", c));
      end
    end

    $display("cycle %0d: counters", cycle);
    // counters
    wait_cycles(15000);
    axil_read(12'h01C, value);
    begin
      logic [31:0] outputs;
      axil_read(12'h020, outputs);
      if ((value == 0) || (outputs != value)) begin
        fail($sformatf("CPI_IN %0d and CPI_OUT %0d", value, outputs));
      end
      $display("CPI_IN %0d CPI_OUT %0d", value, outputs);
    end

    $display("cycle %0d: reset with clk_axil idle at the next edge", cycle);
    // the AXI4-Lite readies fall with rst_n, also where clk_axil has no edge in the next cycle
    axil_write(12'h04C, 32'h0012_3456, 4'hF, 0);
    do begin
      @(negedge clk);
    end while (axil_phase !== 1'b0);
    if (!(awready && wready && arready)) begin
      fail("the AXI4-Lite port is not ready while idle");
    end
    rst_n = 1'b0;
    #(PERIOD / 8.0);
    repeat (16) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        fail("an AXI4-Lite ready or valid is high while rst_n is low");
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    wait_cycles(50);
    expect_register(12'h04C, 32'hFFFF_FFFF, 32'h0, "LOAD3 after a reset");

    if (releases < 2) begin
      fail($sformatf("the core reset released %0d times, fewer than the bench's two resets", releases));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
