// accumulator a = 0..36 holds c1[a] (a < 8), c3[a - 8] (a < 16), then g0, g1 and g2 at lags 1..7,
// and lives on lane a % LANES in slot a / LANES
module niamey_chan_projection #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic               block_ready,
  input  logic [3:0]         block_index,
  input  logic [2127:0]      block_sums,
  input  logic [12:0]        total_q0,
  input  logic [19:0]        total_q1,
  input  logic [27:0]        total_q2,
  output logic               stat_done,
  input  logic               stat_req,
  output logic               stat_valid,
  output logic [39:0]        stat_data,
  output logic               busy,
  input  logic               build,
  input  logic [1:0]         build_job,
  input  logic [59:0]        build_operand [2],
  input  logic [7:0]         build_index,
  input  logic               build_clear,
  input  logic               build_round_start,
  input  logic               build_hold,
  input  logic               build_tag,
  output logic               build_update,
  output logic               build_update_tag,
  output logic [415:0]       build_held [2]
);

  localparam int JOBS = 37;
  localparam int SLOTS = (JOBS + LANES - 1) / LANES;
  localparam int SUMS = 133;

  // job sequencer: every lane takes slot s of the same group together
  logic       active;
  logic [1:0] group;
  logic [4:0] slot;
  logic [3:0] block;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (block_ready) begin
      active <= 1'b1;
    end else if (active && slot == 5'(SLOTS - 1) && group == 2'd3) begin
      active <= 1'b0;
    end
    if (block_ready) begin
      group <= 2'd0;
      slot <= 5'd0;
      block <= block_index;
    end else if (active) begin
      if (slot == 5'(SLOTS - 1)) begin
        slot <= 5'd0;
        group <= group + 2'd1;
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // the group's four quarter-band subcarriers
  logic [SUMS-1:0] view [4];

  always_comb begin
    for (int word = 0; word < 4; word++)
      view[word] = block_sums[4*SUMS*word + SUMS*group +: SUMS];
  end

  // lanes
  logic signed [51:0] head_re [LANES];
  logic signed [51:0] head_im [LANES];
  logic [LANES-1:0]   rotate;
  logic [LANES-1:0]   update;
  logic [1:0]         update_tag [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ENTRIES = (JOBS - lane + LANES - 1) / LANES;

    // operands
    logic [5:0]         job_number;
    logic [2:0]         quantity;
    logic [2:0]         order;
    logic               job_valid;
    logic signed [27:0] x_re [4];
    logic signed [27:0] x_im [4];
    logic               selected_valid;
    logic signed [27:0] selected_re [4];
    logic signed [27:0] selected_im [4];
    logic [1:0]         selected_phase;
    logic [7:0]         selected_index;
    logic               selected_clear;
    logic               selected_last;

    assign job_number = 6'(slot * LANES + lane);
    assign job_valid = active && job_number < 6'(JOBS);

    always_comb begin
      if (job_number < 6'd8) begin
        quantity = 3'd0;
        order = 3'(job_number);
      end else if (job_number < 6'd16) begin
        quantity = 3'd1;
        order = 3'(job_number - 6'd8);
      end else if (job_number < 6'd23) begin
        quantity = 3'd2;
        order = 3'(job_number - 6'd15);
      end else if (job_number < 6'd30) begin
        quantity = 3'd3;
        order = 3'(job_number - 6'd22);
      end else begin
        quantity = 3'd4;
        order = 3'(job_number - 6'd29);
      end
    end

    always_comb begin
      for (int word = 0; word < 4; word++) begin
        case (quantity)
          3'd0: begin
            x_re[word] = 28'(signed'(view[word][19:0]));
            x_im[word] = 28'(signed'(view[word][39:20]));
          end
          3'd1: begin
            x_re[word] = signed'(view[word][67:40]);
            x_im[word] = signed'(view[word][95:68]);
          end
          3'd2: begin
            x_re[word] = 28'(view[word][100:96]);
            x_im[word] = 28'sd0;
          end
          3'd3: begin
            x_re[word] = 28'(view[word][112:101]);
            x_im[word] = 28'sd0;
          end
          default: begin
            x_re[word] = 28'(view[word][132:113]);
            x_im[word] = 28'sd0;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        selected_valid <= 1'b0;
      else
        selected_valid <= job_valid;
      selected_re <= x_re;
      selected_im <= x_im;
      selected_phase <= order[1:0];
      selected_index <= {2'b00, block, group} * {5'd0, order};
      selected_clear <= block == 4'd0 && group == 2'd0;
      selected_last <= block == 4'd15 && group == 2'd3 && slot == 5'(SLOTS - 1);
    end

    // fold k, k+64, k+128 and k+192 with j^(m n)
    logic signed [29:0] folded_re;
    logic signed [29:0] folded_im;

    always_comb begin
      case (selected_phase)
        2'd0: begin
          folded_re = 30'(selected_re[0]) + 30'(selected_re[1]) + 30'(selected_re[2]) + 30'(selected_re[3]);
          folded_im = 30'(selected_im[0]) + 30'(selected_im[1]) + 30'(selected_im[2]) + 30'(selected_im[3]);
        end
        2'd1: begin
          folded_re = 30'(selected_re[0]) - 30'(selected_im[1]) - 30'(selected_re[2]) + 30'(selected_im[3]);
          folded_im = 30'(selected_im[0]) + 30'(selected_re[1]) - 30'(selected_im[2]) - 30'(selected_re[3]);
        end
        2'd2: begin
          folded_re = 30'(selected_re[0]) - 30'(selected_re[1]) + 30'(selected_re[2]) - 30'(selected_re[3]);
          folded_im = 30'(selected_im[0]) - 30'(selected_im[1]) + 30'(selected_im[2]) - 30'(selected_im[3]);
        end
        default: begin
          folded_re = 30'(selected_re[0]) + 30'(selected_im[1]) - 30'(selected_re[2]) - 30'(selected_im[3]);
          folded_im = 30'(selected_im[0]) - 30'(selected_re[1]) - 30'(selected_im[2]) + 30'(selected_re[3]);
        end
      endcase
    end

    // the build borrows lanes 0 and 1
    logic               lane_job;
    logic signed [29:0] lane_re;
    logic signed [29:0] lane_im;
    logic [7:0]         lane_index;
    logic               lane_clear;
    logic               lane_round_start;
    logic               lane_hold;
    logic [1:0]         lane_tag;
    logic [415:0]       held;

    if (lane < 2) begin : g_shared
      assign lane_job = build ? build_job[lane] : selected_valid;
      assign lane_re = build ? build_operand[lane][29:0] : folded_re;
      assign lane_im = build ? build_operand[lane][59:30] : folded_im;
      assign lane_index = build ? build_index : selected_index;
      assign lane_clear = build ? build_clear : selected_clear;
      assign lane_round_start = build & build_round_start;
      assign lane_hold = build & build_hold;
      assign lane_tag = build ? {build_tag, 1'b0} : {1'b0, selected_last};
      assign build_held[lane] = held;
    end else begin : g_own
      assign lane_job = selected_valid;
      assign lane_re = folded_re;
      assign lane_im = folded_im;
      assign lane_index = selected_index;
      assign lane_clear = selected_clear;
      assign lane_round_start = 1'b0;
      assign lane_hold = 1'b0;
      assign lane_tag = {1'b0, selected_last};
    end

    niamey_chan_lane #(.ENTRIES(ENTRIES), .TAG_WIDTH(2)) u_lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .job           (lane_job),
      .operand_re    (lane_re),
      .operand_im    (lane_im),
      .twiddle_index (lane_index),
      .clear         (lane_clear),
      .round_start   (lane_round_start),
      .build         (build),
      .hold          (lane_hold),
      .tag           (lane_tag),
      .rotate        (rotate[lane]),
      .update        (update[lane]),
      .update_tag    (update_tag[lane]),
      .head_re       (head_re[lane]),
      .head_im       (head_im[lane]),
      .held          (held)
    );
  end

  assign build_update = update[0];
  assign build_update_tag = update_tag[0][1];

  // pass state
  logic running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      stat_done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      stat_done <= 1'b0;
    end else if (update[0] && update_tag[0][0] && !build) begin
      running <= 1'b0;
      stat_done <= 1'b1;
    end else if (stat_req) begin
      stat_done <= 1'b0;
    end
  end

  // read-out: result r is two beats, real then imaginary
  logic        streaming;
  logic [5:0]  result;
  logic        imaginary;
  logic [5:0]  accumulator;
  logic        total;
  logic [39:0] total_value;
  int          source;

  always_comb begin
    total = 1'b0;
    total_value = 40'd0;
    if (result < 6'd16) begin
      accumulator = result;
    end else if (result < 6'd24) begin
      accumulator = result - 6'd1;
      total = result == 6'd16;
      total_value = 40'(total_q0);
    end else if (result < 6'd32) begin
      accumulator = result - 6'd2;
      total = result == 6'd24;
      total_value = 40'(total_q1);
    end else begin
      accumulator = result - 6'd3;
      total = result == 6'd32;
      total_value = 40'(total_q2);
    end
    source = int'(accumulator) % LANES;
  end

  logic signed [51:0] chosen;
  logic signed [39:0] rounded;

  assign chosen = imaginary ? head_im[source] : head_re[source];
  assign rounded = 40'((chosen + (52'sd1 <<< 13)) >>> 14);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      rotate[lane] = streaming && imaginary && !total && source == lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      if (stat_req && !streaming)
        streaming <= 1'b1;
      else if (streaming && imaginary && result == 6'd39)
        streaming <= 1'b0;
      stat_valid <= streaming;
    end
    if (!streaming) begin
      result <= 6'd0;
      imaginary <= 1'b0;
    end else begin
      imaginary <= ~imaginary;
      if (imaginary)
        result <= result + 6'd1;
    end
    if (total)
      stat_data <= imaginary ? 40'd0 : total_value;
    else
      stat_data <= rounded;
  end

  assign busy = running | stat_done | streaming | active;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(block_ready && active))
        else $error("statistics block arrived before the lanes finished the last one");
      assert (!(build && (running || active)))
        else $error("table build during a statistics pass");
    end
  end

endmodule
