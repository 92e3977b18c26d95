`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // Each chain takes 0011 repeated (shifted by the chain's number) for its length plus
  // MARGIN cycles, then zeros with a single one MARGIN / 2 cycles in.
  localparam int MARGIN = 64;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = !clk;

  function automatic logic pattern(int chain, int cycle);
    int fill = LENGTH[chain] + MARGIN;
    if (cycle < fill) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle == fill + MARGIN / 2;
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  int cycles;
  int errors [CHAINS];
  int ones [CHAINS];
  int failed;

  initial begin
    cycles = 2 * (longest() + MARGIN);
    foreach (errors[chain]) begin
      errors[chain] = 0;
      ones[chain] = 0;
    end

    // Inputs change at the falling edge, outputs are sampled before the next rising edge,
    // so the bit shifted in at rising edge t is expected at scan_out before edge t + LENGTH.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[PORT[chain]] = pattern(chain, 0);
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int expected_at = cycle - LENGTH[chain];
        automatic logic seen = scan_out[PORT[chain]];
        if (expected_at >= 0) begin
          automatic logic expected = pattern(chain, expected_at) ^ INVERTS[chain];
          if (seen !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: cycle %0d scan_out[%0d] is %b, expected %b", chain, cycle, PORT[chain], seen,
                       expected);
            end
            errors[chain]++;
          end
          if (expected_at >= LENGTH[chain] + MARGIN && seen === !INVERTS[chain]) ones[chain]++;
        end
        scan_in[PORT[chain]] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || ones[chain] != 1) begin
        $display("FAIL chain on scan_in[%0d]: %0d flops, %0d wrong bits, %0d ones of the walking one", PORT[chain],
                 LENGTH[chain], errors[chain], ones[chain]);
        failed++;
      end else begin
        $display("pass chain on scan_in[%0d]: %0d flops, %0s", PORT[chain], LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "not inverting");
      end
    end
    if (failed != 0) begin
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
      $finish;
    end
    $display("PASS scan flush: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
