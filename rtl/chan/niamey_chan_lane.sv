// a complex multiply-accumulator whose accumulators rotate through the head
module niamey_chan_lane #(
  parameter int ENTRIES = 19,
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 job,
  input  logic signed [29:0]   operand_re,
  input  logic signed [29:0]   operand_im,
  input  logic [7:0]           twiddle_index,
  input  logic                 clear,
  input  logic                 round_start,
  input  logic                 build,
  input  logic                 hold,
  input  logic [TAG_WIDTH-1:0] tag,
  input  logic                 rotate,
  output logic                 update,
  output logic [TAG_WIDTH-1:0] update_tag,
  output logic signed [51:0]   head_re,
  output logic signed [51:0]   head_im,
  output logic [415:0]         held
);

  typedef struct packed {
    logic                 valid;
    logic                 clear;
    logic                 round_start;
    logic                 build;
    logic                 hold;
    logic [TAG_WIDTH-1:0] tag;
  } control_t;

  control_t control [3];

  // job registers
  logic signed [29:0] input_re;
  logic signed [29:0] input_im;
  logic [7:0]         input_index;

  always_ff @(posedge clk) begin
    control[0] <= '{valid: job, clear: clear, round_start: round_start, build: build, hold: hold, tag: tag};
    control[1] <= control[0];
    control[2] <= control[1];
    if (reset) begin
      control[0].valid <= 1'b0;
      control[1].valid <= 1'b0;
      control[2].valid <= 1'b0;
    end
    input_re <= operand_re;
    input_im <= operand_im;
    input_index <= twiddle_index;
  end

  // twiddle
  logic signed [15:0] lookup_re;
  logic signed [15:0] lookup_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [29:0] factor_re;
  logic signed [29:0] factor_im;

  niamey_chan_twiddle u_twiddle (
    .index      (input_index),
    .twiddle_re (lookup_re),
    .twiddle_im (lookup_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= lookup_re;
    twiddle_im <= lookup_im;
    factor_re <= input_re;
    factor_im <= input_im;
  end

  // four real products in halves
  logic signed [38:0] rr_low, ii_low, ri_low, ir_low;
  logic signed [37:0] rr_high, ii_high, ri_high, ir_high;

  niamey_chan_multiplier #(.A_WIDTH(30), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_rr (
    .clk (clk), .a (factor_re), .b (twiddle_re), .low (rr_low), .high (rr_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(30), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_ii (
    .clk (clk), .a (factor_im), .b (twiddle_im), .low (ii_low), .high (ii_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(30), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_ri (
    .clk (clk), .a (factor_re), .b (twiddle_im), .low (ri_low), .high (ri_high)
  );

  niamey_chan_multiplier #(.A_WIDTH(30), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_ir (
    .clk (clk), .a (factor_im), .b (twiddle_re), .low (ir_low), .high (ir_high)
  );

  // accumulate
  localparam int BACK = ENTRIES - 8;

  logic signed [51:0] ring_re [4];
  logic signed [51:0] ring_im [4];
  logic signed [51:0] held_re [4];
  logic signed [51:0] held_im [4];
  logic signed [51:0] back_re [BACK];
  logic signed [51:0] back_im [BACK];
  logic signed [51:0] base_re;
  logic signed [51:0] base_im;
  logic signed [51:0] next_re;
  logic signed [51:0] next_im;
  logic               step;

  always_comb begin
    if (!control[2].clear) begin
      base_re = ring_re[0];
      base_im = ring_im[0];
    end else if (control[2].round_start) begin
      base_re = 52'sd1 <<< 21;
      base_im = 52'sd1 <<< 21;
    end else begin
      base_re = 52'sd0;
      base_im = 52'sd0;
    end
  end

  assign next_re = control[2].valid
                   ? base_re + ((52'(rr_high) - 52'(ii_high)) <<< 8) + 52'(rr_low) - 52'(ii_low)
                   : ring_re[0];
  assign next_im = control[2].valid
                   ? base_im + ((52'(ri_high) + 52'(ir_high)) <<< 8) + 52'(ri_low) + 52'(ir_low)
                   : ring_im[0];

  assign step = control[2].valid | rotate;

  // the build keeps four accumulators in front and, in the held entries, the four it finished last
  logic ring_clock;
  logic held_clock;

  niamey_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  niamey_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (step && (!control[2].build || control[2].hold)),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge ring_clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      ring_re[entry] <= ring_re[entry+1];
      ring_im[entry] <= ring_im[entry+1];
    end
    ring_re[3] <= control[2].build ? next_re : held_re[0];
    ring_im[3] <= control[2].build ? next_im : held_im[0];
    for (int entry = 0; entry < BACK - 1; entry++) begin
      back_re[entry] <= back_re[entry+1];
      back_im[entry] <= back_im[entry+1];
    end
    back_re[BACK-1] <= next_re;
    back_im[BACK-1] <= next_im;
  end

  always_ff @(posedge held_clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      held_re[entry] <= held_re[entry+1];
      held_im[entry] <= held_im[entry+1];
    end
    held_re[3] <= control[2].build ? ring_re[0] : back_re[0];
    held_im[3] <= control[2].build ? ring_im[0] : back_im[0];
  end

  assign head_re = ring_re[0];
  assign head_im = ring_im[0];
  assign update = control[2].valid;
  assign update_tag = control[2].tag;

  for (genvar entry = 0; entry < 4; entry++) begin : g_held
    assign held[104*entry +: 104] = {held_im[entry], held_re[entry]};
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(control[2].valid && rotate))
        else $error("lane rotated for read-out during a job");
  end

endmodule
