// one subcarrier's sums: s0 i and q (20), s1 i and q (28), q0 (5), q1 (12), q2 (20)
module niamey_chan_statistics (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          start,
  input  logic          beat,
  input  logic [31:0]   codes,
  output logic          read,
  output logic          read_bank,
  output logic [9:0]    read_address,
  input  logic [127:0]  word,
  output logic          block_ready,
  output logic [3:0]    block_index,
  output logic [2127:0] block_sums,
  output logic [12:0]   total_q0,
  output logic [19:0]   total_q1,
  output logic [27:0]   total_q2
);

  localparam int SUMS = 133;

  // pass order: beat {b, s, m} reads word b + 16m of symbol s
  logic [9:0] beat_count;
  logic       bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 10'd0;
      bank <= 1'b0;
      read_bank <= 1'b0;
    end else if (start) begin
      beat_count <= 10'd0;
      read_bank <= bank;
      bank <= ~bank;
    end else if (beat) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  assign read = beat;
  assign read_address = {beat_count[5:0], beat_count[9:6]};

  // flags follow the sram read
  logic        first_symbol [3];
  logic        last_of_block [3];
  logic        first_of_pass [3];
  logic        valid [3];
  logic [3:0]  block [3];
  logic [31:0] delayed_codes [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[0] <= 1'b0;
      valid[1] <= 1'b0;
      valid[2] <= 1'b0;
    end else begin
      valid[0] <= beat & ~start;
      valid[1] <= valid[0];
      valid[2] <= valid[1];
    end
    first_symbol[0] <= beat_count[5:2] == 4'd0;
    last_of_block[0] <= beat_count[5:0] == 6'd63;
    first_of_pass[0] <= beat_count == 10'd0;
    block[0] <= beat_count[9:6];
    delayed_codes[0] <= codes;
    for (int stage = 1; stage < 3; stage++) begin
      first_symbol[stage] <= first_symbol[stage-1];
      last_of_block[stage] <= last_of_block[stage-1];
      first_of_pass[stage] <= first_of_pass[stage-1];
      block[stage] <= block[stage-1];
    end
    delayed_codes[1] <= delayed_codes[0];
  end

  // per cell terms
  logic signed [15:0] term_z_i [4];
  logic signed [15:0] term_z_q [4];
  logic signed [23:0] term_pz_i [4];
  logic signed [23:0] term_pz_q [4];
  logic               term_count [4];
  logic [7:0]         term_p [4];
  logic [15:0]        term_pp [4];

  for (genvar position = 0; position < 4; position++) begin : g_term
    logic signed [15:0] z_i;
    logic signed [15:0] z_q;
    logic               excluded;
    logic [7:0]         p;

    assign z_i = word[32*position +: 16];
    assign z_q = word[32*position+16 +: 16];
    assign excluded = z_i == -16'sd32768;
    assign p = delayed_codes[1][8*position +: 8];

    // exclusion gates the products at their outputs, off the multipliers' input paths
    always_ff @(posedge clk) begin
      term_z_i[position] <= excluded ? 16'sd0 : z_i;
      term_z_q[position] <= excluded ? 16'sd0 : z_q;
      term_pz_i[position] <= excluded ? 24'sd0 : z_i * signed'({1'b0, p});
      term_pz_q[position] <= excluded ? 24'sd0 : z_q * signed'({1'b0, p});
      term_count[position] <= ~excluded;
      term_p[position] <= excluded ? 8'd0 : p;
      term_pp[position] <= excluded ? 16'd0 : p * p;
    end
  end

  // four words of a block rotate through the head
  logic [4*SUMS-1:0] ring [4];
  logic [4*SUMS-1:0] updated;

  for (genvar position = 0; position < 4; position++) begin : g_update
    logic [SUMS-1:0] head;
    logic [SUMS-1:0] sums;

    assign head = first_symbol[2] ? '0 : ring[0][SUMS*position +: SUMS];

    assign sums[19:0] = head[19:0] + 20'(term_z_i[position]);
    assign sums[39:20] = head[39:20] + 20'(term_z_q[position]);
    assign sums[67:40] = head[67:40] + 28'(term_pz_i[position]);
    assign sums[95:68] = head[95:68] + 28'(term_pz_q[position]);
    assign sums[100:96] = head[100:96] + 5'(term_count[position]);
    assign sums[112:101] = head[112:101] + 12'(term_p[position]);
    assign sums[132:113] = head[132:113] + 20'(term_pp[position]);

    assign updated[SUMS*position +: SUMS] = sums;
  end

  // the wide registers below load through clock gates rather than hold multiplexers
  logic ring_clock;

  niamey_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring[0] <= ring[1];
    ring[1] <= ring[2];
    ring[2] <= ring[3];
    ring[3] <= updated;
  end

  // sums of the weights over the whole grid give g0, g1 and g2 at lag zero
  logic [2:0]  beat_q0;
  logic [9:0]  beat_q1;
  logic [17:0] beat_q2;

  assign beat_q0 = 3'(term_count[0]) + 3'(term_count[1]) + 3'(term_count[2]) + 3'(term_count[3]);
  assign beat_q1 = 10'(term_p[0]) + 10'(term_p[1]) + 10'(term_p[2]) + 10'(term_p[3]);
  assign beat_q2 = 18'(term_pp[0]) + 18'(term_pp[1]) + 18'(term_pp[2]) + 18'(term_pp[3]);

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      total_q0 <= (first_of_pass[2] ? 13'd0 : total_q0) + 13'(beat_q0);
      total_q1 <= (first_of_pass[2] ? 20'd0 : total_q1) + 20'(beat_q1);
      total_q2 <= (first_of_pass[2] ? 28'd0 : total_q2) + 28'(beat_q2);
    end
  end

  // hand a finished block to the lanes
  logic handoff;

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff <= 1'b0;
      block_ready <= 1'b0;
    end else begin
      handoff <= valid[2] & last_of_block[2];
      block_ready <= handoff;
    end
    if (valid[2] & last_of_block[2])
      block_index <= block[2];
  end

  logic handoff_clock;

  niamey_clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_en),
    .gated_clk   (handoff_clock)
  );

  always_ff @(posedge handoff_clock) begin
    block_sums <= {ring[3], ring[2], ring[1], ring[0]};
  end

endmodule
