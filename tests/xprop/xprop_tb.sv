`timescale 1ns / 1ps

module xprop_tb;

  `include "niamey_ports.svh"

  niamey dut (.*);

  localparam realtime HALF = 0.4705ns;
  localparam realtime INPUT_DELAY = 0.2ns;
  localparam int RESET_CYCLES = 16;

  // Outputs must hold their reset values from the second rising edge with rst_n low, and a
  // partition's from the second with chan_rst_n low (its own reset register, then theirs).
  // Resets are sampled at falling edges, so checks start at the third one that sees them low.
  localparam int SETTLE = 3;

  int traffic_cycles = 3000;

  // a register that must read 0 after the reset (+zero_address=ADDRESS), none unless given
  int zero_address = -1;

  always #(HALF) clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Falling edges that see each reset low. From the unknown state chan_rst_n can be low by
  // chance before rst_n falls, so it counts only from then on.
  int block_edges = 0;
  int partition_edges = 0;
  always @(negedge clk) begin
    if (rst_n === 1'b0) block_edges++;
    if (block_edges > 0 && dut.chan_rst_n === 1'b0) partition_edges++;
  end

  // the design's own assertions judge nothing until the first reset has reached the partitions
  initial begin
    $assertoff;
    @(posedge rst_n);
    repeat (48) @(posedge clk);
    $asserton;
  end

  // control outputs of the block and of every partition

  function automatic logic [8:0] partition_control(int c);
    case (c)
      0: return {dut.u_chan0.cell_tready, dut.u_chan0.take_valid, dut.u_chan0.take_last, dut.u_chan0.closed,
                 dut.u_chan0.stat_done, dut.u_chan0.stat_valid, dut.u_chan0.table_ready, dut.u_chan0.res_tvalid,
                 dut.u_chan0.res_tlast};
      1: return {dut.u_chan1.cell_tready, dut.u_chan1.take_valid, dut.u_chan1.take_last, dut.u_chan1.closed,
                 dut.u_chan1.stat_done, dut.u_chan1.stat_valid, dut.u_chan1.table_ready, dut.u_chan1.res_tvalid,
                 dut.u_chan1.res_tlast};
      2: return {dut.u_chan2.cell_tready, dut.u_chan2.take_valid, dut.u_chan2.take_last, dut.u_chan2.closed,
                 dut.u_chan2.stat_done, dut.u_chan2.stat_valid, dut.u_chan2.table_ready, dut.u_chan2.res_tvalid,
                 dut.u_chan2.res_tlast};
      3: return {dut.u_chan3.cell_tready, dut.u_chan3.take_valid, dut.u_chan3.take_last, dut.u_chan3.closed,
                 dut.u_chan3.stat_done, dut.u_chan3.stat_valid, dut.u_chan3.table_ready, dut.u_chan3.res_tvalid,
                 dut.u_chan3.res_tlast};
      4: return {dut.u_chan4.cell_tready, dut.u_chan4.take_valid, dut.u_chan4.take_last, dut.u_chan4.closed,
                 dut.u_chan4.stat_done, dut.u_chan4.stat_valid, dut.u_chan4.table_ready, dut.u_chan4.res_tvalid,
                 dut.u_chan4.res_tlast};
      5: return {dut.u_chan5.cell_tready, dut.u_chan5.take_valid, dut.u_chan5.take_last, dut.u_chan5.closed,
                 dut.u_chan5.stat_done, dut.u_chan5.stat_valid, dut.u_chan5.table_ready, dut.u_chan5.res_tvalid,
                 dut.u_chan5.res_tlast};
      6: return {dut.u_chan6.cell_tready, dut.u_chan6.take_valid, dut.u_chan6.take_last, dut.u_chan6.closed,
                 dut.u_chan6.stat_done, dut.u_chan6.stat_valid, dut.u_chan6.table_ready, dut.u_chan6.res_tvalid,
                 dut.u_chan6.res_tlast};
      default: return {dut.u_chan7.cell_tready, dut.u_chan7.take_valid, dut.u_chan7.take_last, dut.u_chan7.closed,
                       dut.u_chan7.stat_done, dut.u_chan7.stat_valid, dut.u_chan7.table_ready,
                       dut.u_chan7.res_tvalid, dut.u_chan7.res_tlast};
    endcase
  endfunction

  longint block_checked = 0;
  longint partition_checked = 0;

  always @(negedge clk) begin
    if (block_edges >= SETTLE) begin
      if ($isunknown({cell_tready, txref_tready, res_tvalid, res_tlast, axil_phase, sns_iso_ack}))
        fail($sformatf("X on stream or power outputs: cell_tready %b, txref_tready %b, res_tvalid %b, res_tlast %b, axil_phase %b, sns_iso_ack %b",
                       cell_tready, txref_tready, res_tvalid, res_tlast, axil_phase, sns_iso_ack));
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                      s_axil_rresp}))
        fail($sformatf("X on AXI4-Lite outputs: awready %b, wready %b, bvalid %b, bresp %b, arready %b, rvalid %b, rresp %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                       s_axil_rresp));
      if ($isunknown(dut.chan_rst_n)) fail("chan_rst_n is X");
      block_checked++;
    end
    if (partition_edges >= SETTLE) begin
      for (int c = 0; c < 8; c++) begin
        if ($isunknown(partition_control(c)))
          fail($sformatf("X on control outputs of u_chan%0d: %b (cell_tready, take_valid, take_last, closed, stat_done, stat_valid, table_ready, res_tvalid, res_tlast)",
                         c, partition_control(c)));
      end
      partition_checked++;
    end
  end

  // sources offer a cell in every cycle once enabled, with tlast on cell 4,095

  bit streams_on = 1'b0;
  int cell_position [8];
  int ref_position = 0;
  logic [7:0] cell_taken;
  logic ref_taken;

  always @(negedge clk) begin
    cell_taken = cell_tvalid & cell_tready;
    ref_taken = txref_tvalid && txref_tready;
  end

  initial begin
    foreach (cell_position[c]) cell_position[c] = 0;
    cell_tvalid = '0;
    cell_tdata = '0;
    cell_tlast = '0;
    cell_tuser = '0;
    txref_tvalid = 1'b0;
    txref_tdata = '0;
    txref_tlast = 1'b0;
  end

  always @(posedge clk) begin
    #(INPUT_DELAY);
    for (int c = 0; c < 8; c++) begin
      if (cell_taken[c] === 1'b1) cell_position[c] = (cell_position[c] + 1) % 4096;
      cell_tvalid[c] = streams_on;
      cell_tdata[c] = {16'(cell_position[c] * 37 + c), 16'(cell_position[c] * 91 + 3 * c)};
      cell_tlast[c] = cell_position[c] == 4095;
    end
    if (ref_taken === 1'b1) ref_position = (ref_position + 1) % 4096;
    txref_tvalid = streams_on;
    txref_tdata = {4'd0, 16'(ref_position * 977 + 5), 4'd0, 16'(ref_position * 313 + 11)};
    txref_tlast = ref_position == 4095;
  end

  // AXI4-Lite write on a rising edge of clk_axil (after a cycle with axil_phase high)

  logic phase_mid;
  logic awready_mid;
  logic wready_mid;
  logic bvalid_mid;
  logic arready_mid;
  logic rvalid_mid;
  logic [31:0] rdata_mid;

  always @(negedge clk) begin
    phase_mid = axil_phase;
    awready_mid = s_axil_awready;
    wready_mid = s_axil_wready;
    bvalid_mid = s_axil_bvalid;
    arready_mid = s_axil_arready;
    rvalid_mid = s_axil_rvalid;
    rdata_mid = s_axil_rdata;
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
  endtask

  logic [31:0] data;

  initial begin
    void'($value$plusargs("traffic=%d", traffic_cycles));
    void'($value$plusargs("zero_address=%h", zero_address));

    // from the unknown state of power-up, rst_n at its minimum length
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b1;

    // idle, then every channel enabled with both streams running
    repeat (100) @(posedge clk);
    if (zero_address >= 0) begin
      axil_read(12'(zero_address), data);
      if (data !== 32'd0) fail($sformatf("register %03h reads %h after reset, not 0", zero_address, data));
      else $display("cycle %0d: register %03h reads %h after reset", cycle, zero_address, data);
    end
    axil_write(12'h004, 32'h0000_00FF);
    streams_on = 1'b1;
    repeat (traffic_cycles) @(posedge clk);
    if (zero_address >= 0) begin
      axil_read(12'(zero_address), data);
      if ($isunknown(data)) fail($sformatf("register %03h reads %h after traffic", zero_address, data));
      else $display("cycle %0d: register %03h reads %h after traffic", cycle, zero_address, data);
    end

    if (block_checked == 0 || partition_checked == 0) fail("the resets never acted");
    $display("%0d cycles with the block's control outputs checked, %0d with the partitions'", block_checked,
             partition_checked);
    if (failures != 0) begin
      $error("X after reset: %0d failures", failures);
    end else begin
      $display("PASS X after reset: no control output unknown once rst_n and chan_rst_n have acted");
    end
    $finish;
  end

endmodule
