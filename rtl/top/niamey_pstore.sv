module niamey_pstore (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lockstep_rst,

  // codes from the join, one per issued symbol
  input  logic        write_valid,
  input  logic [11:0] write_cell,
  input  logic        write_bank,
  input  logic [7:0]  write_code,
  input  logic        write_last,
  output logic        write_busy,

  // statistics stream: four codes a cycle, two cycles after the request
  input  logic        stat_read_valid,
  input  logic        stat_read_bank,
  input  logic [7:0]  stat_read_address,
  input  logic [1:0]  stat_read_slice,
  output logic        stat_code_valid,
  output logic [31:0] stat_code,

  // regenerator stream: one code a cycle for 4,096 cycles
  input  logic        regen_start,
  input  logic        regen_bank,
  output logic        regen_valid,
  output logic [7:0]  regen_code,
  output logic [12:0] regen_position
);

  // word assembly
  logic [127:0] word_buffer;
  logic [127:0] word_merged;
  logic         pending;
  logic [127:0] pending_data;
  logic [7:0]   pending_address;
  logic         pending_bank;
  logic [1:0]   write_grant;
  logic         word_end;
  logic         pending_clock;

  assign word_end = write_valid && ((write_cell[3:0] == 4'hF) || write_last);

  always_comb begin
    word_merged = word_buffer;
    for (int slot = 0; slot < 16; slot++) begin
      if (write_cell[3:0] == 4'(slot))
        word_merged[8*slot +: 8] = write_code;
    end
  end

  // each code loads its own byte of the word, and a finished word the pending write, through
  // clock gates
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic slot_clock;

    niamey_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && (write_cell[3:0] == 4'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word_buffer[8*slot +: 8] <= write_code;
    end
  end

  niamey_clock_gate u_pending_gate (
    .clk(clk),
    .enable(word_end),
    .test_enable(scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data    <= word_merged;
    pending_address <= write_cell[11:4];
    pending_bank    <= write_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (word_end) begin
      pending <= 1'b1;
    end else if (write_grant != '0) begin
      pending <= 1'b0;
    end
  end

  assign write_busy = pending;

  // regenerator stream
  logic         regen_priming;
  logic         regen_active;
  logic         regen_source;
  logic [11:0]  regen_cell;
  logic         regen_read;
  logic [7:0]   regen_read_address;
  logic         regen_capture;
  logic [127:0] regen_word;
  logic [127:0] read_data [2];

  assign regen_read = regen_start || (regen_active && (regen_cell[3:0] == 4'hE) && (regen_cell[11:4] != 8'hFF));
  assign regen_read_address = regen_start ? 8'd0 : regen_cell[11:4] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      regen_priming  <= 1'b0;
      regen_active   <= 1'b0;
      regen_cell     <= '0;
      regen_capture  <= 1'b0;
      regen_valid    <= 1'b0;
      regen_position <= '0;
    end else begin
      regen_capture <= regen_read;
      regen_priming <= regen_start;
      regen_valid   <= regen_active;
      if (regen_start) begin
        regen_position <= '0;
      end else if (regen_active) begin
        regen_position <= regen_position + 13'd1;
      end
      if (regen_priming) begin
        regen_active <= 1'b1;
        regen_cell   <= '0;
      end else if (regen_active) begin
        regen_cell <= regen_cell + 12'd1;
        if (regen_cell == 12'hFFF) begin
          regen_active <= 1'b0;
        end
      end
    end
  end

  // a copy of the bank for the SRAM selects, so that the 128-bit word select does not load them
  logic regen_source_select;

  logic regen_word_clock;

  always_ff @(posedge clk) begin
    if (regen_start) begin
      regen_source        <= regen_bank;
      regen_source_select <= regen_bank;
    end
    regen_code <= regen_word[8*regen_cell[3:0] +: 8];
  end

  niamey_clock_gate u_regen_word_gate (
    .clk(clk),
    .enable(regen_capture),
    .test_enable(scan_en),
    .gated_clk(regen_word_clock)
  );

  always_ff @(posedge regen_word_clock) begin
    regen_word <= read_data[regen_source];
  end

  // statistics reads
  logic       stat_pending;
  logic       stat_pending_bank;
  logic [1:0] stat_pending_slice;

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      stat_pending    <= 1'b0;
      stat_code_valid <= 1'b0;
    end else begin
      stat_pending    <= stat_read_valid;
      stat_code_valid <= stat_pending;
    end
  end

  always_ff @(posedge clk) begin
    stat_pending_bank  <= stat_read_bank;
    stat_pending_slice <= stat_read_slice;
    stat_code          <= read_data[stat_pending_bank][32*stat_pending_slice +: 32];
  end

  // one SRAM per CPI parity: regenerator reads first, then statistics reads, then the held write
  logic regen_bank_now;

  assign regen_bank_now = regen_start ? regen_bank : regen_source_select;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       regen_here;
    logic       stat_here;
    logic       write_here;
    logic       chip_enable;
    logic [7:0] address;

    assign regen_here  = regen_read && (regen_bank_now == 1'(bank));
    assign stat_here   = stat_read_valid && (stat_read_bank == 1'(bank));
    assign write_here  = pending && (pending_bank == 1'(bank)) && !regen_here && !stat_here;
    assign chip_enable = regen_here || stat_here || write_here;
    assign address     = regen_here ? regen_read_address : (stat_here ? stat_read_address : pending_address);
    assign write_grant[bank] = write_here;

    niamey_sram_256x128 u_sram (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_here),
      .address(address),
      .write_data(pending_data),
      .read_data(read_data[bank])
    );
  end

endmodule
