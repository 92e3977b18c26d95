`timescale 1ns / 1ps

module isolation_tb;

  `include "niamey_ports.svh"
  `include "top_registers.svh"

  niamey dut (.*);

  // run lengths in core cycles
  int traffic_cycles = 10000;
  int off_cycles = 4000;
  int recovery_cycles = 3000;
  int ack_limit = 20000;

  // the release's ID and its last register below LOAD0
  logic [31:0] id_value = 32'h4E53_0101;
  int last_address = 'h028;

  // 941 ps clock; inputs change 200 ps after the rising edge and outputs are sampled at the falling edge
  localparam realtime HALF = 0.4705ns;
  localparam realtime INPUT_DELAY = 0.2ns;

  always #(HALF) clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // sources: every stream offers a cell in every cycle, with tlast on cell 4,095

  bit        streams_on = 1'b0;
  int        cell_position [8];
  int        ref_position;
  logic [7:0] cell_taken;
  logic       ref_taken;
  longint     cells_accepted;
  longint     symbols_accepted;

  function automatic logic [39:0] symbol(int position);
    return {4'd0, 16'(position * 977 + 5), 4'd0, 16'(position * 313 + 11)};
  endfunction

  longint residuals = 0;

  always @(negedge clk) begin
    if (res_tvalid !== 8'd0) residuals++;
    cell_taken = cell_tvalid & cell_tready;
    ref_taken = txref_tvalid && txref_tready;
  end

  initial begin
    cell_tvalid = '0;
    cell_tdata = '0;
    cell_tlast = '0;
    cell_tuser = '0;
    txref_tvalid = 1'b0;
    txref_tdata = '0;
    txref_tlast = 1'b0;
    ref_position = 0;
    cells_accepted = 0;
    symbols_accepted = 0;
    foreach (cell_position[c]) cell_position[c] = 0;
  end

  always @(posedge clk) begin
    #(INPUT_DELAY);
    for (int c = 0; c < 8; c++) begin
      if (cell_taken[c] === 1'b1) begin
        cell_position[c] = (cell_position[c] + 1) % 4096;
        cells_accepted++;
      end
      cell_tvalid[c] = streams_on;
      cell_tdata[c] = {16'(cell_position[c] * 37 + c), 16'(cell_position[c] * 91 + 3 * c)};
      cell_tlast[c] = cell_position[c] == 4095;
      cell_tuser[c] = 1'b0;
    end
    if (ref_taken === 1'b1) begin
      ref_position = (ref_position + 1) % 4096;
      symbols_accepted++;
    end
    txref_tvalid = streams_on;
    txref_tdata = symbol(ref_position);
    txref_tlast = ref_position == 4095;
  end

  // AXI4-Lite master, moving on the rising edges of clk_axil (those after axil_phase is high)

  logic phase_mid;
  logic awready_mid;
  logic wready_mid;
  logic bvalid_mid;
  logic arready_mid;
  logic rvalid_mid;
  logic [31:0] rdata_mid;
  logic [1:0] rresp_mid;

  always @(negedge clk) begin
    phase_mid = axil_phase;
    awready_mid = s_axil_awready;
    wready_mid = s_axil_wready;
    bvalid_mid = s_axil_bvalid;
    arready_mid = s_axil_arready;
    rvalid_mid = s_axil_rvalid;
    rdata_mid = s_axil_rdata;
    rresp_mid = s_axil_rresp;
  end

  task automatic axil_edge();
    do @(posedge clk); while (phase_mid !== 1'b1);
    #(INPUT_DELAY);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int edges = 0;
    axil_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while ((s_axil_awvalid || s_axil_wvalid) && edges < 100) begin
      axil_edge();
      if (awready_mid === 1'b1) s_axil_awvalid = 1'b0;
      if (wready_mid === 1'b1) s_axil_wvalid = 1'b0;
      edges++;
    end
    s_axil_bready = 1'b1;
    do begin
      axil_edge();
      edges++;
    end while (bvalid_mid !== 1'b1 && edges < 200);
    s_axil_bready = 1'b0;
    if (edges >= 200) fail($sformatf("write of %03h not completed", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int edges = 0;
    axil_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      axil_edge();
      edges++;
    end while (arready_mid !== 1'b1 && edges < 100);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (rvalid_mid !== 1'b1 && edges < 200) begin
      axil_edge();
      edges++;
    end
    s_axil_rready = 1'b0;
    data = rdata_mid;
    if (edges >= 200) fail($sformatf("read of %03h not completed", address));
    else if (rresp_mid !== 2'b00) fail($sformatf("read of %03h: rresp %b", address, rresp_mid));
  endtask

  // every register: ID to last_address (TURNAROUND), then LOAD0 to LOAD7
  task automatic read_every_register(output logic [31:0] power);
    logic [31:0] data;
    for (int address = 'h000; address <= 'h05C; address += 4) begin
      if (address > last_address && address < 'h040) continue;
      axil_read(12'(address), data);
      if (address == 'h024) power = data;
    end
  endtask

  // checks of every output and every register of the top

  bit check_all = 1'b0;
  bit check_control = 1'b0;
  longint cycles_checked = 0;
  longint control_checked = 0;

  function automatic int unknown_control();
    int count = 0;
    if ($isunknown({cell_tready, txref_tready, res_tvalid, res_tlast, axil_phase, sns_iso_ack})) count++;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                    s_axil_rresp})) count++;
    return count;
  endfunction

  function automatic int unknown_outputs();
    int count = unknown_control();
    if ($isunknown({res_tdata, res_tuser, s_axil_rdata, scan_out})) count++;
    return count;
  endfunction

  // The clamps open one cycle after sns_iso_ack falls, and the fall ends the window.
  bit waking = 1'b0;

  always @(negedge clk) begin
    if (check_all && !(waking && sns_iso_ack === 1'b0)) begin
      int outputs;
      int registers;
      outputs = unknown_outputs();
      registers = unknown_registers(failures < 20 ? 5 : 0);
      if (outputs != 0) begin
        fail($sformatf("X on outputs: tready %b %b, res_tvalid %b, res_tdata %h, AXI %b %b %b %b %b %b %b, rdata %h",
                       cell_tready, txref_tready, res_tvalid, res_tdata, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata));
      end
      if (registers != 0) fail($sformatf("X in %0d registers of the top", registers));
      cycles_checked++;
    end else if (check_control) begin
      if (unknown_control() != 0) begin
        fail($sformatf("X on control outputs: tready %b %b, res_tvalid %b, ack %b", cell_tready, txref_tready,
                       res_tvalid, sns_iso_ack));
      end
      control_checked++;
    end
  end

  // the source of the unknowns, by the partitions' port names in the RTL and the netlist alike
  function automatic bit partitions_unknown();
    return {dut.u_chan0.cell_tready, dut.u_chan0.stat_data, dut.u_chan0.res_tdata} === 'x &&
           {dut.u_chan1.cell_tready, dut.u_chan1.stat_data, dut.u_chan1.res_tdata} === 'x &&
           {dut.u_chan2.cell_tready, dut.u_chan2.stat_data, dut.u_chan2.res_tdata} === 'x &&
           {dut.u_chan3.cell_tready, dut.u_chan3.stat_data, dut.u_chan3.res_tdata} === 'x &&
           {dut.u_chan4.cell_tready, dut.u_chan4.stat_data, dut.u_chan4.res_tdata} === 'x &&
           {dut.u_chan5.cell_tready, dut.u_chan5.stat_data, dut.u_chan5.res_tdata} === 'x &&
           {dut.u_chan6.cell_tready, dut.u_chan6.stat_data, dut.u_chan6.res_tdata} === 'x &&
           {dut.u_chan7.cell_tready, dut.u_chan7.stat_data, dut.u_chan7.res_tdata} === 'x;
  endfunction

  // power sequence

  task automatic wait_ack(logic level, string what);
    int waited = 0;
    while (sns_iso_ack !== level && waited < ack_limit) begin
      @(posedge clk);
      waited++;
    end
    if (sns_iso_ack !== level) fail($sformatf("%s: sns_iso_ack not %b after %0d cycles", what, level, ack_limit));
    else $display("cycle %0d: sns_iso_ack %b, %0d cycles after %s", cycle, level, waited, what);
  endtask

  logic [31:0] data;
  logic [31:0] power;
  longint symbols_before;
  longint cells_before;
  int reads;
  bit off_window;

  initial begin
    void'($value$plusargs("traffic=%d", traffic_cycles));
    void'($value$plusargs("off=%d", off_cycles));
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("last_address=%h", last_address));

    // first reset
    repeat (20) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check_all = 1'b1;

    axil_read(12'h000, data);
    if (data !== id_value) fail($sformatf("ID reads %h", data));
    axil_write(12'h004, 32'h0000_00FF);

    // normal traffic
    streams_on = 1'b1;
    repeat (traffic_cycles) @(posedge clk);
    $display("cycle %0d: %0d symbols and %0d cells accepted", cycle, symbols_accepted, cells_accepted);
    if (symbols_accepted < traffic_cycles / 4) fail("the reference hardly moves before the power request");

    // request, drain, clamp and acknowledge
    #(0.37ns);
    sns_iso_en = 1'b1;
    wait_ack(1'b1, "sns_iso_en rose");
    $display("cycle %0d: residuals left in %0d cycles", cycle, residuals);

    // rail off: the partitions go X while the reference keeps arriving and every register is read
    repeat (10) @(posedge clk);
    isolation_rail::on = 1'b0;
    $display("cycle %0d: VDD_SNS off", cycle);
    symbols_before = symbols_accepted;
    cells_before = cells_accepted;
    off_window = 1'b1;
    fork
      begin
        repeat (200) @(posedge clk);
        #(0.29ns);
        sns_pgood = 1'b0;
        if (!partitions_unknown()) fail("the partitions' outputs are not all X while off");
        repeat (off_cycles - 200) @(posedge clk);
        off_window = 1'b0;
      end
      begin
        reads = 0;
        while (off_window) begin
          read_every_register(power);
          reads++;
          if (power[6:4] !== 3'd3 || power[2:0] !== 3'b111) fail($sformatf("POWER reads %h while off", power));
        end
      end
    join
    if (symbols_accepted != symbols_before || cells_accepted != cells_before)
      fail("a stream transfer was accepted while the partitions were off");
    $display("cycle %0d: %0d rounds of register reads while off", cycle, reads);

    // rail back, supply good, request withdrawn; the partitions wake with lost state
    isolation_rail::on = 1'b1;
    repeat (50) @(posedge clk);
    #(0.13ns);
    sns_pgood = 1'b1;
    repeat (20) @(posedge clk);
    #(0.41ns);
    waking = 1'b1;
    sns_iso_en = 1'b0;
    wait_ack(1'b0, "sns_iso_en fell");

    // The partitions' datapath registers have no reset and may hold X after the rail returns
    // (the stitched chains bring theirs to scan_out), so from here on only the control outputs
    // are held to known values.
    check_all = 1'b0;
    check_control = 1'b1;
    symbols_before = symbols_accepted;
    cells_before = cells_accepted;
    repeat (recovery_cycles) @(posedge clk);
    read_every_register(power);
    if (power[6:4] !== 3'd0) fail($sformatf("POWER reads %h after recovery", power));
    if (symbols_accepted - symbols_before < recovery_cycles / 4) fail("the reference does not move after recovery");
    if (cells_accepted - cells_before < recovery_cycles)
      fail($sformatf("%0d cells accepted after recovery", cells_accepted - cells_before));

    $display("%0d cycles with every output and %0d registers (%0d bits) checked, %0d cycles with control outputs",
             cycles_checked, REGISTER_VARIABLES, REGISTER_BITS, control_checked);
    if (failures != 0) begin
      $error("isolation: %0d failures", failures);
    end else begin
      $display("PASS isolation: no X at the outputs or in the top's registers while VDD_SNS was off");
    end
    $finish;
  end

endmodule
