module niamey_regfile (
  input  logic         clk,
  input  logic         clk_axil,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         axil_phase,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // settings
  output logic [7:0]   chan_enable,
  output logic [5:0]   pwr_shift,
  output logic [15:0]  stall_limit,
  output logic [191:0] loads,

  // core events
  input  logic [7:0]   framing_event,
  input  logic         ref_framing_event,
  input  logic [7:0]   stall_event,
  input  logic [7:0]   pivot_event,
  input  logic         write_hold_event,
  input  logic         late_close_event,
  input  logic         hold_event,
  input  logic         cpi_in_event,
  input  logic         cpi_out_event,

  // turnaround monitor
  input  logic [15:0]  turnaround_last,
  input  logic [15:0]  turnaround_largest,
  output logic         turnaround_clear,

  // power status
  input  logic         power_ack,
  input  logic         clamps_closed,
  input  logic         chan_in_reset,
  input  logic [2:0]   power_state
);

  localparam logic [31:0] ID_VALUE = 32'h4E53_0101;

  // core side: events wait until the next clk_axil edge takes them
  localparam int EVENTS = 27;

  logic [EVENTS-1:0] event_now;
  logic [EVENTS-1:0] event_pending;
  logic [15:0]       cpi_in_low;
  logic [15:0]       cpi_in_high;
  logic              cpi_in_carry;
  logic [15:0]       cpi_out_low;
  logic [15:0]       cpi_out_high;
  logic              cpi_out_carry;
  logic [15:0]       hold_count;
  logic              count_clear;

  assign event_now = {late_close_event, write_hold_event, pivot_event, stall_event, ref_framing_event, framing_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= '0;
      cpi_in_low    <= '0;
      cpi_in_high   <= '0;
      cpi_in_carry  <= 1'b0;
      cpi_out_low   <= '0;
      cpi_out_high  <= '0;
      cpi_out_carry <= 1'b0;
      hold_count    <= '0;
    end else begin
      event_pending <= event_now | (event_pending & ~{EVENTS{axil_phase}});

      // CPI counters in two halves; the carry register is set while the low half is all ones, so
      // both halves step in the same cycle and the count reads as one 32-bit counter
      if (cpi_in_event) begin
        cpi_in_low  <= cpi_in_low + 16'd1;
        cpi_in_high <= cpi_in_high + 16'(cpi_in_carry);
      end
      cpi_in_carry <= cpi_in_event ? (cpi_in_low == 16'hFFFE) : (cpi_in_low == 16'hFFFF);
      if (cpi_out_event) begin
        cpi_out_low  <= cpi_out_low + 16'd1;
        cpi_out_high <= cpi_out_high + 16'(cpi_out_carry);
      end
      cpi_out_carry <= cpi_out_event ? (cpi_out_low == 16'hFFFE) : (cpi_out_low == 16'hFFFF);

      // the clear is held for a whole clk_axil cycle, so act in its first core cycle only
      if (count_clear && !axil_phase) begin
        hold_count <= 16'(hold_event);
      end else if (hold_event && (hold_count != 16'hFFFF)) begin
        hold_count <= hold_count + 16'd1;
      end
    end
  end

  // AXI4-Lite handshakes. The readies and valids come from clk_axil registers through a gate
  // with the reset, whose fall is asynchronous, because the registers clear only at the next
  // clk_axil edge and a master must not complete a handshake into the reset.
  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        address_take;
  logic        data_take;
  logic        read_take;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  assign s_axil_awready = awready_q && rst_n;
  assign s_axil_wready  = wready_q && rst_n;
  assign s_axil_arready = arready_q && rst_n;
  assign s_axil_bvalid  = bvalid_q && rst_n;
  assign s_axil_rvalid  = rvalid_q && rst_n;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  assign write_now    = address_held && data_held;
  assign address_take = s_axil_awvalid && s_axil_awready;
  assign data_take    = s_axil_wvalid && s_axil_wready;
  assign read_take    = s_axil_arvalid && s_axil_arready;

  assign address_held_next = !write_now && (address_held || address_take);
  assign data_held_next    = !write_now && (data_held || data_take);
  assign bvalid_next       = write_now || (bvalid_q && !s_axil_bready);
  assign rvalid_next       = read_pending || (rvalid_q && !s_axil_rready);

  always_ff @(posedge clk_axil) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_pending <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      arready_q    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      read_pending <= read_take;
      bvalid_q     <= bvalid_next;
      rvalid_q     <= rvalid_next;
      awready_q    <= !address_held_next && !bvalid_next;
      wready_q     <= !data_held_next && !bvalid_next;
      arready_q    <= !read_take && !rvalid_next;
    end
  end

  // held address and data, through clock gates; the data clears in reset, so that the LOAD
  // registers, which load from it, clear at the next edge
  logic address_clock;
  logic data_clock;
  logic read_clock;

  niamey_clock_gate u_address_gate (
    .clk(clk_axil),
    .enable(address_take),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  niamey_clock_gate u_data_gate (
    .clk(clk_axil),
    .enable(data_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  niamey_clock_gate u_read_gate (
    .clk(clk_axil),
    .enable(read_take),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge address_clock) begin
    write_word <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge data_clock) begin
    write_data   <= rst_n ? s_axil_wdata : '0;
    write_strobe <= rst_n ? s_axil_wstrb : '0;
  end

  always_ff @(posedge read_clock) begin
    read_word <= s_axil_araddr[11:2];
  end

  // register writes
  logic [31:0] strobe_mask;
  logic [31:0] clear_mask;
  logic [23:0] status;
  logic [7:0]  pivot_status;
  logic [1:0]  overrun;
  logic [EVENTS-1:0] taken;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign clear_mask  = write_data & strobe_mask;
  assign taken       = event_pending;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] mask);
    return (old_value & ~mask) | (data & mask);
  endfunction

  always_ff @(posedge clk_axil) begin
    if (!rst_n) begin
      chan_enable  <= '0;
      pwr_shift    <= 6'd16;
      stall_limit  <= 16'd256;
      status       <= '0;
      pivot_status <= '0;
      overrun      <= '0;
      count_clear  <= 1'b0;
      turnaround_clear <= 1'b0;
    end else begin
      count_clear <= 1'b0;
      turnaround_clear <= write_now && (write_word == 10'h00A);
      if (write_now) begin
        case (write_word)
          10'h001: chan_enable <= 8'(merge(32'(chan_enable), write_data, strobe_mask));
          10'h002: pwr_shift   <= 6'(merge(32'(pwr_shift), write_data, strobe_mask));
          10'h003: stall_limit <= 16'(merge(32'(stall_limit), write_data, strobe_mask));
          default: ;
        endcase
      end

      // a hardware set in the same cycle as a clear keeps the bit
      status       <= (status & ~((write_now && (write_word == 10'h004)) ? clear_mask[23:0] : 24'h0))
                      | {taken[16:9], 7'b0, taken[8:0]};
      pivot_status <= (pivot_status & ~((write_now && (write_word == 10'h005)) ? clear_mask[7:0] : 8'h0))
                      | taken[24:17];
      overrun      <= (overrun & ~((write_now && (write_word == 10'h006)) ? clear_mask[1:0] : 2'h0))
                      | taken[26:25];
      if (write_now && (write_word == 10'h006) && (clear_mask[1:0] != '0)) begin
        count_clear <= 1'b1;
      end
    end
  end

  // LOAD registers, a clock gate per byte; in reset they take the cleared write data
  for (genvar c = 0; c < 8; c++) begin : g_load
    for (genvar b = 0; b < 3; b++) begin : g_byte
      logic load_clock;

      niamey_clock_gate u_gate (
        .clk(clk_axil),
        .enable((write_now && (write_word == 10'(16 + c)) && write_strobe[b]) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(load_clock)
      );

      always_ff @(posedge load_clock) begin
        loads[24*c + 8*b +: 8] <= write_data[8*b +: 8];
      end
    end
  end

  // a read is taken from the registers one cycle after its address, the cycle in which a write
  // accepted together with it takes effect, so it returns the value from before that write
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = 32'(chan_enable);
      10'h002: read_value = 32'(pwr_shift);
      10'h003: read_value = 32'(stall_limit);
      10'h004: read_value = 32'(status);
      10'h005: read_value = 32'(pivot_status);
      10'h006: read_value = {hold_count, 14'b0, overrun};
      10'h007: read_value = {cpi_in_high, cpi_in_low};
      10'h008: read_value = {cpi_out_high, cpi_out_low};
      10'h009: read_value = {25'b0, power_state, 1'b0, chan_in_reset, clamps_closed, power_ack};
      10'h00A: read_value = {turnaround_largest, turnaround_last};
      default: begin
        for (int c = 0; c < 8; c++) begin
          if (read_word == 10'(16 + c)) begin
            read_value = 32'(loads[24*c +: 24]);
          end
        end
      end
    endcase
  end

  logic rdata_clock;

  niamey_clock_gate u_rdata_gate (
    .clk(clk_axil),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    s_axil_rdata <= read_value;
  end

endmodule
