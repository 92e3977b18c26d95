module niamey_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lockstep_rst,

  // closes issued by the join, and the partitions' reports
  input  logic             close_valid,
  input  logic [7:0]       close_cpi,
  input  logic [7:0]       close_members,
  input  logic [7:0]       closed,
  input  logic [7:0]       stat_done,
  input  logic [7:0]       table_ready,
  input  logic [7:0][39:0] stat_data_in,
  input  logic [7:0]       stat_valid_in,

  // statistics pass
  output logic [7:0]       stat_start,
  output logic [7:0]       stat_members,
  output logic             stat_read_valid,
  output logic             stat_read_bank,
  output logic [7:0]       stat_read_address,
  output logic [1:0]       stat_read_slice,

  // solver
  input  logic [191:0]     loads,
  output logic             solver_start,
  output logic [2:0]       solver_chan,
  output logic [23:0]      solver_load,
  input  logic             solver_stat_req,
  output logic             solver_stat_valid,
  output logic [39:0]      solver_stat_data,
  input  logic             solver_coef_valid,
  input  logic [3:0]       solver_coef_index,
  input  logic [23:0]      solver_coef_re,
  input  logic [23:0]      solver_coef_im,
  input  logic             solver_done,
  input  logic             solver_fail,
  output logic [7:0]       stat_req,
  output logic             coef_valid,
  output logic [2:0]       coef_chan,
  output logic [3:0]       coef_index,
  output logic [23:0]      coef_re,
  output logic [23:0]      coef_im,

  // subtraction
  output logic             regen_start,
  output logic             regen_bank,
  output logic [7:0]       sub_members,

  // unfinished CPIs, for the join's interlocks
  output logic [2:0]       pending_valid,
  output logic [2:0][7:0]  pending_cpi,
  output logic             sub_valid,
  output logic [7:0]       sub_cpi,
  output logic             close_waiting_next,
  output logic             idle,

  // events
  output logic             cpi_in_event,
  output logic             cpi_out_event,
  output logic             late_close_event,
  output logic [7:0]       pivot_event
);

  localparam int START_GAP = 4;
  localparam int BLOCK_CYCLES = 80;
  localparam int BLOCK_READS = 64;
  localparam int READY_GUARD = 64;
  localparam int SUB_CYCLES = 4096 + 64;

  typedef enum logic [2:0] {
    P_STATS       = 3'd0,
    P_SOLVE_WAIT  = 3'd1,
    P_SOLVE_START = 3'd2,
    P_SOLVE_RUN   = 3'd3,
    P_BUILD       = 3'd4
  } phase_t;

  // close queue, oldest first
  logic [1:0]      queue_valid;
  logic [1:0][7:0] queue_cpi;
  logic [1:0][7:0] queue_members;
  logic [1:0][7:0] queue_seen;
  logic [1:0]      queue_closed;
  logic            queue_pop;
  logic [7:0]      closed_to_first;
  logic [7:0]      closed_to_second;

  assign queue_closed[0] = queue_valid[0] && ((queue_seen[0] & queue_members[0]) == queue_members[0]);
  assign queue_closed[1] = queue_valid[1] && ((queue_seen[1] & queue_members[1]) == queue_members[1]);

  // close reports go to the oldest CPI still closing
  assign closed_to_first  = queue_closed[0] ? '0 : closed;
  assign closed_to_second = queue_closed[0] ? closed : '0;

  // CPI in statistics, solves and builds
  logic       p_valid;
  logic [7:0] p_cpi;
  logic [7:0] p_members;
  phase_t     p_phase;
  logic [3:0] p_block;
  logic [6:0] p_cycle;
  logic [2:0] p_gap;
  logic       p_reading;
  logic [2:0] p_chan;
  logic [1:0] p_settle;
  logic       p_built;

  // CPI in subtraction
  logic [7:0]  s_members;
  logic [12:0] s_count;

  logic        stats_begin;
  logic        move_to_sub;
  logic [7:0]  later_members;
  logic [2:0]  next_chan;
  logic        has_next;
  logic [7:0]  first_members;
  logic [2:0]  first_chan;

  assign queue_pop   = stats_begin;
  assign stats_begin = queue_closed[0] && !p_valid;
  assign move_to_sub = p_valid && (p_phase == P_BUILD) && p_built && !sub_valid;

  always_comb begin
    p_built = 1'b1;
    for (int c = 0; c < 8; c++) begin
      if (p_members[c]) begin
        if (!table_ready[c] || (sub_valid && s_members[c] && (s_count < 13'(READY_GUARD)))) begin
          p_built = 1'b0;
        end
      end
    end
  end

  // members in channel order
  always_comb begin
    later_members = p_members & ~((8'd2 << p_chan) - 8'd1);
    has_next  = (later_members != '0);
    next_chan = '0;
    for (int c = 7; c >= 0; c--) begin
      if (later_members[c]) begin
        next_chan = 3'(c);
      end
    end
    first_members = queue_members[0];
    first_chan    = '0;
    for (int c = 7; c >= 0; c--) begin
      if (first_members[c]) begin
        first_chan = 3'(c);
      end
    end
  end

  // queue and statistics start, next state
  logic [1:0]      queue_valid_next;
  logic [1:0][7:0] queue_cpi_next;
  logic [1:0][7:0] queue_members_next;
  logic [1:0][7:0] queue_seen_next;
  logic [1:0]      queue_closed_next;
  logic            p_valid_next;
  logic            stats_begin_next;

  always_comb begin
    queue_valid_next      = queue_valid;
    queue_cpi_next        = queue_cpi;
    queue_members_next    = queue_members;
    queue_seen_next[0]    = queue_seen[0] | closed_to_first;
    queue_seen_next[1]    = queue_seen[1] | closed_to_second;
    if (queue_pop) begin
      queue_valid_next      = {1'b0, queue_valid[1]};
      queue_cpi_next[0]     = queue_cpi[1];
      queue_members_next[0] = queue_members[1];
      queue_seen_next[0]    = queue_seen[1] | closed_to_second;
      queue_seen_next[1]    = '0;
    end
    if (close_valid) begin
      if (queue_pop ? !queue_valid[1] : !queue_valid[0]) begin
        queue_valid_next[0]   = 1'b1;
        queue_cpi_next[0]     = close_cpi;
        queue_members_next[0] = close_members;
        queue_seen_next[0]    = '0;
      end else begin
        queue_valid_next[1]   = 1'b1;
        queue_cpi_next[1]     = close_cpi;
        queue_members_next[1] = close_members;
        queue_seen_next[1]    = '0;
      end
    end
    if (!rst_n || lockstep_rst) begin
      queue_valid_next = '0;
      queue_seen_next  = '0;
    end

    for (int k = 0; k < 2; k++) begin
      queue_closed_next[k] = queue_valid_next[k]
                             && ((queue_seen_next[k] & queue_members_next[k]) == queue_members_next[k]);
    end

    if (!rst_n || lockstep_rst || move_to_sub) begin
      p_valid_next = 1'b0;
    end else begin
      p_valid_next = p_valid || stats_begin;
    end
    stats_begin_next = queue_closed_next[0] && !p_valid_next;
  end

  always_ff @(posedge clk) begin
    queue_valid   <= queue_valid_next;
    queue_seen    <= queue_seen_next;
    queue_cpi     <= queue_cpi_next;
    queue_members <= queue_members_next;
  end

  // statistics schedule, solves, builds
  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      p_valid      <= 1'b0;
      p_phase      <= P_STATS;
      p_reading    <= 1'b0;
      p_gap        <= '0;
      p_block      <= '0;
      p_cycle      <= '0;
      p_chan       <= '0;
      p_settle     <= '0;
      solver_start <= 1'b0;
    end else begin
      solver_start <= 1'b0;
      if (stats_begin) begin
        p_valid   <= 1'b1;
        p_cpi     <= queue_cpi[0];
        p_members <= queue_members[0];
        p_chan    <= first_chan;
        p_phase   <= P_STATS;
        p_gap     <= 3'(START_GAP);
        p_reading <= 1'b0;
        p_block   <= '0;
        p_cycle   <= '0;
      end else if (p_valid) begin
        case (p_phase)
          P_STATS: begin
            if (!p_reading) begin
              p_gap <= p_gap - 3'd1;
              if (p_gap == 3'd1) begin
                p_reading <= 1'b1;
              end
            end else if (p_cycle == 7'(BLOCK_CYCLES - 1)) begin
              p_cycle <= '0;
              p_block <= p_block + 4'd1;
              if (p_block == 4'd15) begin
                p_reading <= 1'b0;
                p_phase   <= P_SOLVE_WAIT;
              end
            end else begin
              p_cycle <= p_cycle + 7'd1;
            end
          end
          P_SOLVE_WAIT: begin
            if (stat_done[p_chan]) begin
              solver_start <= 1'b1;
              p_settle     <= 2'd3;
              p_phase      <= P_SOLVE_START;
            end
          end
          P_SOLVE_START: begin
            p_settle <= p_settle - 2'd1;
            if (p_settle == 2'd1) begin
              p_phase <= P_SOLVE_RUN;
            end
          end
          P_SOLVE_RUN: begin
            if (solver_done) begin
              if (has_next) begin
                p_chan  <= next_chan;
                p_phase <= P_SOLVE_WAIT;
              end else begin
                p_phase <= P_BUILD;
              end
            end
          end
          default: begin
            if (move_to_sub) begin
              p_valid <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // statistics reads: for each block b, symbol s and quarter m, word b + 16m of symbol s
  logic [3:0] read_symbol;
  logic [1:0] read_quarter;

  assign read_symbol  = p_cycle[5:2];
  assign read_quarter = p_cycle[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      stat_read_valid <= 1'b0;
      stat_start      <= '0;
    end else begin
      stat_read_valid <= p_valid && (p_phase == P_STATS) && p_reading && (p_cycle < 7'(BLOCK_READS));
      stat_start      <= stats_begin ? queue_members[0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    stat_read_bank    <= p_cpi[0];
    stat_read_address <= {read_symbol, read_quarter, p_block[3:2]};
    stat_read_slice   <= p_block[1:0];
    stat_members      <= p_members;
  end

  // solver hand-off
  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      stat_req          <= '0;
      solver_stat_valid <= 1'b0;
      coef_valid        <= 1'b0;
    end else begin
      stat_req          <= solver_stat_req ? (8'd1 << p_chan) : '0;
      solver_stat_valid <= stat_valid_in[p_chan];
      coef_valid        <= solver_coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    solver_chan      <= p_chan;
    solver_load      <= loads[24*p_chan +: 24];
    solver_stat_data <= stat_data_in[p_chan];
    coef_chan        <= p_chan;
    coef_index       <= solver_coef_index;
    coef_re          <= solver_coef_re;
    coef_im          <= solver_coef_im;
  end

  // subtraction
  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      sub_valid   <= 1'b0;
      s_count     <= '0;
      regen_start <= 1'b0;
    end else begin
      regen_start <= move_to_sub;
      if (move_to_sub) begin
        sub_valid <= 1'b1;
        s_count   <= '0;
      end else if (sub_valid) begin
        s_count <= s_count + 13'd1;
        if (s_count == 13'(SUB_CYCLES - 1)) begin
          sub_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_to_sub) begin
      s_members  <= p_members;
      sub_cpi    <= p_cpi;
      regen_bank <= p_cpi[0];
    end
  end

  assign sub_members = s_members;

  // interlock view
  assign pending_valid = {p_valid, queue_valid[1], queue_valid[0]};
  assign pending_cpi   = {p_cpi, queue_cpi[1], queue_cpi[0]};

  // The join registers the cell-0 hold, so it gets the hold's next value: a CPI closed whose
  // statistics do not start in that cycle, or a full queue. The statistics start in the cycle
  // in which they pop their CPI, and that cycle holds nothing.
  assign close_waiting_next = (queue_closed_next[0] && !stats_begin_next) || queue_closed_next[1]
                              || ((queue_valid_next == 2'b11) && !stats_begin_next);
  assign idle          = (queue_valid == '0) && !p_valid && !sub_valid;

  // events
  logic [1:0] queue_counted;
  logic       newly_closed;

  assign newly_closed = |(queue_closed & ~queue_counted);

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      queue_counted    <= '0;
      cpi_in_event     <= 1'b0;
      cpi_out_event    <= 1'b0;
      late_close_event <= 1'b0;
      pivot_event      <= '0;
    end else begin
      queue_counted <= queue_pop ? {1'b0, queue_closed[1]} : queue_closed;
      if (close_valid) begin
        if (queue_pop ? !queue_valid[1] : !queue_valid[0]) begin
          queue_counted[0] <= 1'b0;
        end else begin
          queue_counted[1] <= 1'b0;
        end
      end
      cpi_in_event     <= newly_closed;
      cpi_out_event    <= sub_valid && (s_count == 13'(SUB_CYCLES - 1));
      late_close_event <= newly_closed && p_valid;
      pivot_event      <= (p_valid && (p_phase == P_SOLVE_RUN) && solver_done && solver_fail) ? (8'd1 << p_chan) : '0;
    end
  end

endmodule
