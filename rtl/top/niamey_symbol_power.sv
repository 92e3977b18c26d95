module niamey_symbol_power #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic [39:0]           symbol,
  input  logic [5:0]            pwr_shift,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic [15:0]           recip,
  output logic [5:0]            exponent,
  output logic                  zero,
  output logic [7:0]            code,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // magnitudes
  logic [19:0]           mag_i_1;
  logic [19:0]           mag_q_1;
  logic [SIDE_WIDTH-1:0] side_1;
  logic signed [19:0]    xi;
  logic signed [19:0]    xq;

  assign xi = symbol[19:0];
  assign xq = symbol[39:20];

  always_ff @(posedge clk) begin
    mag_i_1 <= xi[19] ? 20'(-xi) : xi;
    mag_q_1 <= xq[19] ? 20'(-xq) : xq;
    side_1  <= side_in;
  end

  // ten-by-five products, so that no stage holds a whole multiplier
  logic [14:0]           part_i_2 [6];
  logic [14:0]           part_q_2 [6];
  logic [SIDE_WIDTH-1:0] side_2;

  always_ff @(posedge clk) begin
    part_i_2[0] <= mag_i_1[19:10] * mag_i_1[19:15];
    part_i_2[1] <= mag_i_1[19:10] * mag_i_1[14:10];
    part_i_2[2] <= mag_i_1[19:10] * mag_i_1[9:5];
    part_i_2[3] <= mag_i_1[19:10] * mag_i_1[4:0];
    part_i_2[4] <= mag_i_1[9:0] * mag_i_1[9:5];
    part_i_2[5] <= mag_i_1[9:0] * mag_i_1[4:0];
    part_q_2[0] <= mag_q_1[19:10] * mag_q_1[19:15];
    part_q_2[1] <= mag_q_1[19:10] * mag_q_1[14:10];
    part_q_2[2] <= mag_q_1[19:10] * mag_q_1[9:5];
    part_q_2[3] <= mag_q_1[19:10] * mag_q_1[4:0];
    part_q_2[4] <= mag_q_1[9:0] * mag_q_1[9:5];
    part_q_2[5] <= mag_q_1[9:0] * mag_q_1[4:0];
    side_2      <= side_1;
  end

  // half-word products
  logic [19:0]           high_high_i_h;
  logic [19:0]           high_low_i_h;
  logic [19:0]           low_low_i_h;
  logic [19:0]           high_high_q_h;
  logic [19:0]           high_low_q_h;
  logic [19:0]           low_low_q_h;
  logic [SIDE_WIDTH-1:0] side_h;

  always_ff @(posedge clk) begin
    high_high_i_h <= {part_i_2[0], 5'b0} + 20'(part_i_2[1]);
    high_low_i_h  <= {part_i_2[2], 5'b0} + 20'(part_i_2[3]);
    low_low_i_h   <= {part_i_2[4], 5'b0} + 20'(part_i_2[5]);
    high_high_q_h <= {part_q_2[0], 5'b0} + 20'(part_q_2[1]);
    high_low_q_h  <= {part_q_2[2], 5'b0} + 20'(part_q_2[3]);
    low_low_q_h   <= {part_q_2[4], 5'b0} + 20'(part_q_2[5]);
    side_h        <= side_2;
  end

  // sums by weight
  logic [20:0]           high_high_3;
  logic [20:0]           high_low_3;
  logic [20:0]           low_low_3;
  logic [SIDE_WIDTH-1:0] side_3;

  always_ff @(posedge clk) begin
    high_high_3 <= 21'(high_high_i_h) + 21'(high_high_q_h);
    high_low_3  <= 21'(high_low_i_h) + 21'(high_low_q_h);
    low_low_3   <= 21'(low_low_i_h) + 21'(low_low_q_h);
    side_3      <= side_h;
  end

  // P = hh * 2^20 + 2 hl * 2^10 + ll
  logic [39:0]           power_4;
  logic [SIDE_WIDTH-1:0] side_4;

  always_ff @(posedge clk) begin
    power_4 <= {high_high_3[19:0], 20'b0} + {8'b0, high_low_3, 11'b0} + {19'b0, low_low_3};
    side_4  <= side_3;
  end

  // leading one, power code shift
  logic [5:0]            exponent_5;
  logic                  zero_5;
  logic [39:0]           power_5;
  logic [39:0]           code_shifted_5;
  logic [SIDE_WIDTH-1:0] side_5;
  logic [5:0]            leading_one;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (power_4[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_5     <= leading_one;
    zero_5         <= (power_4 == '0);
    power_5        <= power_4;
    code_shifted_5 <= power_4 >> pwr_shift;
    side_5         <= side_4;
  end

  // normalise so that the leading one sits at bit 39, saturate the code
  // a zero power runs through the divider with a legal mantissa
  logic [15:0]           mantissa_6;
  logic [5:0]            exponent_6;
  logic                  zero_6;
  logic [7:0]            code_6;
  logic [SIDE_WIDTH-1:0] side_6;
  logic [39:0]           normalised;

  assign normalised = power_5 << (6'd39 - exponent_5);

  always_ff @(posedge clk) begin
    mantissa_6 <= zero_5 ? 16'h8000 : normalised[39:24];
    exponent_6 <= exponent_5;
    zero_6     <= zero_5;
    code_6     <= (code_shifted_5[39:8] != '0) ? 8'hFF : code_shifted_5[7:0];
    side_6     <= side_5;
  end

  // reciprocal
  localparam int DIVIDER_SIDE = SIDE_WIDTH + 6 + 1 + 8;

  logic [15:0]             recip_divided;
  logic [DIVIDER_SIDE-1:0] divider_side;

  niamey_recip #(
    .SIDE_WIDTH(DIVIDER_SIDE)
  ) u_recip (
    .clk(clk),
    .mantissa(mantissa_6),
    .side_in({side_6, exponent_6, zero_6, code_6}),
    .recip(recip_divided),
    .side_out(divider_side)
  );

  assign recip    = divider_side[8] ? 16'h0000 : recip_divided;
  assign exponent = divider_side[8] ? 6'd0 : divider_side[14:9];
  assign zero     = divider_side[8];
  assign code     = divider_side[7:0];
  assign side_out = divider_side[DIVIDER_SIDE-1:15];

endmodule
