`timescale 1ns/1ps

module niamey_symbol_tb;

  localparam real PERIOD = 0.941;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  logic        valid_in = 1'b0;
  logic [39:0] symbol = '0;
  logic [5:0]  pwr_shift = 6'd16;
  logic        power_valid;
  logic [15:0] mantissa;
  logic [5:0]  exponent;
  logic        zero;
  logic [7:0]  code;
  logic        recip_valid;
  logic [15:0] recip;

  niamey_symbol_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .valid_in(valid_in),
    .symbol(symbol),
    .pwr_shift(pwr_shift),
    .valid_out(power_valid),
    .mantissa(mantissa),
    .exponent(exponent),
    .zero(zero),
    .code(code)
  );

  niamey_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .valid_in(power_valid),
    .mantissa(mantissa),
    .valid_out(recip_valid),
    .recip(recip)
  );

  int errors = 0;
  int checked = 0;

  // expected results in issue order
  logic [39:0] sent [$];
  logic [5:0]  shifts [$];
  logic [13:0] power_seen [$];

  function automatic longint power_of(input logic [39:0] x);
    longint in_phase;
    longint quadrature;
    in_phase   = longint'(signed'(x[19:0]));
    quadrature = longint'(signed'(x[39:20]));
    return in_phase * in_phase + quadrature * quadrature;
  endfunction

  function automatic int msb_of(input longint value);
    int msb;
    msb = 0;
    for (int b = 0; b < 40; b++) begin
      if (value[b]) begin
        msb = b;
      end
    end
    return msb;
  endfunction

  // exponent, zero flag and code leave the power stage; the reciprocal follows in order
  longint pending_power [$];

  always @(posedge clk) begin
    if (rst_n && power_valid) begin
      longint power;
      longint expected_code;
      logic [5:0] shift;
      power = power_of(sent.pop_front());
      shift = shifts.pop_front();
      expected_code = power >> shift;
      if (expected_code > 255) begin
        expected_code = 255;
      end
      if ((zero !== (power == 0)) || ((power != 0) && (int'(exponent) != msb_of(power)))
          || ((power == 0) && (exponent != 0)) || (longint'(code) != expected_code)) begin
        errors++;
        $error("P %0d: exponent %0d zero %b code %0d", power, exponent, zero, code);
      end
      pending_power.push_back(power);
    end
    if (rst_n && recip_valid) begin
      longint power;
      longint normalised;
      longint expected;
      int     msb;
      power = pending_power.pop_front();
      if (power != 0) begin
        msb = msb_of(power);
        normalised = (msb >= 15) ? (power >> (msb - 15)) : (power << (15 - msb));
        expected = 64'h8000_0000 / normalised;
        if (expected > 65535) begin
          expected = 65535;
        end
        if (longint'(recip) != expected) begin
          errors++;
          $error("P %0d: R %0d, expected %0d", power, recip, expected);
        end
      end
      checked++;
    end
  end

  // PWR_SHIFT is static in use, so it changes only with the pipeline empty
  task automatic send(input logic [39:0] x, input logic [5:0] shift, input int gap);
    @(negedge clk);
    if (shift != pwr_shift) begin
      repeat (8) @(negedge clk);
      pwr_shift = shift;
    end
    valid_in  = 1'b1;
    symbol    = x;
    sent.push_back(x);
    shifts.push_back(shift);
    @(negedge clk);
    valid_in = 1'b0;
    symbol   = 40'($urandom);
    repeat (gap) @(negedge clk);
  endtask

  // watchdog
  initial begin
    #(PERIOD * 400000);
    $error("watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every mantissa: I alone, as 2^15 + m with the rest of the word zero
    for (int m = 0; m < 32768; m++) begin
      send({20'd0, 20'(32768 + m)}, 6'd16, 0);
    end

    // extremes and random symbols, at random gaps and shifts
    send({20'h80000, 20'h80000}, 6'd0, 0);
    send({20'h80000, 20'h00000}, 6'd63, 1);
    send({20'h00000, 20'h00000}, 6'd16, 0);
    send({20'h00001, 20'hFFFFF}, 6'd0, 2);
    send({20'h7FFFF, 20'h80001}, 6'd31, 0);
    for (int k = 0; k < 50000; k++) begin
      logic [19:0] in_phase;
      logic [19:0] quadrature;
      in_phase   = 20'($urandom) >> $urandom_range(0, 19);
      quadrature = 20'($urandom) >> $urandom_range(0, 19);
      if ($urandom_range(0, 1)) begin
        in_phase = -in_phase;
      end
      send({quadrature, in_phase}, 6'((k / 64) % 41), $urandom_range(0, 3) == 0 ? 1 : 0);
    end
    repeat (40) @(negedge clk);

    if (checked != 32768 + 50005) begin
      errors++;
      $error("checked %0d symbols", checked);
    end
    $display("checked %0d symbols", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
