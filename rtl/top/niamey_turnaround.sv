module niamey_turnaround (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lockstep_rst,
  input  logic        axil_phase,

  // port events, each one register after the port, and the join's framed tlast cells
  input  logic [7:0]  take_end,
  input  logic        ref_take_valid,
  input  logic        ref_take_last,
  input  logic        close_valid,
  input  logic [7:0]  close_members,
  input  logic [7:0]  res_tvalid,
  input  logic [7:0]  res_tlast,

  // register file
  input  logic        clear,
  output logic [15:0] last,
  output logic [15:0] largest
);

  localparam logic [15:0] FULL = 16'hFFFF;

  function automatic logic [15:0] step(input logic [15:0] value);
    return (value == FULL) ? FULL : value + 16'd1;
  endfunction

  function automatic logic [15:0] step_two(input logic [15:0] value);
    return (value >= 16'hFFFD) ? FULL : value + 16'd2;
  endfunction

  // The start events come from registers across the die, so each is registered here before
  // any logic reads it. A reference tlast then reaches its age three cycles after its port
  // transfer, and a channel's four, since the join decodes its position first, so each age
  // restarts at the cycles already gone by.
  localparam logic [15:0] START = 16'd4;
  localparam logic [15:0] CHAN_START = 16'd5;
  localparam logic [11:0] LAST_CELL = 12'd4095;

  logic [7:0] chan_last;
  logic       ref_taken;
  logic       ref_taken_last;
  logic       close_seen;
  logic [7:0] close_seen_members;

  always_ff @(posedge clk) begin
    chan_last          <= take_end;
    ref_taken          <= ref_take_valid;
    ref_taken_last     <= ref_take_last;
    close_seen_members <= close_members;
  end

  // Only a tlast at position 4,095 ends a CPI, so only that one restarts an age. A misplaced
  // tlast can be taken before the CPI before it closes, or on a channel before the scan has
  // read the channel's age. The join decodes the channels' positions. The reference's position
  // follows the join's count at the issue, so lockstep_rst leaves it. One reference age is
  // enough because the intake holds at most eight symbols not yet issued, so at a close the
  // next tlast at position 4,095 is still at least 4,089 symbols away.
  logic [11:0] ref_position;
  logic        ref_unframed;
  logic        ref_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_position <= '0;
      ref_unframed <= 1'b0;
    end else if (ref_taken) begin
      ref_position <= ref_taken_last ? '0 : ref_position + 12'd1;
      ref_unframed <= !ref_taken_last && (ref_unframed || (ref_position == LAST_CELL));
    end
  end

  always_ff @(posedge clk) begin
    ref_last <= ref_taken && ref_taken_last && !ref_unframed && (ref_position == LAST_CELL);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      close_seen <= 1'b0;
    end else begin
      close_seen <= close_valid;
    end
  end

  // cycles since the last tlast at position 4,095 of each channel and of the reference
  logic [7:0][15:0] chan_age;
  logic [15:0]      ref_age;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      chan_age[c] <= chan_last[c] ? CHAN_START : step(chan_age[c]);
    end
    ref_age <= ref_last ? START : step(ref_age);
  end

  // At a close the members are taken in turn, two cycles apart, through three stages: the
  // member's age is selected, brought up to date, and compared with the oldest so far, which
  // takes it in the next cycle. Every age advances in every cycle, so the comparisons hold
  // while the scan runs. The start, the later of the reference's tlast and the oldest
  // member's, follows the same way. No cycle holds more than one compare or increment.
  localparam logic [4:0] LAST_STEP = 5'd20;

  logic        scanning;
  logic [4:0]  scan_step;
  logic [2:0]  scan_chan;
  logic [7:0]  scan_members;
  logic [15:0] scan_selected;
  logic [15:0] scan_age;
  logic [15:0] scan_oldest;
  logic        scan_greater;
  logic [15:0] start_age;
  logic        scan_done;

  assign scan_chan = scan_step[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      scanning  <= 1'b0;
      scan_step <= '0;
      scan_done <= 1'b0;
    end else begin
      // the flight counts load at the last step, decoded a cycle ahead
      scan_done <= scanning && !close_seen && (scan_step == LAST_STEP - 5'd1);
      if (close_seen) begin
        scanning  <= 1'b1;
        scan_step <= '0;
      end else if (scanning) begin
        scanning  <= (scan_step != LAST_STEP);
        scan_step <= scan_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_seen) begin
      scan_members <= close_seen_members;
    end

    // Select on even steps 0 to 14, a cycle old when it is brought up to date. A channel
    // that is no member reads 2 then, younger than the oldest so far, which starts at 0 at
    // the close and has advanced three cycles by the first compare.
    scan_selected <= scan_members[scan_chan] ? chan_age[scan_chan] : 16'd0;

    // up to date on odd steps 1 to 15: two cycles on from the selected age
    if (scanning && scan_step[0] && !scan_step[4]) begin
      scan_age <= step_two(scan_selected);
    end else begin
      scan_age <= step(scan_age);
    end

    // compare on even steps 2 to 16, then the reference at step 18
    if (scan_step == 5'd18) begin
      scan_greater <= (ref_age < scan_oldest);
    end else if (!scan_step[0]) begin
      scan_greater <= (scan_age > scan_oldest);
    end

    // the oldest takes the member on odd steps 3 to 17
    if (close_seen) begin
      scan_oldest <= '0;
    end else if (scanning && scan_step[0] && (scan_step >= 5'd3) && (scan_step <= 5'd17) && scan_greater) begin
      scan_oldest <= step(scan_age);
    end else begin
      scan_oldest <= step(scan_oldest);
    end

    // the start at step 19: the reference's age where it is the younger
    start_age <= step(scan_greater ? ref_age : scan_oldest);
  end

  // two CPIs in flight, counted from their starts and finished in order
  logic [1:0]       flight_valid;
  logic [1:0][15:0] flight_age;
  logic             write_slot;
  logic             read_slot;
  logic             burst_end;
  logic             finish;
  logic [15:0]      figure;

  assign burst_end = |(res_tvalid & res_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n || lockstep_rst) begin
      flight_valid <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      finish       <= 1'b0;
    end else begin
      finish <= burst_end && flight_valid[read_slot];
      for (int s = 0; s < 2; s++) begin
        if (scan_done && (write_slot == 1'(s))) begin
          flight_valid[s] <= 1'b1;
        end else if (burst_end && (read_slot == 1'(s))) begin
          flight_valid[s] <= 1'b0;
        end
      end
      if (scan_done) begin
        write_slot <= !write_slot;
      end
      if (burst_end && flight_valid[read_slot]) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      flight_age[s] <= (scan_done && (write_slot == 1'(s))) ? step(start_age) : step(flight_age[s]);
    end
    figure <= flight_age[read_slot];
  end

  // the clear is held for a whole clk_axil cycle, so act in its first core cycle only
  logic clear_now;

  assign clear_now = clear && !axil_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last    <= '0;
      largest <= '0;
    end else if (finish) begin
      last    <= figure;
      largest <= (clear_now || (figure > largest)) ? figure : largest;
    end else if (clear_now) begin
      largest <= '0;
    end
  end

endmodule
