module niamey_txref (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              lockstep_rst,
  input  logic              power_cycled,
  input  logic              join_open,

  // reference stream
  input  logic [39:0]       txref_tdata,
  input  logic              txref_tvalid,
  input  logic              txref_tlast,
  output logic              txref_tready,

  // registers
  input  logic [7:0]        chan_enable,
  input  logic [5:0]        pwr_shift,
  input  logic [15:0]       stall_limit,

  // take reports
  input  logic [7:0]        take_valid,
  input  logic [7:0]        take_last,
  output logic [7:0]        take_end,

  // unfinished CPIs, for the interlocks
  input  logic [2:0]        pending_valid,
  input  logic [2:0][7:0]   pending_cpi,
  input  logic              sub_valid,
  input  logic [7:0]        sub_cpi,
  input  logic [12:0]       sub_position,
  input  logic              close_waiting_next,

  // power store writes
  output logic              code_write_valid,
  output logic [11:0]       code_write_cell,
  output logic              code_write_bank,
  output logic [7:0]        code_write_code,
  output logic              code_write_last,
  input  logic              code_write_busy,

  // the reference's accepted symbols, one cycle after the port
  output logic              ref_take_valid,
  output logic              ref_take_last,

  // closes to the sequencer
  output logic              close_valid,
  output logic [7:0]        close_cpi,
  output logic [7:0]        close_members,

  // symbol broadcast
  output logic [7:0]        pop_valid,
  output logic [7:0]        pop_drop,
  output logic [39:0]       sym_x,
  output logic [15:0]       sym_recip,
  output logic [5:0]        sym_exp,
  output logic              sym_zero,
  output logic [11:0]       sym_cell,

  // status events
  output logic [7:0]        framing_event,
  output logic              ref_framing_event,
  output logic [7:0]        stall_event,
  output logic              hold_event,
  output logic              write_hold_event
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [11:0] LAST_CELL = 12'd4095;

  typedef enum logic [1:0] {
    WAIT        = 2'd0,
    JOINED      = 2'd1,
    DISCARD     = 2'd2,
    DISCARD_ERR = 2'd3
  } chan_state_t;

  // intake
  logic [39:0] intake_data;
  logic        intake_last;
  logic        intake_valid;
  logic        accept;
  logic [3:0]  reserved;
  logic [3:0]  reserved_next;
  logic        issue;

  // the ready's register clears only at the next edge, so the reset gates it at the port
  logic tready_q;

  assign txref_tready = tready_q && rst_n;
  assign accept       = txref_tvalid && txref_tready;

  always_ff @(posedge clk) begin
    intake_data <= txref_tdata;
    intake_last <= txref_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= accept;
    end
  end

  // every accepted symbol holds a queue entry from intake until it is issued, and the
  // intake takes at most one symbol every two cycles
  assign reserved_next = reserved + 4'(accept) - 4'(issue);

  assign ref_take_valid = intake_valid;
  assign ref_take_last  = intake_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      tready_q <= 1'b0;
    end else begin
      reserved <= reserved_next;
      tready_q <= join_open && (reserved_next < 4'(QUEUE_DEPTH)) && !accept;
    end
  end

  // power, code and reciprocal
  logic        power_valid;
  logic [15:0] power_mantissa;
  logic [5:0]  power_exp;
  logic        power_zero;
  logic [7:0]  power_code;
  logic        recip_valid;
  logic [15:0] recip;

  niamey_symbol_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid_in(intake_valid),
    .symbol(intake_data),
    .pwr_shift(pwr_shift),
    .valid_out(power_valid),
    .mantissa(power_mantissa),
    .exponent(power_exp),
    .zero(power_zero),
    .code(power_code)
  );

  niamey_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .valid_in(power_valid),
    .mantissa(power_mantissa),
    .valid_out(recip_valid),
    .recip(recip)
  );

  // symbol queue: an entry is taken at intake and filled in three parts, each through a clock gate
  logic [2:0]  symbol_write;
  logic [2:0]  power_write;
  logic [2:0]  recip_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_read_last;
  logic [3:0]  ready_count;
  logic [40:0] queue_symbol [QUEUE_DEPTH];
  logic [14:0] queue_power  [QUEUE_DEPTH];
  logic [15:0] queue_recip  [QUEUE_DEPTH];
  logic        head_valid;
  logic        head_last;
  logic [39:0] head_x;
  logic [15:0] head_recip;
  logic [5:0]  head_exp;
  logic        head_zero;
  logic [7:0]  head_code;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic symbol_clock;
    logic power_clock;
    logic recip_clock;

    niamey_clock_gate u_symbol_gate (
      .clk(clk),
      .enable(intake_valid && (symbol_write == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(symbol_clock)
    );

    niamey_clock_gate u_power_gate (
      .clk(clk),
      .enable(power_valid && (power_write == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(power_clock)
    );

    niamey_clock_gate u_recip_gate (
      .clk(clk),
      .enable(recip_valid && (recip_write == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(recip_clock)
    );

    // Each entry keeps its own registers, so that no array is written under several
    // gated clocks, which tools read as a memory.
    logic [40:0] symbol_word;
    logic [14:0] power_word;
    logic [15:0] recip_word;

    always_ff @(posedge symbol_clock) begin
      symbol_word <= {intake_last, intake_data};
    end

    always_ff @(posedge power_clock) begin
      power_word <= {power_exp, power_zero, power_code};
    end

    always_ff @(posedge recip_clock) begin
      recip_word <= recip;
    end

    assign queue_symbol[entry] = symbol_word;
    assign queue_power[entry]  = power_word;
    assign queue_recip[entry]  = recip_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_write <= '0;
      power_write  <= '0;
      recip_write  <= '0;
      queue_read   <= '0;
      queue_read_last <= '0;
      ready_count  <= '0;
    end else begin
      symbol_write <= symbol_write + 3'(intake_valid);
      power_write  <= power_write + 3'(power_valid);
      recip_write  <= recip_write + 3'(recip_valid);
      queue_read   <= queue_read + 3'(issue);
      queue_read_last <= queue_read_last + 3'(issue);
      ready_count  <= ready_count + 4'(recip_valid) - 4'(issue);
    end
  end

  assign head_valid = (ready_count != '0);
  // the head's tlast is read by its own copy of the read pointer, as it decides the issue and
  // the wide words' selects load the pointer enough
  logic [40:0] head_symbol;
  logic [40:0] head_symbol_last;

  assign head_symbol      = queue_symbol[queue_read];
  assign head_symbol_last = queue_symbol[queue_read_last];
  assign head_x           = head_symbol[39:0];
  assign head_last        = head_symbol_last[40];
  assign {head_exp, head_zero, head_code} = queue_power[queue_read];
  assign head_recip = head_zero ? 16'h0000 : queue_recip[queue_read];

  // reference position and CPI number
  logic [11:0] ref_position;
  logic [7:0]  ref_cpi;
  logic        ref_unframed;
  logic        boundary;
  logic        ref_error;
  logic [7:0]  ref_cpi_next;

  // copies of the CPI number, one for each channel and one for the interlocks, so that no copy
  // drives more than a channel's compares
  logic [7:0][7:0] chan_ref_cpi;
  logic [7:0]      lock_ref_cpi;

  assign boundary     = (ref_position == '0) && !ref_unframed;
  assign ref_error    = head_valid && !ref_unframed && (head_last != (ref_position == LAST_CELL));
  assign ref_cpi_next = ref_cpi + 8'(head_last);

  // channel state
  logic [7:0]             credit_nonzero;
  logic [7:0][3:0]        credit;
  logic [7:0][7:0]        shadow_last;
  logic [7:0][7:0]        shadow_error;
  logic [7:0][2:0]        shadow_write;
  logic [7:0][2:0]        shadow_read;
  chan_state_t [7:0]      state;
  logic [7:0]             resync;
  logic [7:0][7:0]        head_cpi;
  logic [7:0]             head_start;
  logic [7:0][11:0]       take_position;
  logic [7:0]             take_framed;
  logic [7:0][15:0]       stall_count;
  logic [7:0]             due;
  logic [7:0][3:0]        error_count;

  logic [7:0] member;
  logic [7:0] candidate;
  logic [7:0] drop;
  logic [7:0] issue_members;
  logic [7:0] popped;
  logic [7:0] cell_head_last;
  logic [7:0] cell_head_error;
  logic [7:0] take_error;
  logic [7:0] take_cpi_last;
  logic [7:0] stalling;
  logic [7:0] timeout;
  logic       members_ready;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      member[c]          = (state[c] == JOINED) && chan_enable[c] && join_open;
      candidate[c]       = (state[c] == WAIT) && chan_enable[c] && join_open && due[c];
      drop[c]            = chan_enable[c] && credit_nonzero[c]
                           && ((state[c] == DISCARD) || (state[c] == DISCARD_ERR));
      cell_head_last[c]  = shadow_last[c][shadow_read[c]];
      cell_head_error[c] = shadow_error[c][shadow_read[c]];
      take_error[c]      = take_valid[c] && take_framed[c] && (take_last[c] != (take_position[c] == LAST_CELL));
      take_cpi_last[c]   = take_valid[c] && take_framed[c] && take_last[c] && (take_position[c] == LAST_CELL);
    end
  end

  assign members_ready = &(~(member | candidate) | credit_nonzero);

  // interlocks, registered: the next issue is at least two cycles after the last one
  logic       subtraction_hold;
  logic       close_hold;
  logic       write_hold;
  logic       hold;
  logic       try_issue;
  logic       held;
  logic       held_last;
  logic       issued_last;
  logic [7:0] cpi_distance [3];
  logic [7:0] sub_distance;
  logic       subtraction_hold_next;

  always_comb begin
    subtraction_hold_next = 1'b0;
    for (int k = 0; k < 3; k++) begin
      cpi_distance[k] = lock_ref_cpi - pending_cpi[k];
      if (pending_valid[k] && !cpi_distance[k][7] && (cpi_distance[k] >= 8'd2)) begin
        subtraction_hold_next = 1'b1;
      end
    end
    sub_distance = lock_ref_cpi - sub_cpi;
    if (sub_valid && !sub_distance[7] && (sub_distance >= 8'd2)
        && (sub_position <= 13'(ref_position) + 13'd16)) begin
      subtraction_hold_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subtraction_hold <= 1'b0;
      close_hold       <= 1'b0;
    end else begin
      subtraction_hold <= subtraction_hold_next;
      close_hold       <= close_waiting_next;
    end
  end

  assign write_hold = code_write_busy && ((ref_position[3:0] == 4'hF) || head_last);
  assign hold       = subtraction_hold || (boundary && close_hold) || write_hold;
  assign try_issue  = join_open && head_valid && !issued_last && (ref_error || members_ready);
  assign issue      = try_issue && !hold;
  // only the two interlocks count as overruns; a power-store word still waiting for its write
  // holds the issue too, but that follows from a misframed reference alone
  assign held       = try_issue && (subtraction_hold || (boundary && close_hold));

  assign issue_members = (issue && !ref_error) ? (member | candidate) : '0;
  assign popped        = issue_members | drop;

  // A member that holds no cell while the reference holds a symbol stalls, whatever the others
  // hold. The count before the limit's last is registered, and whether the count has reached the
  // last is registered with the count, for both of its next values, so a write of STALL_LIMIT
  // acts two cycles later.
  logic [15:0] stall_before_last;
  logic        stall_timed;
  logic        stall_zero_reaches;
  logic [7:0]  stall_reached;
  logic [7:0]  stall_step_reaches;

  always_ff @(posedge clk) begin
    stall_before_last  <= stall_limit - 16'd2;
    stall_timed        <= (stall_limit != '0);
    stall_zero_reaches <= (stall_limit == 16'd1);
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      stall_step_reaches[c] = stall_zero_reaches || (stall_count[c] >= stall_before_last);
      stalling[c]           = (member[c] || candidate[c]) && !credit_nonzero[c] && head_valid;
      timeout[c]            = stalling[c] && stall_timed && stall_reached[c];
    end
  end

  // reference bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_position <= '0;
      ref_cpi      <= '0;
      chan_ref_cpi <= '0;
      lock_ref_cpi <= '0;
      ref_unframed <= 1'b0;
      issued_last  <= 1'b0;
      held_last    <= 1'b0;
    end else begin
      issued_last <= issue;
      held_last   <= held;
      if (issue) begin
        ref_position <= head_last ? '0 : ref_position + 12'd1;
        ref_cpi      <= ref_cpi_next;
        chan_ref_cpi <= {8{ref_cpi_next}};
        lock_ref_cpi <= ref_cpi_next;
        if (head_last) begin
          ref_unframed <= 1'b0;
        end else if (ref_position == LAST_CELL) begin
          ref_unframed <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((chan_ref_cpi == {8{ref_cpi}}) && (lock_ref_cpi == ref_cpi) && (queue_read_last == queue_read))
        else $error("a copy of the reference CPI number or the queue's read pointer differs");
    end
  end

  // channels
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_n || lockstep_rst) begin
        credit[c]         <= '0;
        credit_nonzero[c] <= 1'b0;
        shadow_write[c]   <= '0;
        shadow_read[c]    <= '0;
        stall_count[c]    <= '0;
        stall_reached[c]  <= stall_zero_reaches;
        due[c]            <= 1'b0;
        error_count[c]    <= '0;
        take_position[c]  <= '0;
        head_start[c]     <= 1'b1;
        head_cpi[c]       <= '0;
        if (rst_n && power_cycled) begin
          state[c]       <= DISCARD;
          resync[c]      <= 1'b1;
          take_framed[c] <= 1'b0;
        end else begin
          state[c]       <= WAIT;
          resync[c]      <= 1'b0;
          take_framed[c] <= 1'b1;
        end
      end else begin
        credit[c]         <= credit[c] + 4'(take_valid[c]) - 4'(popped[c]);
        credit_nonzero[c] <= (credit[c] + 4'(take_valid[c]) - 4'(popped[c])) != '0;
        stall_count[c]    <= stalling[c] ? stall_count[c] + 16'd1 : '0;
        stall_reached[c]  <= stalling[c] ? stall_step_reaches[c] : stall_zero_reaches;
        error_count[c]    <= error_count[c] + 4'(take_error[c]) - 4'(popped[c] && cell_head_error[c]);

        // Whether a waiting channel is due at the boundary, its cell 0 arrived or not, is registered to
        // keep the number compare off the issue path. The flag lags a cycle, but no issue directly
        // follows an issue, and a channel that has just come to WAIT is due from the next cycle only.
        due[c] <= join_open && chan_enable[c] && (state[c] == WAIT) && boundary
                  && (resync[c] || (head_cpi[c] == chan_ref_cpi[c]));

        // take side: position and framing
        if (take_valid[c]) begin
          shadow_write[c] <= shadow_write[c] + 3'd1;
          take_position[c] <= take_last[c] ? '0 : take_position[c] + 12'd1;
          if (take_last[c]) begin
            take_framed[c] <= 1'b1;
          end else if (take_error[c]) begin
            take_framed[c] <= 1'b0;
          end
        end

        // head side: position and number
        if (popped[c]) begin
          shadow_read[c]   <= shadow_read[c] + 3'd1;
          head_start[c]    <= cell_head_last[c];
          head_cpi[c]      <= head_cpi[c] + 8'(cell_head_last[c]);
        end
        if (candidate[c] && issue_members[c] && resync[c]) begin
          head_cpi[c] <= chan_ref_cpi[c] + 8'(cell_head_last[c]);
        end

        // membership
        if (take_error[c]) begin
          state[c]  <= DISCARD_ERR;
          resync[c] <= 1'b1;
        end else if (issue && ref_error && member[c]) begin
          state[c]  <= DISCARD;
          resync[c] <= 1'b1;
        end else if (timeout[c]) begin
          state[c] <= DISCARD;
        end else if ((state[c] == JOINED) && (!chan_enable[c] || !join_open)) begin
          state[c] <= head_start[c] ? WAIT : DISCARD;
        end else if (candidate[c] && issue_members[c]) begin
          state[c]  <= JOINED;
          resync[c] <= 1'b0;
        end else if ((state[c] == WAIT) && chan_enable[c] && !resync[c] && (8'(head_cpi[c] - chan_ref_cpi[c] - 8'(!boundary)) >= 8'h80)) begin
          state[c] <= DISCARD;
        end else if ((state[c] == DISCARD) && popped[c] && cell_head_last[c]) begin
          state[c] <= WAIT;
        end else if ((state[c] == DISCARD_ERR) && popped[c] && cell_head_error[c] && (error_count[c] == 4'd1)) begin
          state[c] <= cell_head_last[c] ? WAIT : DISCARD;
        end
      end
    end
  end

  // shadow of the partition FIFO: tlast and framing error of each held cell
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (take_valid[c]) begin
        shadow_last[c][shadow_write[c]]  <= take_last[c];
        shadow_error[c][shadow_write[c]] <= take_error[c];
      end
    end
  end

  // broadcast
  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      pop_valid <= '0;
      pop_drop  <= '0;
    end else begin
      pop_valid <= popped;
      pop_drop  <= drop;
    end
  end

  logic symbol_clock;

  niamey_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    sym_x     <= head_x;
    sym_recip <= head_recip;
    sym_exp   <= head_exp;
    sym_zero  <= head_zero;
    sym_cell  <= ref_position;
  end

  // power codes and closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_write_valid <= 1'b0;
      close_valid      <= 1'b0;
    end else begin
      code_write_valid <= issue;
      close_valid      <= issue && !ref_error && head_last && (issue_members != '0);
    end
  end

  always_ff @(posedge clk) begin
    code_write_cell <= ref_position;
    code_write_bank <= ref_cpi[0];
    code_write_code <= head_code;
    code_write_last <= head_last;
    close_cpi       <= ref_cpi;
    close_members   <= issue_members;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_event     <= '0;
      take_end          <= '0;
      ref_framing_event <= 1'b0;
      stall_event       <= '0;
      hold_event        <= 1'b0;
      write_hold_event  <= 1'b0;
    end else begin
      framing_event     <= take_error & ~{8{lockstep_rst}};
      take_end          <= take_cpi_last & ~{8{lockstep_rst}};
      ref_framing_event <= issue && ref_error;
      stall_event       <= timeout & ~{8{lockstep_rst}};
      hold_event        <= held && !held_last;
      write_hold_event  <= held && !held_last && subtraction_hold;
    end
  end

endmodule
