`timescale 1ns / 1ps

module niamey_tb;

  localparam int CELLS = 4096;
  localparam int CHANNELS = 8;
  localparam int REFERENCE = 8;
  localparam int STREAMS = 9;
  localparam int MAX_CPIS = 8;
  localparam int CASE_CELLS = MAX_CPIS * CELLS;
  localparam int TURNAROUND_LIMIT = 12288;
  localparam int STATS_END = 1376;
  localparam int SOURCE_BACKLOG = 16;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CHAN_ENABLE = 12'h004;
  localparam logic [11:0] PWR_SHIFT = 12'h008;
  localparam logic [11:0] STALL_LIMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] PIVOT_STATUS = 12'h014;
  localparam logic [11:0] OVERRUN = 12'h018;
  localparam logic [11:0] CPI_IN = 12'h01C;
  localparam logic [11:0] CPI_OUT = 12'h020;
  localparam logic [11:0] POWER = 12'h024;
  localparam logic [11:0] TURNAROUND = 12'h028;
  localparam logic [11:0] LOAD0 = 12'h040;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_DROP = 1;
  localparam int FAULT_EXTRA = 2;
  localparam int FAULT_NO_TLAST = 3;
  localparam int FAULT_CUT = 4;

  localparam int STATE_RUN = 0;
  localparam int STATE_DRAIN = 1;
  localparam int STATE_OFF = 3;

  // clock

  real period_ns;
  real high_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ports

  // rst_n falls just after time 0, so the reset synchroniser's asynchronous reset sees an edge
  // and acts before the first clock edge from any start state
  logic rst_n = 1'b1;

  initial
    #100ps rst_n = 1'b0;

  // the design's own assertions judge nothing until the first reset has reached the partitions,
  // because from a random start their registers hold arbitrary values until then
  initial begin
    $assertoff;
    @(posedge rst_n);
    repeat (48) @(posedge clk);
    $asserton;
  end

  logic [31:0] cell_tdata [CHANNELS];
  logic cell_tvalid [CHANNELS];
  logic cell_tlast [CHANNELS];
  logic cell_tuser [CHANNELS];
  wire cell_tready [CHANNELS];

  logic [39:0] txref_tdata;
  logic txref_tvalid;
  logic txref_tlast;
  wire txref_tready;

  wire [31:0] res_tdata [CHANNELS];
  wire res_tvalid [CHANNELS];
  wire res_tlast [CHANNELS];
  wire res_tuser [CHANNELS];

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire axil_phase;

  logic sns_iso_en = 1'b0;
  logic sns_pgood = 1'b1;
  wire sns_iso_ack;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // inputs reach the ports 200 ps after the clock edge, so the gated clk_axil never races them

  localparam realtime INPUT_DELAY = 0.2ns;

  wire [31:0] cell_tdata_port [CHANNELS];
  wire cell_tvalid_port [CHANNELS];
  wire cell_tlast_port [CHANNELS];
  wire cell_tuser_port [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_input_delay
    assign #(INPUT_DELAY) cell_tdata_port[c] = cell_tdata[c];
    assign #(INPUT_DELAY) cell_tvalid_port[c] = cell_tvalid[c];
    assign #(INPUT_DELAY) cell_tlast_port[c] = cell_tlast[c];
    assign #(INPUT_DELAY) cell_tuser_port[c] = cell_tuser[c];
  end

  wire [39:0] txref_tdata_port;
  wire txref_tvalid_port;
  wire txref_tlast_port;
  wire [11:0] awaddr_port;
  wire awvalid_port;
  wire [31:0] wdata_port;
  wire [3:0] wstrb_port;
  wire wvalid_port;
  wire bready_port;
  wire [11:0] araddr_port;
  wire arvalid_port;
  wire rready_port;

  assign #(INPUT_DELAY) txref_tdata_port = txref_tdata;
  assign #(INPUT_DELAY) txref_tvalid_port = txref_tvalid;
  assign #(INPUT_DELAY) txref_tlast_port = txref_tlast;
  assign #(INPUT_DELAY) awaddr_port = s_axil_awaddr;
  assign #(INPUT_DELAY) awvalid_port = s_axil_awvalid;
  assign #(INPUT_DELAY) wdata_port = s_axil_wdata;
  assign #(INPUT_DELAY) wstrb_port = s_axil_wstrb;
  assign #(INPUT_DELAY) wvalid_port = s_axil_wvalid;
  assign #(INPUT_DELAY) bready_port = s_axil_bready;
  assign #(INPUT_DELAY) araddr_port = s_axil_araddr;
  assign #(INPUT_DELAY) arvalid_port = s_axil_arvalid;
  assign #(INPUT_DELAY) rready_port = s_axil_rready;

`define NIAMEY_TB_CHANNEL(c) \
    .cell_in``c``_tdata(cell_tdata_port[c]), \
    .cell_in``c``_tvalid(cell_tvalid_port[c]), \
    .cell_in``c``_tlast(cell_tlast_port[c]), \
    .cell_in``c``_tuser(cell_tuser_port[c]), \
    .cell_in``c``_tready(cell_tready[c]), \
    .res_out``c``_tdata(res_tdata[c]), \
    .res_out``c``_tvalid(res_tvalid[c]), \
    .res_out``c``_tlast(res_tlast[c]), \
    .res_out``c``_tuser(res_tuser[c]),

  niamey dut (
    .clk(clk),
    .rst_n(rst_n),
    `NIAMEY_TB_CHANNEL(0)
    `NIAMEY_TB_CHANNEL(1)
    `NIAMEY_TB_CHANNEL(2)
    `NIAMEY_TB_CHANNEL(3)
    `NIAMEY_TB_CHANNEL(4)
    `NIAMEY_TB_CHANNEL(5)
    `NIAMEY_TB_CHANNEL(6)
    `NIAMEY_TB_CHANNEL(7)
    .txref_tdata(txref_tdata_port),
    .txref_tvalid(txref_tvalid_port),
    .txref_tlast(txref_tlast_port),
    .txref_tready(txref_tready),
    .s_axil_awaddr(awaddr_port),
    .s_axil_awvalid(awvalid_port),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(wdata_port),
    .s_axil_wstrb(wstrb_port),
    .s_axil_wvalid(wvalid_port),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(bready_port),
    .s_axil_araddr(araddr_port),
    .s_axil_arvalid(arvalid_port),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(rready_port),
    .axil_phase(axil_phase),
    .sns_iso_en(sns_iso_en),
    .sns_pgood(sns_pgood),
    .sns_iso_ack(sns_iso_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef NIAMEY_TB_CHANNEL

  // errors and the end of a run

  int errors = 0;
  bit verbose = 1'b0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("error: cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("error: further errors are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    $display("%0d errors in test %s after %0d cycles", errors, test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  longint watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("error: cycle %0d: watchdog expired in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // case data from the reference model

  logic [39:0] txref_mem [CASE_CELLS];
  logic [32:0] cell_mem [CHANNELS * CASE_CELLS];
  logic [32:0] res_mem [CHANNELS * CASE_CELLS];
  logic [31:0] config_mem [9];
  logic [31:0] fail_mem [CHANNELS * MAX_CPIS];
  int case_cpis;
  logic [5:0] case_pwr_shift;
  logic [23:0] case_load [CHANNELS];
  string case_name;

  task automatic load_case(string name);
    string folder;
    string root;
    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    folder = {root, "/", name, "/"};
    case_name = name;
    for (int i = 0; i < 9; i++)
      config_mem[i] = '1;
    for (int i = 0; i < CHANNELS * MAX_CPIS; i++)
      fail_mem[i] = '1;
    $readmemh({folder, "config.hex"}, config_mem, 0, 8);
    for (int c = 0; c < CHANNELS; c++)
      $readmemh($sformatf("%sfail%0d.hex", folder, c), fail_mem, c * MAX_CPIS);
    case_cpis = 0;
    while (case_cpis < MAX_CPIS && fail_mem[case_cpis] != '1)
      case_cpis++;
    if (case_cpis == 0 || config_mem[8] == '1) begin
      fail($sformatf("case %s: no CPIs or no configuration in %s", name, folder));
      case_cpis = 1;
    end
    case_pwr_shift = config_mem[0][5:0];
    for (int c = 0; c < CHANNELS; c++)
      case_load[c] = config_mem[1 + c][23:0];
    $readmemh({folder, "txref.hex"}, txref_mem, 0, case_cpis * CELLS - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      $readmemh($sformatf("%scell%0d.hex", folder, c), cell_mem, c * CASE_CELLS,
                c * CASE_CELLS + case_cpis * CELLS - 1);
      $readmemh($sformatf("%sres%0d.hex", folder, c), res_mem, c * CASE_CELLS,
                c * CASE_CELLS + case_cpis * CELLS - 1);
    end
    $display("case %s: %0d CPIs, PWR_SHIFT %0d", name, case_cpis, case_pwr_shift);
  endtask

  function automatic bit case_fail(int channel, int cpi);
    return fail_mem[channel * MAX_CPIS + cpi][0];
  endfunction

  // mid-cycle samples of the outputs

  logic phase_mid = 1'b0;
  logic awready_mid = 1'b0;
  logic wready_mid = 1'b0;
  logic bvalid_mid = 1'b0;
  logic [1:0] bresp_mid = '0;
  logic arready_mid = 1'b0;
  logic rvalid_mid = 1'b0;
  logic [31:0] rdata_mid = '0;
  logic [1:0] rresp_mid = '0;
  logic ack_mid = 1'b0;
  logic tready_mid [STREAMS];
  logic fire_mid [STREAMS];
  int rst_high_cycles = 0;
  int rst_low_cycles = 0;

  // sources: channels 0 to 7 and the reference (8)

  int src_list [STREAMS][32];
  int src_items [STREAMS];
  int src_seq [STREAMS];
  int src_index [STREAMS];
  bit src_repeat [STREAMS];
  bit src_run [STREAMS];
  int src_period [STREAMS];
  int src_phase [STREAMS];
  int src_credit [STREAMS];
  int src_fault_kind [STREAMS][16];
  int src_fault_at [STREAMS][16];
  bit src_hold [STREAMS];
  bit src_paced [STREAMS];
  int src_hold_seq [STREAMS];
  int src_hold_index [STREAMS];
  logic src_valid [STREAMS];
  logic src_last [STREAMS];
  longint src_taken [STREAMS];
  longint src_last_take [STREAMS];
  longint first_in [STREAMS][64];
  longint last_in [STREAMS][64];
  int first_count [STREAMS];
  int last_count [STREAMS];

  function automatic void src_push(int s, int item);
    if (src_items[s] < 32)
      begin
      src_list[s][src_items[s]] = item;
      src_items[s]++;
    end
  endfunction

  function automatic bit src_at_hold(int s);
    return src_hold[s] && src_seq[s] == src_hold_seq[s] && src_index[s] == src_hold_index[s];
  endfunction

  function automatic bit src_has_data(int s);
    return src_seq[s] < src_items[s];
  endfunction

  function automatic int src_fault(int s);
    if (src_seq[s] < 16)
      return src_fault_kind[s][src_seq[s]];
    return FAULT_NONE;
  endfunction

  function automatic int src_fault_index(int s);
    if (src_seq[s] < 16)
      return src_fault_at[s][src_seq[s]];
    return -1;
  endfunction

  function automatic bit src_tlast(int s);
    int kind;
    kind = src_fault(s);
    if (kind == FAULT_CUT)
      return src_index[s] == src_fault_index(s);
    if (src_index[s] != CELLS - 1)
      return 1'b0;
    if (kind == FAULT_NO_TLAST)
      return 1'b0;
    if (kind == FAULT_EXTRA && !src_repeat[s])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void src_advance(int s);
    int kind;
    kind = src_fault(s);
    if (kind == FAULT_EXTRA && src_index[s] == CELLS - 1 && !src_repeat[s]) begin
      src_repeat[s] = 1'b1;
      return;
    end
    src_repeat[s] = 1'b0;
    src_index[s]++;
    if (kind == FAULT_DROP && src_index[s] == src_fault_index(s))
      src_index[s]++;
    if (src_index[s] >= CELLS || (kind == FAULT_CUT && src_index[s] > src_fault_index(s))) begin
      src_index[s] = 0;
      src_seq[s]++;
      if (src_fault(s) == FAULT_DROP && src_fault_index(s) == 0)
        src_index[s] = 1;
    end
  endfunction

  task automatic src_reset(int s);
    src_items[s] = 0;
    src_seq[s] = 0;
    src_index[s] = 0;
    src_repeat[s] = 1'b0;
    src_run[s] = 1'b0;
    src_period[s] = 2;
    src_phase[s] = 0;
    src_credit[s] = 0;
    for (int i = 0; i < 16; i++) begin
      src_fault_kind[s][i] = FAULT_NONE;
      src_fault_at[s][i] = -1;
    end
    src_hold[s] = 1'b0;
    src_paced[s] = 1'b0;
    first_count[s] = 0;
    last_count[s] = 0;
  endtask

  // streams change only at the rising edge, from the handshakes seen at the falling edge
  // a paced source keeps earning credit while it is held, so it catches up afterwards at up to a
  // cell a cycle
  always @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (fire_mid[s]) begin
        src_credit[s]--;
        src_advance(s);
        src_valid[s] = 1'b0;
      end

      if (src_run[s] && src_has_data(s) && (src_paced[s] || !src_at_hold(s))) begin
        src_phase[s]++;
        if (src_phase[s] >= src_period[s]) begin
          src_phase[s] = 0;
          if (src_credit[s] < SOURCE_BACKLOG)
            src_credit[s]++;
        end
      end

      if (!src_valid[s] && src_run[s] && src_has_data(s) && !src_at_hold(s) && src_credit[s] > 0)
        src_valid[s] = 1'b1;
      src_last[s] = src_valid[s] && src_tlast(s);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [32:0] word;
      word = cell_mem[c * CASE_CELLS + src_list_item(c) * CELLS + src_index[c]];
      cell_tvalid[c] <= src_valid[c];
      cell_tlast[c] <= src_last[c];
      cell_tdata[c] <= src_valid[c] ? word[31:0] : 32'h0;
      cell_tuser[c] <= src_valid[c] ? word[32] : 1'b0;
    end
    txref_tvalid <= src_valid[REFERENCE];
    txref_tlast <= src_last[REFERENCE];
    txref_tdata <= src_valid[REFERENCE] ? txref_mem[src_list_item(REFERENCE) * CELLS + src_index[REFERENCE]] : 40'h0;
  end

  function automatic int src_list_item(int s);
    if (src_has_data(s))
      return src_list[s][src_seq[s]];
    return 0;
  endfunction

  // residual monitors

  int exp_cpi [CHANNELS][32];
  bit exp_optional [CHANNELS][32];
  int exp_head [CHANNELS];
  int exp_tail [CHANNELS];
  bit mon_busy [CHANNELS];
  bit mon_unexpected [CHANNELS];
  int mon_pos [CHANNELS];
  int mon_miss [CHANNELS][4];
  string mon_report [CHANNELS][4];
  longint mon_start [CHANNELS];
  int mon_start_cpi [CHANNELS];
  int mon_gaps = 0;
  int mon_bursts [CHANNELS];
  longint burst_first [CHANNELS][32];
  longint burst_last [CHANNELS][32];
  int burst_cpi [CHANNELS][32];
  int burst_count [CHANNELS];
  longint burst_starts [$];
  bit quiet_outputs = 1'b0;
  bit inputs_closed = 1'b0;

  function automatic logic [32:0] expected_residual(int channel, int cpi, int pos);
    return res_mem[channel * CASE_CELLS + cpi * CELLS + pos];
  endfunction

  function automatic void mon_begin(int c);
    mon_busy[c] = 1'b1;
    mon_pos[c] = 0;
    for (int i = 0; i < 4; i++)
      mon_miss[c][i] = 0;
    mon_start[c] = cycle;
    mon_unexpected[c] = exp_size(c) == 0;
    if (mon_unexpected[c])
      fail($sformatf("res_out%0d: a residual burst starts with none expected", c));
    mon_start_cpi[c] = mon_unexpected[c] ? -1 : exp_at(c, 0);
    for (int d = 0; d < CHANNELS; d++)
      if (d != c && mon_busy[d] && mon_start_cpi[d] == mon_start_cpi[c] && mon_start[d] != mon_start[c]
          && mon_start_cpi[c] >= 0)
        fail($sformatf("res_out%0d starts CPI %0d at cycle %0d, res_out%0d at cycle %0d", c, mon_start_cpi[c],
                       mon_start[c], d, mon_start[d]));
    if (burst_starts.size() == 0 || burst_starts[burst_starts.size() - 1] != cycle)
      burst_starts.push_back(cycle);
  endfunction

  // a burst is compared with the head expectation and, while those before are optional, the next ones
  function automatic void mon_compare(int c, logic [31:0] tdata, logic tuser);
    logic [32:0] seen;
    logic [32:0] want;
    seen = {tuser, tdata};
    if (mon_unexpected[c])
      return;
    for (int i = 0; i < 4 && i < exp_size(c); i++) begin
      want = expected_residual(c, exp_at(c, i), mon_pos[c]);
      if (seen !== want) begin
        if (mon_miss[c][i] == 0)
          mon_report[c][i] = $sformatf("res_out%0d CPI %0d cell %0d at cycle %0d: expected tuser %0d tdata %08h, seen tuser %0d tdata %08h",
                                       c, exp_at(c, i), mon_pos[c], cycle, want[32], want[31:0], seen[32], seen[31:0]);
        mon_miss[c][i]++;
      end
      if (!exp_optional_at(c, i))
        break;
    end
  endfunction

  function automatic void mon_end(int c);
    int cpi;
    int match;
    if (verbose)
      $display("trace: cycle %0d: res_out%0d ends a burst of %0d from cycle %0d", cycle, c, mon_pos[c], mon_start[c]);
    mon_busy[c] = 1'b0;
    mon_bursts[c]++;
    cpi = -1;
    if (!mon_unexpected[c]) begin
      if (mon_pos[c] != CELLS)
        fail($sformatf("res_out%0d: burst of %0d cells, expected %0d", c, mon_pos[c], CELLS));
      match = 0;
      for (int i = 0; i < 4 && i < exp_size(c); i++) begin
        if (mon_miss[c][i] == 0) begin
          match = i;
          break;
        end
        if (!exp_optional_at(c, i))
          break;
      end
      for (int i = 0; i < match; i++) begin
        note($sformatf("res_out%0d: optional CPI %0d did not appear", c, exp_at(c, 0)));
        exp_head[c]++;
      end
      if (exp_optional_at(c, 0) && mon_miss[c][match] == 0)
        note($sformatf("res_out%0d: optional CPI %0d appeared", c, exp_at(c, 0)));
      cpi = exp_at(c, 0);
      exp_head[c]++;
      if (mon_miss[c][match] != 0)
        fail($sformatf("%0d residuals wrong; first: %s", mon_miss[c][match], mon_report[c][match]));
    end
    if (burst_count[c] < 32) begin
      burst_first[c][burst_count[c]] = mon_start[c];
      burst_last[c][burst_count[c]] = cycle;
      burst_cpi[c][burst_count[c]] = cpi;
      burst_count[c]++;
    end
  endfunction

  always @(negedge clk) begin
    phase_mid = axil_phase;
    ack_mid = sns_iso_ack;

    for (int c = 0; c < CHANNELS; c++) begin
      tready_mid[c] = cell_tready[c];
      fire_mid[c] = cell_tvalid[c] && cell_tready[c];
    end
    tready_mid[REFERENCE] = txref_tready;
    fire_mid[REFERENCE] = txref_tvalid && txref_tready;

    if (rst_n) begin
      rst_high_cycles++;
      rst_low_cycles = 0;
    end else begin
      rst_high_cycles = 0;
      rst_low_cycles++;
    end

    for (int s = 0; s < STREAMS; s++) begin
      if (fire_mid[s]) begin
        src_taken[s]++;
        src_last_take[s] = cycle;
        if (src_index[s] == 0 || (src_index[s] == 1 && src_fault(s) == FAULT_DROP && src_fault_index(s) == 0))
          if (first_count[s] < 64)
            begin
            first_in[s][first_count[s]] = cycle;
            first_count[s]++;
          end
        if (src_last[s]) begin
          if (last_count[s] < 64)
            begin
            last_in[s][last_count[s]] = cycle;
            last_count[s]++;
          end
          if (verbose)
            $display("trace: cycle %0d: stream %0d takes tlast of item %0d cell %0d", cycle, s, src_seq[s],
                     src_index[s]);
        end
      end
      if (tready_mid[s] === 1'b1 && (!rst_n || rst_high_cycles <= 2 || ack_mid === 1'b1 || inputs_closed))
        fail($sformatf("%s_tready is high in reset, while clamped or while the join is closed",
                       s == REFERENCE ? "txref" : $sformatf("cell_in%0d", s)));
    end

    if ((!rst_n || rst_high_cycles <= 2)
        && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
      fail($sformatf("an AXI4-Lite ready is high in reset (%0d cycles low, %0d high)", rst_low_cycles,
                     rst_high_cycles));

    // outputs reach their reset values within two cycles of rst_n falling
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n || rst_high_cycles <= 2) begin
        if (res_tvalid[c] === 1'b1 && (rst_low_cycles == 0 || rst_low_cycles > 2))
          fail($sformatf("res_out%0d_tvalid is high in reset", c));
        mon_busy[c] = 1'b0;
      end else if (res_tvalid[c] === 1'b1) begin
        if (quiet_outputs)
          fail($sformatf("res_out%0d_tvalid is high while the partitions are off", c));
        if (!mon_busy[c])
          mon_begin(c);
        mon_compare(c, res_tdata[c], res_tuser[c]);
        mon_pos[c]++;
        if (res_tlast[c] !== (mon_pos[c] == CELLS))
          fail($sformatf("res_out%0d_tlast is %0b at cell %0d", c, res_tlast[c], mon_pos[c] - 1));
        if (res_tlast[c] === 1'b1 || mon_pos[c] == CELLS)
          mon_end(c);
      end else if (mon_busy[c]) begin
        mon_gaps++;
        fail($sformatf("res_out%0d: no residual in cycle %0d of a burst (cell %0d next)", c, cycle - mon_start[c],
                       mon_pos[c]));
      end else if (res_tvalid[c] !== 1'b0) begin
        fail($sformatf("res_out%0d_tvalid is %b", c, res_tvalid[c]));
      end
    end
  end

  // the readies as the edge takes them
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      for (int c = 0; c < CHANNELS; c++)
        if (cell_tready[c] === 1'b1)
          fail($sformatf("cell_in%0d_tready is high at a clk edge with rst_n low%s", c,
                         cell_tvalid_port[c] === 1'b1 ? ", so a cell is taken" : ""));
      if (txref_tready === 1'b1)
        fail($sformatf("txref_tready is high at a clk edge with rst_n low%s",
                       txref_tvalid_port === 1'b1 ? ", so a symbol is taken" : ""));
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1)
        fail($sformatf("an AXI4-Lite ready is high at a clk edge with rst_n low (awready %b, wready %b, arready %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready));
    end
  end

  function automatic int exp_size(int c);
    return exp_tail[c] - exp_head[c];
  endfunction

  function automatic int exp_at(int c, int i);
    return exp_cpi[c][(exp_head[c] + i) % 32];
  endfunction

  function automatic bit exp_optional_at(int c, int i);
    return exp_optional[c][(exp_head[c] + i) % 32];
  endfunction

  task automatic expect_cpi(int c, int cpi, bit optional = 1'b0);
    exp_cpi[c][exp_tail[c] % 32] = cpi;
    exp_optional[c][exp_tail[c] % 32] = optional;
    exp_tail[c]++;
  endtask

  task automatic expect_all(int cpi, logic [7:0] mask = 8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        expect_cpi(c, cpi);
  endtask

  function automatic bit outputs_done();
    for (int c = 0; c < CHANNELS; c++)
      if (exp_size(c) != 0 || mon_busy[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_outputs(int limit, string what);
    longint start;
    start = cycle;
    while (!outputs_done() && cycle - start < limit)
      @(posedge clk);
    if (!outputs_done())
      for (int c = 0; c < CHANNELS; c++)
        if (exp_size(c) != 0)
          fail($sformatf("%s: res_out%0d: CPI %0d not seen after %0d cycles (%0d CPIs outstanding)", what, c,
                         exp_at(c, 0), limit, exp_size(c)));
  endtask

  task automatic monitors_flush();
    for (int c = 0; c < CHANNELS; c++) begin
      exp_head[c] = 0;
      exp_tail[c] = 0;
      mon_busy[c] = 1'b0;
      burst_count[c] = 0;
    end
    burst_starts.delete();
  endtask

  // clk_axil phase: a steady toggle, and AXI4-Lite outputs that move only on clk_axil edges

  logic [38:0] axil_out_last = '0;
  logic phase_previous = 1'b0;
  int reset_seen = 0;

  always @(negedge clk) begin
    logic [38:0] axil_out;
    axil_out = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                s_axil_rresp, s_axil_rdata};
    if (!rst_n)
      reset_seen = 0;
    else if (reset_seen < 8)
      reset_seen++;
    // the synchroniser takes two cycles, and the divider restarts in the third after rst_n rises
    if (reset_seen >= 4) begin
      if (axil_phase === phase_previous)
        fail($sformatf("axil_phase is %b in two cycles in a row", axil_phase));
      if (axil_out !== axil_out_last && phase_previous !== 1'b1)
        fail($sformatf("AXI4-Lite outputs change from %h to %h after a cycle with axil_phase low", axil_out_last,
                       axil_out));
    end
    axil_out_last = axil_out;
    phase_previous = axil_phase;
  end

  // AXI4-Lite master, moving only on clk_axil edges

  task automatic axil_edge();
    do
      @(posedge clk);
    while (phase_mid !== 1'b1);
  endtask

  longint axil_write_accept;
  longint axil_write_done;
  longint axil_write_response;
  longint axil_read_accept;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                            input int order = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    int edges;
    axil_edge();
    if (order != 2) begin
      s_axil_awaddr <= addr;
      s_axil_awvalid <= 1'b1;
    end
    if (order != 1) begin
      s_axil_wdata <= data;
      s_axil_wstrb <= strb;
      s_axil_wvalid <= 1'b1;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    while (!(address_done && data_done)) begin
      axil_edge();
      edges++;
      if (s_axil_awvalid && awready_mid) begin
        address_done = 1'b1;
        axil_write_accept = cycle;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && wready_mid) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
      axil_write_done = cycle;
      if (edges == 3 && order == 1) begin
        s_axil_wdata <= data;
        s_axil_wstrb <= strb;
        s_axil_wvalid <= 1'b1;
      end
      if (edges == 3 && order == 2) begin
        s_axil_awaddr <= addr;
        s_axil_awvalid <= 1'b1;
      end
      if (edges > 200) begin
        fail($sformatf("AXI4-Lite write of %03h not accepted", addr));
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
    end
    repeat (response_delay) axil_edge();
    s_axil_bready <= 1'b1;
    edges = 0;
    do begin
      axil_edge();
      edges++;
    end while (!bvalid_mid && edges < 200);
    axil_write_response = cycle;
    s_axil_bready <= 1'b0;
    if (!bvalid_mid)
      fail($sformatf("AXI4-Lite write of %03h has no response", addr));
    else if (bresp_mid !== 2'b00)
      fail($sformatf("AXI4-Lite write of %03h: bresp %b", addr, bresp_mid));
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    int edges;
    axil_edge();
    s_axil_araddr <= addr;
    s_axil_arvalid <= 1'b1;
    edges = 0;
    do begin
      axil_edge();
      edges++;
    end while (!arready_mid && edges < 200);
    axil_read_accept = cycle;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    if (!arready_mid)
      fail($sformatf("AXI4-Lite read of %03h not accepted", addr));
    edges = 0;
    while (!rvalid_mid && edges < 200) begin
      axil_edge();
      edges++;
    end
    s_axil_rready <= 1'b0;
    data = rdata_mid;
    if (!rvalid_mid) begin
      fail($sformatf("AXI4-Lite read of %03h has no response", addr));
      data = 'x;
    end else if (rresp_mid !== 2'b00) begin
      fail($sformatf("AXI4-Lite read of %03h: rresp %b", addr, rresp_mid));
    end
  endtask

  always @(negedge clk) begin
    awready_mid = s_axil_awready;
    wready_mid = s_axil_wready;
    bvalid_mid = s_axil_bvalid;
    bresp_mid = s_axil_bresp;
    arready_mid = s_axil_arready;
    rvalid_mid = s_axil_rvalid;
    rdata_mid = s_axil_rdata;
    rresp_mid = s_axil_rresp;
  end

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = '1,
                           input string what = "");
    logic [31:0] seen;
    axil_read(addr, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("register %03h %s: expected %08h, read %08h (mask %08h)", addr, what, want & mask,
                     seen & mask, mask));
  endtask

  function automatic int power_state(logic [31:0] value);
    return int'(value[6:4]);
  endfunction

  // turnaround from the port events

  longint tlast_latest [STREAMS];
  int stream_position [STREAMS];
  bit burst_open [CHANNELS];
  longint start_own [CHANNELS];
  longint start_reference [CHANNELS];
  int bursts_begun = 0;
  longint burst_begun_at = -1;

  // TURNAROUND as the figures predict it, {LARGEST, LAST}
  logic [31:0] turnaround_model = '0;
  logic [31:0] turnaround_before = '0;
  logic [31:0] turnaround_other = '0;
  bit turnaround_open = 1'b0;
  longint turnaround_taken = 0;
  int figures_taken = 0;
  int figure_pending = -1;
  longint figure_due = 0;

  function automatic void take_figure(inout logic [31:0] value, input int figure);
    value[15:0] = 16'(figure);
    if (16'(figure) > value[31:16])
      value[31:16] = 16'(figure);
  endfunction

  always @(negedge clk) begin
    longint earliest;
    longint reference;
    longint figure;
    string members;

    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        tlast_latest[s] = -1;
        stream_position[s] = 0;
      end
      for (int c = 0; c < CHANNELS; c++)
        burst_open[c] = 1'b0;
      turnaround_model = '0;
      turnaround_before = '0;
      turnaround_open = 1'b0;
      turnaround_taken = cycle;
      figures_taken = 0;
      figure_pending = -1;
    end else begin
      // the register holds a figure from the second cycle after its end event
      if (figure_pending >= 0 && cycle >= figure_due) begin
        turnaround_before = turnaround_model;
        take_figure(turnaround_model, figure_pending);
        if (turnaround_open)
          take_figure(turnaround_other, figure_pending);
        turnaround_taken = cycle;
        figures_taken++;
        figure_pending = -1;
      end

      // A member's tlast of the CPI is its latest at position 4,095 before its burst starts. A misplaced
      // tlast can follow it within a few cycles, but one taken before the close makes the channel leave,
      // and one taken after it belongs to the next CPI. The next tlast at position 4,095 comes about
      // 8,180 cycles after the close at the join's rate, later than any burst here starts.
      earliest = -1;
      reference = -1;
      members = "";
      for (int c = 0; c < CHANNELS; c++) begin
        if (res_tvalid[c] !== 1'b1) begin
          burst_open[c] = 1'b0;
          continue;
        end
        if (!burst_open[c]) begin
          burst_open[c] = 1'b1;
          start_own[c] = tlast_latest[c];
          start_reference[c] = tlast_latest[REFERENCE];
          if (burst_begun_at != cycle) begin
            bursts_begun++;
            burst_begun_at = cycle;
          end
        end
        if (res_tlast[c] === 1'b1) begin
          burst_open[c] = 1'b0;
          members = {members, $sformatf(" %0d", c)};
          if (earliest < 0 || start_own[c] < earliest)
            earliest = start_own[c];
          if (start_reference[c] > reference)
            reference = start_reference[c];
        end
      end

      // end event
      if (members != "") begin
        if (earliest < 0 || reference < 0) begin
          fail($sformatf("a CPI ends on channels%s with no tlast before its bursts", members));
        end else begin
          figure = cycle - (reference > earliest ? reference : earliest);
          if (figure > 65535)
            figure = 65535;
          if (figure_pending >= 0)
            fail("two CPIs end within two cycles");
          figure_pending = int'(figure);
          figure_due = cycle + 2;
          note($sformatf("a CPI ends on channels%s with a turnaround of %0d cycles (tlast at cycle %0d on the reference, %0d on the first member)",
                         members, figure, reference, earliest));
        end
      end

      // Only a tlast at position 4,095 ends a CPI. Any other is a framing error, and the CPI that it
      // ends is dropped.
      for (int s = 0; s < STREAMS; s++) begin
        bit taken;
        bit last;
        if (s == REFERENCE) begin
          taken = txref_tvalid === 1'b1 && txref_tready === 1'b1;
          last = txref_tlast === 1'b1;
        end else begin
          taken = cell_tvalid[s] === 1'b1 && cell_tready[s] === 1'b1;
          last = cell_tlast[s] === 1'b1;
        end
        if (taken) begin
          if (last && stream_position[s] == CELLS - 1)
            tlast_latest[s] = cycle;
          stream_position[s] = last ? 0 : stream_position[s] + 1;
        end
      end
    end
  end

  function automatic string turnaround_text(logic [31:0] value);
    return $sformatf("LAST %0d LARGEST %0d", value[15:0], value[31:16]);
  endfunction

  task automatic wait_until(longint at);
    while (cycle < at)
      @(posedge clk);
  endtask

  // A read's data is taken at an edge from its acceptance to the cycle before rvalid, so a figure
  // taken inside that span allows the value from either side of it, but never a mix.
  task automatic check_turnaround(string what, output logic [31:0] seen);
    longint returned;
    bit may_old;
    bit may_new;
    string allowed;

    axil_read(TURNAROUND, seen);
    returned = cycle;
    may_old = axil_read_accept < turnaround_taken;
    may_new = returned - 1 >= turnaround_taken;
    if (may_new && turnaround_open && seen === turnaround_other) begin
      turnaround_model = turnaround_other;
    end else if (!(may_new && seen === turnaround_model) && !(may_old && seen === turnaround_before)) begin
      allowed = may_new ? turnaround_text(turnaround_model) : "";
      if (may_new && turnaround_open)
        allowed = {allowed, " or ", turnaround_text(turnaround_other)};
      if (may_old)
        allowed = {allowed, may_new ? " or " : "", turnaround_text(turnaround_before)};
      fail($sformatf("TURNAROUND %s: read %s, expected %s", what, turnaround_text(seen), allowed));
    end
    if (may_new)
      turnaround_open = 1'b0;
  endtask

  task automatic check_figures(int count, string what);
    logic [31:0] seen;
    longint start;
    start = cycle;
    while (figures_taken < count && cycle - start < 40000)
      @(posedge clk);
    if (figures_taken != count)
      fail($sformatf("%s: %0d CPIs have given a turnaround, expected %0d", what, figures_taken, count));
    check_turnaround(what, seen);
  endtask

  // The clear acts from the write's handshake to four cycles after its response. A figure taken
  // in between may come before or after it, and the next read decides which.
  task automatic clear_turnaround(logic [31:0] data, logic [3:0] strb);
    axil_write(TURNAROUND, data, strb);
    wait_until(axil_write_response + 5);
    if (figure_pending >= 0) begin
      turnaround_model[31:16] = '0;
    end else if (turnaround_taken >= axil_write_response + 5) begin
      turnaround_model[31:16] = turnaround_model[15:0];
    end else if (turnaround_taken > axil_write_done) begin
      turnaround_other = {16'h0, turnaround_model[15:0]};
      turnaround_model[31:16] = turnaround_model[15:0];
      turnaround_open = 1'b1;
    end else begin
      turnaround_model[31:16] = '0;
    end
  endtask

  // test helpers

  int seed = 1;

  task automatic drive_reset(int low_cycles, int offset_ps = 200);
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    monitors_flush();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // offset_ps after the clk edge that makes cycle equal to at, which must lie ahead
  task automatic after_edge(longint at, int offset_ps);
    if (cycle >= at)
      fail($sformatf("after_edge: edge %0d has passed", at));
    while (cycle < at - 1)
      @(negedge clk);
    @(posedge clk);
    #(offset_ps * 1ps);
  endtask

  task automatic wait_ack(bit level, int limit, string what, output longint took);
    longint start;
    start = cycle;
    while (ack_mid !== level && cycle - start < limit)
      @(posedge clk);
    took = cycle - start;
    if (ack_mid !== level)
      fail($sformatf("%s: sns_iso_ack not %0b after %0d cycles", what, level, limit));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_taken(int s, int seq, int index, int limit, string what);
    longint start;
    start = cycle;
    while (!(src_seq[s] > seq || (src_seq[s] == seq && src_index[s] > index)) && cycle - start < limit)
      @(posedge clk);
    if (!(src_seq[s] > seq || (src_seq[s] == seq && src_index[s] > index)))
      fail($sformatf("%s: stream %0d did not deliver cell %0d of item %0d in %0d cycles (at item %0d cell %0d)",
                     what, s, index, seq, limit, src_seq[s], src_index[s]));
  endtask

  // the reference waits before cell 0 of its item seq until the channels in mask have handed over
  // cell 0 of their item chan_seq (the same item unless given)
  task automatic arm_gate(int seq);
    src_hold_seq[REFERENCE] = seq;
    src_hold_index[REFERENCE] = 0;
    src_hold[REFERENCE] = 1'b1;
  endtask

  task automatic open_gate(int seq, logic [7:0] mask, int chan_seq = -1, int limit = 40000);
    longint start;
    start = cycle;
    while (src_seq[REFERENCE] < seq && cycle - start < limit)
      @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        wait_taken(c, chan_seq < 0 ? seq : chan_seq, 0, limit, $sformatf("gate before reference item %0d", seq));
    wait_cycles(40);
    src_hold[REFERENCE] = 1'b0;
  endtask

  task automatic gate_reference(int seq, logic [7:0] mask, int chan_seq = -1, int limit = 40000);
    arm_gate(seq);
    open_gate(seq, mask, chan_seq, limit);
  endtask

  task automatic start_sources(int cpis, logic [7:0] mask = 8'hFF, int period = 2);
    for (int s = 0; s < STREAMS; s++) begin
      src_reset(s);
      src_period[s] = period;
      if (s == REFERENCE || mask[s])
        for (int i = 0; i < cpis; i++)
          src_push(s, i % case_cpis);
    end
    for (int c = 0; c < CHANNELS; c++)
      src_run[c] = mask[c];
    if (verbose)
      for (int s = 0; s < STREAMS; s++)
        $display("trace: stream %0d has %0d items", s, src_items[s]);
    src_hold_seq[REFERENCE] = 0;
    src_hold_index[REFERENCE] = 0;
    src_hold[REFERENCE] = 1'b1;
    src_run[REFERENCE] = 1'b1;
  endtask

  task automatic stop_sources();
    for (int s = 0; s < STREAMS; s++)
      src_run[s] = 1'b0;
  endtask

  task automatic configure(logic [7:0] enable);
    axil_write(PWR_SHIFT, {26'h0, case_pwr_shift});
    for (int c = 0; c < CHANNELS; c++)
      axil_write(LOAD0 + 12'(4 * c), {8'h0, case_load[c]});
    axil_write(CHAN_ENABLE, {24'h0, enable});
  endtask

  task automatic reset_and_wake(int low_cycles = 20);
    longint took;
    monitors_flush();
    drive_reset(low_cycles);
    wait_ack(1'b0, 200, "wake after reset", took);
    wait_cycles(4);
  endtask

  task automatic check_counters(int cpis, string what);
    wait_cycles(200);
    check_reg(CPI_IN, cpis, '1, {what, " CPI_IN"});
    check_reg(CPI_OUT, cpis, '1, {what, " CPI_OUT"});
  endtask

  task automatic check_pivots(logic [7:0] want, string what);
    check_reg(PIVOT_STATUS, {24'h0, want}, '1, {what, " PIVOT_STATUS"});
  endtask

  function automatic int distinct_bursts();
    return burst_starts.size();
  endfunction

  // the longest gap between accepted cells of the channels in mask within a window
  longint gap_since [STREAMS];
  longint gap_worst [STREAMS];
  bit gap_track = 1'b0;

  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!gap_track) begin
        gap_since[s] = cycle;
        gap_worst[s] = 0;
      end else if (fire_mid[s]) begin
        if (cycle - gap_since[s] > gap_worst[s])
          gap_worst[s] = cycle - gap_since[s];
        gap_since[s] = cycle;
      end
    end
  end

  // accepted rate: no window of n cycles takes more than n/2 + 9 cells (the skid FIFO)
  longint rate_level [STREAMS];
  longint rate_floor [STREAMS];
  bit rate_track = 1'b0;

  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rate_track) begin
        rate_level[s] = 0;
        rate_floor[s] = 0;
      end else begin
        rate_level[s] += fire_mid[s] ? 1 : -1;
        if (rate_level[s] < rate_floor[s])
          rate_floor[s] = rate_level[s];
        if (rate_level[s] - rate_floor[s] > 18) begin
          fail($sformatf("stream %0d takes cells faster than one every two cycles", s));
          rate_floor[s] = rate_level[s];
        end
      end
    end
  end

  `include "niamey_tb_tests.svh"

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      src_reset(s);
      src_valid[s] = 1'b0;
      src_last[s] = 1'b0;
      src_taken[s] = 0;
      tready_mid[s] = 1'b0;
      fire_mid[s] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      mon_busy[c] = 1'b0;
      mon_bursts[c] = 0;
      burst_count[c] = 0;
      exp_head[c] = 0;
      exp_tail[c] = 0;
      cell_tvalid[c] = 1'b0;
      cell_tlast[c] = 1'b0;
      cell_tuser[c] = 1'b0;
      cell_tdata[c] = '0;
    end
    txref_tvalid = 1'b0;
    txref_tlast = 1'b0;
    txref_tdata = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reset": test_reset();
      "power": test_power();
      "stall": test_stall();
      "framing": test_framing();
      "reference": test_reference();
      "fast": test_fast();
      "pivot": test_pivot();
      "sparse": test_sparse();
      "late": test_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
