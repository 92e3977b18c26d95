module niamey (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cell_in0_tdata,
  input  logic        cell_in0_tvalid,
  input  logic        cell_in0_tlast,
  input  logic        cell_in0_tuser,
  output logic        cell_in0_tready,

  input  logic [31:0] cell_in1_tdata,
  input  logic        cell_in1_tvalid,
  input  logic        cell_in1_tlast,
  input  logic        cell_in1_tuser,
  output logic        cell_in1_tready,

  input  logic [31:0] cell_in2_tdata,
  input  logic        cell_in2_tvalid,
  input  logic        cell_in2_tlast,
  input  logic        cell_in2_tuser,
  output logic        cell_in2_tready,

  input  logic [31:0] cell_in3_tdata,
  input  logic        cell_in3_tvalid,
  input  logic        cell_in3_tlast,
  input  logic        cell_in3_tuser,
  output logic        cell_in3_tready,

  input  logic [31:0] cell_in4_tdata,
  input  logic        cell_in4_tvalid,
  input  logic        cell_in4_tlast,
  input  logic        cell_in4_tuser,
  output logic        cell_in4_tready,

  input  logic [31:0] cell_in5_tdata,
  input  logic        cell_in5_tvalid,
  input  logic        cell_in5_tlast,
  input  logic        cell_in5_tuser,
  output logic        cell_in5_tready,

  input  logic [31:0] cell_in6_tdata,
  input  logic        cell_in6_tvalid,
  input  logic        cell_in6_tlast,
  input  logic        cell_in6_tuser,
  output logic        cell_in6_tready,

  input  logic [31:0] cell_in7_tdata,
  input  logic        cell_in7_tvalid,
  input  logic        cell_in7_tlast,
  input  logic        cell_in7_tuser,
  output logic        cell_in7_tready,

  input  logic [39:0] txref_tdata,
  input  logic        txref_tvalid,
  input  logic        txref_tlast,
  output logic        txref_tready,

  output logic [31:0] res_out0_tdata,
  output logic        res_out0_tvalid,
  output logic        res_out0_tlast,
  output logic        res_out0_tuser,

  output logic [31:0] res_out1_tdata,
  output logic        res_out1_tvalid,
  output logic        res_out1_tlast,
  output logic        res_out1_tuser,

  output logic [31:0] res_out2_tdata,
  output logic        res_out2_tvalid,
  output logic        res_out2_tlast,
  output logic        res_out2_tuser,

  output logic [31:0] res_out3_tdata,
  output logic        res_out3_tvalid,
  output logic        res_out3_tlast,
  output logic        res_out3_tuser,

  output logic [31:0] res_out4_tdata,
  output logic        res_out4_tvalid,
  output logic        res_out4_tlast,
  output logic        res_out4_tuser,

  output logic [31:0] res_out5_tdata,
  output logic        res_out5_tvalid,
  output logic        res_out5_tlast,
  output logic        res_out5_tuser,

  output logic [31:0] res_out6_tdata,
  output logic        res_out6_tvalid,
  output logic        res_out6_tlast,
  output logic        res_out6_tuser,

  output logic [31:0] res_out7_tdata,
  output logic        res_out7_tvalid,
  output logic        res_out7_tlast,
  output logic        res_out7_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        axil_phase,

  input  logic        sns_iso_en,
  input  logic        sns_pgood,
  output logic        sns_iso_ack,

  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // reset and clocks
  logic core_rst_n;
  logic clk_axil;

  niamey_sync #(
    .ASYNC_RESET(1'b1),
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_rst_n)
  );

  niamey_clock_divider u_divider (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clk_axil(clk_axil),
    .axil_phase(axil_phase)
  );

  // port groups by channel
  logic [7:0][31:0] cell_tdata;
  logic [7:0]       cell_tvalid;
  logic [7:0]       cell_tlast;
  logic [7:0]       cell_tuser;
  logic [7:0]       cell_tready_port;
  logic [7:0]       cell_tready;
  logic [7:0]       cell_transfer;
  logic [7:0][31:0] res_tdata;
  logic [7:0]       res_tvalid;
  logic [7:0]       res_tlast;
  logic [7:0]       res_tuser;

  assign cell_tdata[0]  = cell_in0_tdata;
  assign cell_tvalid[0] = cell_in0_tvalid;
  assign cell_tlast[0]  = cell_in0_tlast;
  assign cell_tuser[0]  = cell_in0_tuser;
  assign cell_in0_tready = cell_tready[0];
  assign cell_tdata[1]  = cell_in1_tdata;
  assign cell_tvalid[1] = cell_in1_tvalid;
  assign cell_tlast[1]  = cell_in1_tlast;
  assign cell_tuser[1]  = cell_in1_tuser;
  assign cell_in1_tready = cell_tready[1];
  assign cell_tdata[2]  = cell_in2_tdata;
  assign cell_tvalid[2] = cell_in2_tvalid;
  assign cell_tlast[2]  = cell_in2_tlast;
  assign cell_tuser[2]  = cell_in2_tuser;
  assign cell_in2_tready = cell_tready[2];
  assign cell_tdata[3]  = cell_in3_tdata;
  assign cell_tvalid[3] = cell_in3_tvalid;
  assign cell_tlast[3]  = cell_in3_tlast;
  assign cell_tuser[3]  = cell_in3_tuser;
  assign cell_in3_tready = cell_tready[3];
  assign cell_tdata[4]  = cell_in4_tdata;
  assign cell_tvalid[4] = cell_in4_tvalid;
  assign cell_tlast[4]  = cell_in4_tlast;
  assign cell_tuser[4]  = cell_in4_tuser;
  assign cell_in4_tready = cell_tready[4];
  assign cell_tdata[5]  = cell_in5_tdata;
  assign cell_tvalid[5] = cell_in5_tvalid;
  assign cell_tlast[5]  = cell_in5_tlast;
  assign cell_tuser[5]  = cell_in5_tuser;
  assign cell_in5_tready = cell_tready[5];
  assign cell_tdata[6]  = cell_in6_tdata;
  assign cell_tvalid[6] = cell_in6_tvalid;
  assign cell_tlast[6]  = cell_in6_tlast;
  assign cell_tuser[6]  = cell_in6_tuser;
  assign cell_in6_tready = cell_tready[6];
  assign cell_tdata[7]  = cell_in7_tdata;
  assign cell_tvalid[7] = cell_in7_tvalid;
  assign cell_tlast[7]  = cell_in7_tlast;
  assign cell_tuser[7]  = cell_in7_tuser;
  assign cell_in7_tready = cell_tready[7];

  assign res_out0_tdata  = res_tdata[0];
  assign res_out0_tvalid = res_tvalid[0];
  assign res_out0_tlast  = res_tlast[0];
  assign res_out0_tuser  = res_tuser[0];
  assign res_out1_tdata  = res_tdata[1];
  assign res_out1_tvalid = res_tvalid[1];
  assign res_out1_tlast  = res_tlast[1];
  assign res_out1_tuser  = res_tuser[1];
  assign res_out2_tdata  = res_tdata[2];
  assign res_out2_tvalid = res_tvalid[2];
  assign res_out2_tlast  = res_tlast[2];
  assign res_out2_tuser  = res_tuser[2];
  assign res_out3_tdata  = res_tdata[3];
  assign res_out3_tvalid = res_tvalid[3];
  assign res_out3_tlast  = res_tlast[3];
  assign res_out3_tuser  = res_tuser[3];
  assign res_out4_tdata  = res_tdata[4];
  assign res_out4_tvalid = res_tvalid[4];
  assign res_out4_tlast  = res_tlast[4];
  assign res_out4_tuser  = res_tuser[4];
  assign res_out5_tdata  = res_tdata[5];
  assign res_out5_tvalid = res_tvalid[5];
  assign res_out5_tlast  = res_tlast[5];
  assign res_out5_tuser  = res_tuser[5];
  assign res_out6_tdata  = res_tdata[6];
  assign res_out6_tvalid = res_tvalid[6];
  assign res_out6_tlast  = res_tlast[6];
  assign res_out6_tuser  = res_tuser[6];
  assign res_out7_tdata  = res_tdata[7];
  assign res_out7_tvalid = res_tvalid[7];
  assign res_out7_tlast  = res_tlast[7];
  assign res_out7_tuser  = res_tuser[7];

  // the partition sees exactly the transfers made at the port
  assign cell_transfer = cell_tvalid & cell_tready;

  // power sequencer
  logic       clamp_request;
  logic       clamps_closed;
  logic       chan_rst_n;
  logic       lockstep_rst;
  logic       power_cycled;
  logic       join_open;
  logic [2:0] power_state;
  logic       drain_idle;

  niamey_power u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .sns_iso_en(sns_iso_en),
    .sns_pgood(sns_pgood),
    .drain_idle(drain_idle),
    .clamp_request(clamp_request),
    .clamps_closed(clamps_closed),
    .chan_rst_n(chan_rst_n),
    .lockstep_rst(lockstep_rst),
    .power_cycled(power_cycled),
    .join_open(join_open),
    .sns_iso_ack(sns_iso_ack),
    .state_code(power_state)
  );

  // partition outputs
  localparam int CHAN_OUT = 82;

  logic [7:0]          part_cell_tready;
  logic [7:0]          part_take_valid;
  logic [7:0]          part_take_last;
  logic [7:0]          part_closed;
  logic [7:0]          part_stat_done;
  logic [7:0]          part_stat_valid;
  logic [7:0][39:0]    part_stat_data;
  logic [7:0]          part_table_ready;
  logic [7:0][31:0]    part_res_tdata;
  logic [7:0]          part_res_tvalid;
  logic [7:0]          part_res_tlast;
  logic [7:0]          part_res_tuser;
  logic [7:0][3:0]     part_scan_out;
  logic [7:0][3:0]     clamped_scan_out;
  logic [7:0][CHAN_OUT-1:0] chan_out;
  logic [7:0][CHAN_OUT-1:0] chan_clamped;
  logic [7:0][CHAN_OUT-1:1] chan_held;
  logic [7:0]          clamp_open;
  logic [7:0]          clamp_n;

  logic [7:0]       clamped_tready;
  logic [7:0]       take_valid;
  logic [7:0]       take_last;
  logic [7:0]       closed;
  logic [7:0]       stat_done;
  logic [7:0]       stat_valid;
  logic [7:0][39:0] stat_data;
  logic [7:0]       table_ready;

  for (genvar c = 0; c < 8; c++) begin : g_edge
    assign chan_out[c] = {part_res_tuser[c], part_res_tlast[c], part_res_tvalid[c], part_res_tdata[c],
                          part_table_ready[c], part_stat_data[c], part_stat_valid[c], part_stat_done[c],
                          part_closed[c], part_take_last[c], part_take_valid[c], part_cell_tready[c]};

    // Each partition's clamps take the inverted enable from their own register, placed with them,
    // so the sequencer drives eight loads instead of every clamp. scan_en opens every bank.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        clamp_open[c] <= 1'b0;
      end else begin
        clamp_open[c] <= !clamp_request;
      end
    end

    assign clamp_n[c] = clamp_open[c] || scan_en;

    for (genvar b = 0; b < CHAN_OUT; b++) begin : g_clamp
      niamey_clamp u_clamp (
        .clamp_n(clamp_n[c]),
        .in(chan_out[c][b]),
        .out(chan_clamped[c][b])
      );
    end

    for (genvar b = 0; b < 4; b++) begin : g_scan_clamp
      niamey_clamp u_clamp (
        .clamp_n(clamp_n[c]),
        .in(part_scan_out[c][b]),
        .out(clamped_scan_out[c][b])
      );
    end

    assign clamped_tready[c] = chan_clamped[c][0];

    // clamped outputs are zero in reset, so these registers need no reset of their own
    always_ff @(posedge clk) begin
      chan_held[c] <= chan_clamped[c][CHAN_OUT-1:1];
    end

    assign {res_tuser[c], res_tlast[c], res_tvalid[c], res_tdata[c],
            table_ready[c], stat_data[c], stat_valid[c], stat_done[c],
            closed[c], take_last[c], take_valid[c]} = chan_held[c];
  end

  // The partition's cell_tready leaves room for the cell that this register lets through after it
  // falls. The register clears only at the next edge, so the reset gates it at the port.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cell_tready_port <= '0;
    end else begin
      cell_tready_port <= {8{join_open}} & clamped_tready;
    end
  end

  assign cell_tready = cell_tready_port & {8{core_rst_n}};

  assign scan_out = {4'b0000, clamped_scan_out};

  // register file
  logic [7:0]   chan_enable;
  logic [5:0]   pwr_shift;
  logic [15:0]  stall_limit;
  logic [191:0] loads;
  logic [7:0]   framing_event;
  logic         ref_framing_event;
  logic [7:0]   stall_event;
  logic [7:0]   pivot_event;
  logic         write_hold_event;
  logic         late_close_event;
  logic         hold_event;
  logic         cpi_in_event;
  logic         cpi_out_event;
  logic [15:0]  turnaround_last;
  logic [15:0]  turnaround_largest;
  logic         turnaround_clear;

  niamey_regfile u_regfile (
    .clk(clk),
    .clk_axil(clk_axil),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axil_phase(axil_phase),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .chan_enable(chan_enable),
    .pwr_shift(pwr_shift),
    .stall_limit(stall_limit),
    .loads(loads),
    .framing_event(framing_event),
    .ref_framing_event(ref_framing_event),
    .stall_event(stall_event),
    .pivot_event(pivot_event),
    .write_hold_event(write_hold_event),
    .late_close_event(late_close_event),
    .hold_event(hold_event),
    .cpi_in_event(cpi_in_event),
    .cpi_out_event(cpi_out_event),
    .turnaround_last(turnaround_last),
    .turnaround_largest(turnaround_largest),
    .turnaround_clear(turnaround_clear),
    .power_ack(sns_iso_ack),
    .clamps_closed(clamps_closed),
    .chan_in_reset(!chan_rst_n),
    .power_state(power_state)
  );

  // reference intake and join
  logic [2:0]      pending_valid;
  logic [2:0][7:0] pending_cpi;
  logic            sub_valid;
  logic [7:0]      sub_cpi;
  logic [12:0]     sub_position;
  logic            close_waiting_next;
  logic [7:0]      take_end;
  logic            code_write_valid;
  logic [11:0]     code_write_cell;
  logic            code_write_bank;
  logic [7:0]      code_write_code;
  logic            code_write_last;
  logic            code_write_busy;
  logic            ref_take_valid;
  logic            ref_take_last;
  logic            close_valid;
  logic [7:0]      close_cpi;
  logic [7:0]      close_members;
  logic [7:0]      pop_valid;
  logic [7:0]      pop_drop;
  logic [39:0]     sym_x;
  logic [15:0]     sym_recip;
  logic [5:0]      sym_exp;
  logic            sym_zero;
  logic [11:0]     sym_cell;

  niamey_txref u_txref (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lockstep_rst(lockstep_rst),
    .power_cycled(power_cycled),
    .join_open(join_open),
    .txref_tdata(txref_tdata),
    .txref_tvalid(txref_tvalid),
    .txref_tlast(txref_tlast),
    .txref_tready(txref_tready),
    .chan_enable(chan_enable),
    .pwr_shift(pwr_shift),
    .stall_limit(stall_limit),
    .take_valid(take_valid),
    .take_last(take_last),
    .take_end(take_end),
    .pending_valid(pending_valid),
    .pending_cpi(pending_cpi),
    .sub_valid(sub_valid),
    .sub_cpi(sub_cpi),
    .sub_position(sub_position),
    .close_waiting_next(close_waiting_next),
    .code_write_valid(code_write_valid),
    .code_write_cell(code_write_cell),
    .code_write_bank(code_write_bank),
    .code_write_code(code_write_code),
    .code_write_last(code_write_last),
    .code_write_busy(code_write_busy),
    .ref_take_valid(ref_take_valid),
    .ref_take_last(ref_take_last),
    .close_valid(close_valid),
    .close_cpi(close_cpi),
    .close_members(close_members),
    .pop_valid(pop_valid),
    .pop_drop(pop_drop),
    .sym_x(sym_x),
    .sym_recip(sym_recip),
    .sym_exp(sym_exp),
    .sym_zero(sym_zero),
    .sym_cell(sym_cell),
    .framing_event(framing_event),
    .ref_framing_event(ref_framing_event),
    .stall_event(stall_event),
    .hold_event(hold_event),
    .write_hold_event(write_hold_event)
  );

  // lock-step sequencer
  logic [7:0]  stat_start;
  logic [7:0]  stat_members;
  logic        stat_read_valid;
  logic        stat_read_bank;
  logic [7:0]  stat_read_address;
  logic [1:0]  stat_read_slice;
  logic        solver_start;
  logic [2:0]  solver_chan;
  logic [23:0] solver_load;
  logic        solver_stat_req;
  logic        solver_stat_valid;
  logic [39:0] solver_stat_data;
  logic        solver_coef_valid;
  logic [3:0]  solver_coef_index;
  logic [23:0] solver_coef_re;
  logic [23:0] solver_coef_im;
  logic        solver_done;
  logic        solver_fail;
  logic [7:0]  stat_req;
  logic        coef_valid;
  logic [2:0]  coef_chan;
  logic [3:0]  coef_index;
  logic [23:0] coef_re;
  logic [23:0] coef_im;
  logic        regen_start;
  logic        regen_bank;
  logic [7:0]  sub_members;

  niamey_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .lockstep_rst(lockstep_rst),
    .close_valid(close_valid),
    .close_cpi(close_cpi),
    .close_members(close_members),
    .closed(closed),
    .stat_done(stat_done),
    .table_ready(table_ready),
    .stat_data_in(stat_data),
    .stat_valid_in(stat_valid),
    .stat_start(stat_start),
    .stat_members(stat_members),
    .stat_read_valid(stat_read_valid),
    .stat_read_bank(stat_read_bank),
    .stat_read_address(stat_read_address),
    .stat_read_slice(stat_read_slice),
    .loads(loads),
    .solver_start(solver_start),
    .solver_chan(solver_chan),
    .solver_load(solver_load),
    .solver_stat_req(solver_stat_req),
    .solver_stat_valid(solver_stat_valid),
    .solver_stat_data(solver_stat_data),
    .solver_coef_valid(solver_coef_valid),
    .solver_coef_index(solver_coef_index),
    .solver_coef_re(solver_coef_re),
    .solver_coef_im(solver_coef_im),
    .solver_done(solver_done),
    .solver_fail(solver_fail),
    .stat_req(stat_req),
    .coef_valid(coef_valid),
    .coef_chan(coef_chan),
    .coef_index(coef_index),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .regen_start(regen_start),
    .regen_bank(regen_bank),
    .sub_members(sub_members),
    .pending_valid(pending_valid),
    .pending_cpi(pending_cpi),
    .sub_valid(sub_valid),
    .sub_cpi(sub_cpi),
    .close_waiting_next(close_waiting_next),
    .idle(drain_idle),
    .cpi_in_event(cpi_in_event),
    .cpi_out_event(cpi_out_event),
    .late_close_event(late_close_event),
    .pivot_event(pivot_event)
  );

  // turnaround monitor
  niamey_turnaround u_turnaround (
    .clk(clk),
    .rst_n(core_rst_n),
    .lockstep_rst(lockstep_rst),
    .axil_phase(axil_phase),
    .take_end(take_end),
    .ref_take_valid(ref_take_valid),
    .ref_take_last(ref_take_last),
    .close_valid(close_valid),
    .close_members(close_members),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .clear(turnaround_clear),
    .last(turnaround_last),
    .largest(turnaround_largest)
  );

  // power store
  logic        stat_code_valid;
  logic [31:0] stat_code;
  logic        regen_valid;
  logic [7:0]  regen_code;

  niamey_pstore u_pstore (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lockstep_rst(lockstep_rst),
    .write_valid(code_write_valid),
    .write_cell(code_write_cell),
    .write_bank(code_write_bank),
    .write_code(code_write_code),
    .write_last(code_write_last),
    .write_busy(code_write_busy),
    .stat_read_valid(stat_read_valid),
    .stat_read_bank(stat_read_bank),
    .stat_read_address(stat_read_address),
    .stat_read_slice(stat_read_slice),
    .stat_code_valid(stat_code_valid),
    .stat_code(stat_code),
    .regen_start(regen_start),
    .regen_bank(regen_bank),
    .regen_valid(regen_valid),
    .regen_code(regen_code),
    .regen_position(sub_position)
  );

  // solver
  niamey_solver u_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(solver_start),
    .chan(solver_chan),
    .load(solver_load),
    .busy(),
    .stat_req(solver_stat_req),
    .stat_valid(solver_stat_valid),
    .stat_data(solver_stat_data),
    .coef_valid(solver_coef_valid),
    .coef_index(solver_coef_index),
    .coef_re(solver_coef_re),
    .coef_im(solver_coef_im),
    .done(solver_done),
    .fail(solver_fail)
  );

  // spine: the same two register stages to every partition
  localparam int SPINE = 8 + 8 + 40 + 16 + 6 + 1 + 12 + 8 + 8 + 32 + 8 + 1 + 3 + 4 + 24 + 24 + 8 + 8;

  logic [SPINE-1:0] spine_source;
  logic [SPINE-1:0] spine_west;
  logic [SPINE-1:0] spine_partition;

  logic [7:0]  spine_pop_valid;
  logic [7:0]  spine_pop_drop;
  logic [39:0] spine_sym_x;
  logic [15:0] spine_sym_recip;
  logic [5:0]  spine_sym_exp;
  logic        spine_sym_zero;
  logic [11:0] spine_sym_cell;
  logic [7:0]  spine_stat_start;
  logic [7:0]  spine_pstat_valid;
  logic [31:0] spine_pstat_code;
  logic [7:0]  spine_stat_req;
  logic        spine_coef_valid;
  logic [2:0]  spine_coef_chan;
  logic [3:0]  spine_coef_index;
  logic [23:0] spine_coef_re;
  logic [23:0] spine_coef_im;
  logic [7:0]  spine_pregen_valid;
  logic [7:0]  spine_pregen_code;

  assign spine_source = {pop_valid, pop_drop, sym_x, sym_recip, sym_exp, sym_zero, sym_cell,
                         stat_start, stat_members & {8{stat_code_valid}}, stat_code, stat_req,
                         coef_valid, coef_chan, coef_index, coef_re, coef_im,
                         sub_members & {8{regen_valid}}, regen_code};

  // valid bits need no reset: their sources are reset for longer than the spine is deep
  always_ff @(posedge clk) begin
    spine_west      <= spine_source;
    spine_partition <= spine_west;
  end

  assign {spine_pop_valid, spine_pop_drop, spine_sym_x, spine_sym_recip, spine_sym_exp, spine_sym_zero,
          spine_sym_cell, spine_stat_start, spine_pstat_valid, spine_pstat_code, spine_stat_req,
          spine_coef_valid, spine_coef_chan, spine_coef_index, spine_coef_re, spine_coef_im,
          spine_pregen_valid, spine_pregen_code} = spine_partition;

  // partitions
  niamey_chan u_chan0 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(part_scan_out[0]),
    .cell_tdata(cell_tdata[0]),
    .cell_tvalid(cell_transfer[0]),
    .cell_tlast(cell_tlast[0]),
    .cell_tuser(cell_tuser[0]),
    .cell_tready(part_cell_tready[0]),
    .take_valid(part_take_valid[0]),
    .take_last(part_take_last[0]),
    .pop_valid(spine_pop_valid[0]),
    .pop_drop(spine_pop_drop[0]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[0]),
    .stat_start(spine_stat_start[0]),
    .pstat_valid(spine_pstat_valid[0]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[0]),
    .stat_req(spine_stat_req[0]),
    .stat_valid(part_stat_valid[0]),
    .stat_data(part_stat_data[0]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[0]),
    .pregen_valid(spine_pregen_valid[0]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[0]),
    .res_tvalid(part_res_tvalid[0]),
    .res_tlast(part_res_tlast[0]),
    .res_tuser(part_res_tuser[0])
  );

  niamey_chan u_chan1 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(part_scan_out[1]),
    .cell_tdata(cell_tdata[1]),
    .cell_tvalid(cell_transfer[1]),
    .cell_tlast(cell_tlast[1]),
    .cell_tuser(cell_tuser[1]),
    .cell_tready(part_cell_tready[1]),
    .take_valid(part_take_valid[1]),
    .take_last(part_take_last[1]),
    .pop_valid(spine_pop_valid[1]),
    .pop_drop(spine_pop_drop[1]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[1]),
    .stat_start(spine_stat_start[1]),
    .pstat_valid(spine_pstat_valid[1]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[1]),
    .stat_req(spine_stat_req[1]),
    .stat_valid(part_stat_valid[1]),
    .stat_data(part_stat_data[1]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[1]),
    .pregen_valid(spine_pregen_valid[1]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[1]),
    .res_tvalid(part_res_tvalid[1]),
    .res_tlast(part_res_tlast[1]),
    .res_tuser(part_res_tuser[1])
  );

  niamey_chan u_chan2 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(part_scan_out[2]),
    .cell_tdata(cell_tdata[2]),
    .cell_tvalid(cell_transfer[2]),
    .cell_tlast(cell_tlast[2]),
    .cell_tuser(cell_tuser[2]),
    .cell_tready(part_cell_tready[2]),
    .take_valid(part_take_valid[2]),
    .take_last(part_take_last[2]),
    .pop_valid(spine_pop_valid[2]),
    .pop_drop(spine_pop_drop[2]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[2]),
    .stat_start(spine_stat_start[2]),
    .pstat_valid(spine_pstat_valid[2]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[2]),
    .stat_req(spine_stat_req[2]),
    .stat_valid(part_stat_valid[2]),
    .stat_data(part_stat_data[2]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[2]),
    .pregen_valid(spine_pregen_valid[2]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[2]),
    .res_tvalid(part_res_tvalid[2]),
    .res_tlast(part_res_tlast[2]),
    .res_tuser(part_res_tuser[2])
  );

  niamey_chan u_chan3 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(part_scan_out[3]),
    .cell_tdata(cell_tdata[3]),
    .cell_tvalid(cell_transfer[3]),
    .cell_tlast(cell_tlast[3]),
    .cell_tuser(cell_tuser[3]),
    .cell_tready(part_cell_tready[3]),
    .take_valid(part_take_valid[3]),
    .take_last(part_take_last[3]),
    .pop_valid(spine_pop_valid[3]),
    .pop_drop(spine_pop_drop[3]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[3]),
    .stat_start(spine_stat_start[3]),
    .pstat_valid(spine_pstat_valid[3]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[3]),
    .stat_req(spine_stat_req[3]),
    .stat_valid(part_stat_valid[3]),
    .stat_data(part_stat_data[3]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[3]),
    .pregen_valid(spine_pregen_valid[3]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[3]),
    .res_tvalid(part_res_tvalid[3]),
    .res_tlast(part_res_tlast[3]),
    .res_tuser(part_res_tuser[3])
  );

  niamey_chan u_chan4 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd4),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(part_scan_out[4]),
    .cell_tdata(cell_tdata[4]),
    .cell_tvalid(cell_transfer[4]),
    .cell_tlast(cell_tlast[4]),
    .cell_tuser(cell_tuser[4]),
    .cell_tready(part_cell_tready[4]),
    .take_valid(part_take_valid[4]),
    .take_last(part_take_last[4]),
    .pop_valid(spine_pop_valid[4]),
    .pop_drop(spine_pop_drop[4]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[4]),
    .stat_start(spine_stat_start[4]),
    .pstat_valid(spine_pstat_valid[4]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[4]),
    .stat_req(spine_stat_req[4]),
    .stat_valid(part_stat_valid[4]),
    .stat_data(part_stat_data[4]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[4]),
    .pregen_valid(spine_pregen_valid[4]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[4]),
    .res_tvalid(part_res_tvalid[4]),
    .res_tlast(part_res_tlast[4]),
    .res_tuser(part_res_tuser[4])
  );

  niamey_chan u_chan5 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd5),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(part_scan_out[5]),
    .cell_tdata(cell_tdata[5]),
    .cell_tvalid(cell_transfer[5]),
    .cell_tlast(cell_tlast[5]),
    .cell_tuser(cell_tuser[5]),
    .cell_tready(part_cell_tready[5]),
    .take_valid(part_take_valid[5]),
    .take_last(part_take_last[5]),
    .pop_valid(spine_pop_valid[5]),
    .pop_drop(spine_pop_drop[5]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[5]),
    .stat_start(spine_stat_start[5]),
    .pstat_valid(spine_pstat_valid[5]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[5]),
    .stat_req(spine_stat_req[5]),
    .stat_valid(part_stat_valid[5]),
    .stat_data(part_stat_data[5]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[5]),
    .pregen_valid(spine_pregen_valid[5]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[5]),
    .res_tvalid(part_res_tvalid[5]),
    .res_tlast(part_res_tlast[5]),
    .res_tuser(part_res_tuser[5])
  );

  niamey_chan u_chan6 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd6),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(part_scan_out[6]),
    .cell_tdata(cell_tdata[6]),
    .cell_tvalid(cell_transfer[6]),
    .cell_tlast(cell_tlast[6]),
    .cell_tuser(cell_tuser[6]),
    .cell_tready(part_cell_tready[6]),
    .take_valid(part_take_valid[6]),
    .take_last(part_take_last[6]),
    .pop_valid(spine_pop_valid[6]),
    .pop_drop(spine_pop_drop[6]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[6]),
    .stat_start(spine_stat_start[6]),
    .pstat_valid(spine_pstat_valid[6]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[6]),
    .stat_req(spine_stat_req[6]),
    .stat_valid(part_stat_valid[6]),
    .stat_data(part_stat_data[6]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[6]),
    .pregen_valid(spine_pregen_valid[6]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[6]),
    .res_tvalid(part_res_tvalid[6]),
    .res_tlast(part_res_tlast[6]),
    .res_tuser(part_res_tuser[6])
  );

  niamey_chan u_chan7 (
    .clk(clk),
    .chan_rst_n(chan_rst_n),
    .chan_id(3'd7),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(part_scan_out[7]),
    .cell_tdata(cell_tdata[7]),
    .cell_tvalid(cell_transfer[7]),
    .cell_tlast(cell_tlast[7]),
    .cell_tuser(cell_tuser[7]),
    .cell_tready(part_cell_tready[7]),
    .take_valid(part_take_valid[7]),
    .take_last(part_take_last[7]),
    .pop_valid(spine_pop_valid[7]),
    .pop_drop(spine_pop_drop[7]),
    .sym_x(spine_sym_x),
    .sym_recip(spine_sym_recip),
    .sym_exp(spine_sym_exp),
    .sym_zero(spine_sym_zero),
    .sym_cell(spine_sym_cell),
    .closed(part_closed[7]),
    .stat_start(spine_stat_start[7]),
    .pstat_valid(spine_pstat_valid[7]),
    .pstat_code(spine_pstat_code),
    .stat_done(part_stat_done[7]),
    .stat_req(spine_stat_req[7]),
    .stat_valid(part_stat_valid[7]),
    .stat_data(part_stat_data[7]),
    .coef_valid(spine_coef_valid),
    .coef_chan(spine_coef_chan),
    .coef_index(spine_coef_index),
    .coef_re(spine_coef_re),
    .coef_im(spine_coef_im),
    .table_ready(part_table_ready[7]),
    .pregen_valid(spine_pregen_valid[7]),
    .pregen_code(spine_pregen_code),
    .res_tdata(part_res_tdata[7]),
    .res_tvalid(part_res_tvalid[7]),
    .res_tlast(part_res_tlast[7]),
    .res_tuser(part_res_tuser[7])
  );

endmodule
