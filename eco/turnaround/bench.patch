diff -ruN a/tb/niamey_tb.sv b/tb/niamey_tb.sv
--- a/tb/niamey_tb.sv
+++ b/tb/niamey_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] CPI_IN = 12'h01C;
   localparam logic [11:0] CPI_OUT = 12'h020;
   localparam logic [11:0] POWER = 12'h024;
+  localparam logic [11:0] TURNAROUND = 12'h028;
   localparam logic [11:0] LOAD0 = 12'h040;
 
   localparam int FAULT_NONE = 0;
@@ -730,6 +731,8 @@
   endtask
 
   longint axil_write_accept;
+  longint axil_write_done;
+  longint axil_write_response;
   longint axil_read_accept;
 
   task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
@@ -762,6 +765,7 @@
         data_done = 1'b1;
         s_axil_wvalid <= 1'b0;
       end
+      axil_write_done = cycle;
       if (edges == 3 && order == 1) begin
         s_axil_wdata <= data;
         s_axil_wstrb <= strb;
@@ -785,6 +789,7 @@
       axil_edge();
       edges++;
     end while (!bvalid_mid && edges < 200);
+    axil_write_response = cycle;
     s_axil_bready <= 1'b0;
     if (!bvalid_mid)
       fail($sformatf("AXI4-Lite write of %03h has no response", addr));
@@ -846,6 +851,178 @@
     return int'(value[6:4]);
   endfunction
 
+  // turnaround from the port events
+
+  longint tlast_latest [STREAMS];
+  bit burst_open [CHANNELS];
+  longint start_own [CHANNELS];
+  longint start_reference [CHANNELS];
+  int bursts_begun = 0;
+  longint burst_begun_at = -1;
+
+  // TURNAROUND as the figures predict it, {LARGEST, LAST}
+  logic [31:0] turnaround_model = '0;
+  logic [31:0] turnaround_before = '0;
+  logic [31:0] turnaround_other = '0;
+  bit turnaround_open = 1'b0;
+  longint turnaround_taken = 0;
+  int figures_taken = 0;
+  int figure_pending = -1;
+  longint figure_due = 0;
+
+  function automatic void take_figure(inout logic [31:0] value, input int figure);
+    value[15:0] = 16'(figure);
+    if (16'(figure) > value[31:16])
+      value[31:16] = 16'(figure);
+  endfunction
+
+  always @(negedge clk) begin
+    longint earliest;
+    longint reference;
+    longint figure;
+    string members;
+
+    if (!rst_n) begin
+      for (int s = 0; s < STREAMS; s++)
+        tlast_latest[s] = -1;
+      for (int c = 0; c < CHANNELS; c++)
+        burst_open[c] = 1'b0;
+      turnaround_model = '0;
+      turnaround_before = '0;
+      turnaround_open = 1'b0;
+      turnaround_taken = cycle;
+      figures_taken = 0;
+      figure_pending = -1;
+    end else begin
+      // the register holds a figure from the second cycle after its end event
+      if (figure_pending >= 0 && cycle >= figure_due) begin
+        turnaround_before = turnaround_model;
+        take_figure(turnaround_model, figure_pending);
+        if (turnaround_open)
+          take_figure(turnaround_other, figure_pending);
+        turnaround_taken = cycle;
+        figures_taken++;
+        figure_pending = -1;
+      end
+
+      // A member's tlast of the CPI is taken as its latest one before its burst starts. Its next tlast
+      // comes about 8,180 cycles after the close at the join's rate, later than any burst here starts.
+      earliest = -1;
+      reference = -1;
+      members = "";
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (res_tvalid[c] !== 1'b1) begin
+          burst_open[c] = 1'b0;
+          continue;
+        end
+        if (!burst_open[c]) begin
+          burst_open[c] = 1'b1;
+          start_own[c] = tlast_latest[c];
+          start_reference[c] = tlast_latest[REFERENCE];
+          if (burst_begun_at != cycle) begin
+            bursts_begun++;
+            burst_begun_at = cycle;
+          end
+        end
+        if (res_tlast[c] === 1'b1) begin
+          burst_open[c] = 1'b0;
+          members = {members, $sformatf(" %0d", c)};
+          if (earliest < 0 || start_own[c] < earliest)
+            earliest = start_own[c];
+          if (start_reference[c] > reference)
+            reference = start_reference[c];
+        end
+      end
+
+      // end event
+      if (members != "") begin
+        if (earliest < 0 || reference < 0) begin
+          fail($sformatf("a CPI ends on channels%s with no tlast before its bursts", members));
+        end else begin
+          figure = cycle - (reference > earliest ? reference : earliest);
+          if (figure > 65535)
+            figure = 65535;
+          if (figure_pending >= 0)
+            fail("two CPIs end within two cycles");
+          figure_pending = int'(figure);
+          figure_due = cycle + 2;
+          note($sformatf("a CPI ends on channels%s with a turnaround of %0d cycles (tlast at cycle %0d on the reference, %0d on the first member)",
+                         members, figure, reference, earliest));
+        end
+      end
+
+      for (int c = 0; c < CHANNELS; c++)
+        if (cell_tvalid[c] === 1'b1 && cell_tready[c] === 1'b1 && cell_tlast[c] === 1'b1)
+          tlast_latest[c] = cycle;
+      if (txref_tvalid === 1'b1 && txref_tready === 1'b1 && txref_tlast === 1'b1)
+        tlast_latest[REFERENCE] = cycle;
+    end
+  end
+
+  function automatic string turnaround_text(logic [31:0] value);
+    return $sformatf("LAST %0d LARGEST %0d", value[15:0], value[31:16]);
+  endfunction
+
+  task automatic wait_until(longint at);
+    while (cycle < at)
+      @(posedge clk);
+  endtask
+
+  // A read's data is taken at an edge from its acceptance to the cycle before rvalid, so a figure
+  // taken inside that span allows the value from either side of it, but never a mix.
+  task automatic check_turnaround(string what, output logic [31:0] seen);
+    longint returned;
+    bit may_old;
+    bit may_new;
+    string allowed;
+
+    axil_read(TURNAROUND, seen);
+    returned = cycle;
+    may_old = axil_read_accept < turnaround_taken;
+    may_new = returned - 1 >= turnaround_taken;
+    if (may_new && turnaround_open && seen === turnaround_other) begin
+      turnaround_model = turnaround_other;
+    end else if (!(may_new && seen === turnaround_model) && !(may_old && seen === turnaround_before)) begin
+      allowed = may_new ? turnaround_text(turnaround_model) : "";
+      if (may_new && turnaround_open)
+        allowed = {allowed, " or ", turnaround_text(turnaround_other)};
+      if (may_old)
+        allowed = {allowed, may_new ? " or " : "", turnaround_text(turnaround_before)};
+      fail($sformatf("TURNAROUND %s: read %s, expected %s", what, turnaround_text(seen), allowed));
+    end
+    if (may_new)
+      turnaround_open = 1'b0;
+  endtask
+
+  task automatic check_figures(int count, string what);
+    logic [31:0] seen;
+    longint start;
+    start = cycle;
+    while (figures_taken < count && cycle - start < 40000)
+      @(posedge clk);
+    if (figures_taken != count)
+      fail($sformatf("%s: %0d CPIs have given a turnaround, expected %0d", what, figures_taken, count));
+    check_turnaround(what, seen);
+  endtask
+
+  // The clear acts from the write's handshake to four cycles after its response. A figure taken
+  // in between may come before or after it, and the next read decides which.
+  task automatic clear_turnaround(logic [31:0] data, logic [3:0] strb);
+    axil_write(TURNAROUND, data, strb);
+    wait_until(axil_write_response + 5);
+    if (figure_pending >= 0) begin
+      turnaround_model[31:16] = '0;
+    end else if (turnaround_taken >= axil_write_response + 5) begin
+      turnaround_model[31:16] = turnaround_model[15:0];
+    end else if (turnaround_taken > axil_write_done) begin
+      turnaround_other = {16'h0, turnaround_model[15:0]};
+      turnaround_model[31:16] = turnaround_model[15:0];
+      turnaround_open = 1'b1;
+    end else begin
+      turnaround_model[31:16] = '0;
+    end
+  endtask
+
   // test helpers
 
   int seed = 1;
@@ -1051,6 +1228,7 @@
       "fast": test_fast();
       "pivot": test_pivot();
       "sparse": test_sparse();
+      "late": test_late();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/niamey_tb_tests.svh b/tb/niamey_tb_tests.svh
--- a/tb/niamey_tb_tests.svh
+++ b/tb/niamey_tb_tests.svh
@@ -33,6 +33,19 @@
 
   // workload
 
+  // every figure is read once it is taken; LARGEST is cleared with no strobes between the first two
+  task automatic workload_turnaround(int cpis);
+    logic [31:0] seen;
+    check_turnaround("before the first CPI", seen);
+    for (int i = 0; i < cpis; i++) begin
+      check_figures(i + 1, $sformatf("after workload CPI %0d", i));
+      if (i == 0) begin
+        clear_turnaround(32'h0, 4'h0);
+        check_turnaround("after a clear in mid-traffic", seen);
+      end
+    end
+  endtask
+
   task automatic test_workload();
     int cpis;
     longint worst_turnaround;
@@ -55,7 +68,10 @@
     for (int i = 0; i < cpis; i++)
       expect_all(i % case_cpis);
     gate_reference(0, 8'hFF);
-    wait_outputs(cpis * 8192 + 16000, "workload");
+    fork
+      wait_outputs(cpis * 8192 + 16000, "workload");
+      workload_turnaround(cpis);
+    join
 
     worst_turnaround = 0;
     for (int c = 0; c < CHANNELS; c++)
@@ -104,7 +120,7 @@
   // registers
 
   task automatic check_reset_values(string what);
-    check_reg(ID, 32'h4E53_0100, '1, {what, " ID"});
+    check_reg(ID, 32'h4E53_0101, '1, {what, " ID"});
     check_reg(CHAN_ENABLE, 32'h0, '1, {what, " CHAN_ENABLE"});
     check_reg(PWR_SHIFT, 32'd16, '1, {what, " PWR_SHIFT"});
     check_reg(STALL_LIMIT, 32'd256, '1, {what, " STALL_LIMIT"});
@@ -114,6 +130,7 @@
     check_reg(CPI_IN, 32'h0, '1, {what, " CPI_IN"});
     check_reg(CPI_OUT, 32'h0, '1, {what, " CPI_OUT"});
     check_reg(POWER, 32'h0, '1, {what, " POWER"});
+    check_reg(TURNAROUND, 32'h0, '1, {what, " TURNAROUND"});
     for (int c = 0; c < CHANNELS; c++)
       check_reg(LOAD0 + 12'(4 * c), 32'h0, '1, $sformatf("%s LOAD%0d", what, c));
   endtask
@@ -413,8 +430,122 @@
     check_reg(STATUS, 32'h0, '1, "STATUS after the collision sweep");
   endtask
 
+  // channel 3 holds its tlast of each CPI for its own delay, so that the figures differ
+  task automatic hold_tlasts(int delays [], int limit);
+    longint start;
+    foreach (delays[i]) begin
+      src_hold_seq[3] = i;
+      src_hold_index[3] = CELLS - 1;
+      src_hold[3] = 1'b1;
+      start = cycle;
+      while (!src_at_hold(3) && cycle - start < limit)
+        @(posedge clk);
+      wait_cycles(delays[i]);
+      src_hold[3] = 1'b0;
+    end
+  endtask
+
+  // Reads and clears of TURNAROUND meet the edge at which a figure is taken, one trial a CPI. Reads go
+  // where the update edge is a clk_axil edge and the figure is a new maximum, so that a mix of the two
+  // sides would show in both fields.
+  task automatic registers_turnaround();
+    int delays [] = '{0, 24, 48, 8, 72, 16, 96, 33};
+    bit reads [] = '{0, 1, 0, 0, 0, 0, 1, 0};
+    int aims [] = '{0, -2, -6, 6, 0, 4, 0, 2};
+    logic [31:0] data [] = '{0, 0, 32'hFFFF_FFFF, 32'h0, 32'h1234_5678, 32'h0000_FFFF, 0, 32'hFFFF_0000};
+    logic [3:0] strobes [] = '{0, 0, 4'hF, 4'h0, 4'h1, 4'hC, 0, 4'h3};
+    logic [31:0] seen;
+    longint update;
+    longint target;
+    bit aligned;
+    bit met;
+    longint offset [$];
+    bit kept [$];
+    longint boundary;
+    bit seen_kept;
+    bit seen_cleared;
+    string side;
+
+    // the collision sweep above leaves the reference's CPI number far ahead of the channels'
+    reset_and_wake();
+    check_turnaround("after reset", seen);
+    configure(8'hFF);
+    start_sources(delays.size());
+    for (int i = 0; i < delays.size(); i++)
+      expect_all(i % case_cpis);
+    fork
+      hold_tlasts(delays, 40000);
+    join_none
+    gate_reference(0, 8'hFF);
+
+    met = 1'b0;
+    for (int i = 0; i < delays.size(); i++) begin
+      while (bursts_begun < i + 1)
+        @(posedge clk);
+      update = burst_begun_at + CELLS;
+      aligned = ((update - cycle) % 2 == 0) == (phase_mid === 1'b1);
+      target = update + aims[i] + (aligned ? 0 : 1);
+
+      // a read accepted at target
+      if (reads[i]) begin
+        wait_until(target - 3);
+        check_turnaround($sformatf("read accepted %0d cycles from the edge that takes CPI %0d", target - update, i),
+                         seen);
+        if (aligned && axil_read_accept <= update && cycle - 1 >= update)
+          met = 1'b1;
+        side = seen === turnaround_before ? "the value before it" : "the figure";
+        note($sformatf("a read accepted %0d cycles from the edge that takes a figure returns %s",
+                       axil_read_accept - update, side));
+        check_figures(i + 1, $sformatf("after CPI %0d", i));
+        continue;
+      end
+
+      // a clear whose response comes at target
+      if (i > 0) begin
+        wait_until(target - 7);
+        clear_turnaround(data[i], strobes[i]);
+      end
+      check_figures(i + 1, $sformatf("after CPI %0d", i));
+      if (i > 0) begin
+        offset.push_back(axil_write_response - update);
+        kept.push_back(turnaround_model[31:16] != 16'h0);
+        side = kept[kept.size() - 1] ? "keeps" : "clears";
+        note($sformatf("a clear answered %0d cycles from the edge that takes a figure %s LARGEST",
+                       offset[offset.size() - 1], side));
+        if (turnaround_model[31:16] != 16'h0 && turnaround_model[31:16] != turnaround_model[15:0])
+          fail($sformatf("LARGEST is %0d after a clear met CPI %0d's figure %0d", turnaround_model[31:16], i,
+                         turnaround_model[15:0]));
+      end
+    end
+    wait_outputs(8192 + 16000, "turnaround sweep");
+
+    if (!met)
+      fail("no read of TURNAROUND was taken across the edge at which a figure is taken");
+    seen_kept = 1'b0;
+    seen_cleared = 1'b0;
+    boundary = -1000;
+    for (int i = 0; i < offset.size(); i++) begin
+      if (kept[i])
+        seen_kept = 1'b1;
+      else
+        seen_cleared = 1'b1;
+      for (int j = 0; j < offset.size(); j++)
+        if (offset[j] > offset[i] && kept[j] && !kept[i])
+          fail($sformatf("LARGEST cleared by a write answered %0d cycles from the figure but kept by one answered %0d cycles from it",
+                         offset[i], offset[j]));
+      if (kept[i] && offset[i] > boundary)
+        boundary = offset[i];
+    end
+    if (!seen_kept || !seen_cleared)
+      fail($sformatf("the clear and figure sweep did not cross (kept %0b, cleared %0b)", seen_kept, seen_cleared));
+    note($sformatf("LARGEST takes the figure after a clear answered up to %0d cycles after the edge that takes it",
+                   boundary));
+    check_idle_status("turnaround sweep");
+    check_counters(delays.size(), "turnaround sweep");
+  endtask
+
   task automatic test_registers();
-    logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h064,
+    logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h064,
                                    12'h100, 12'h400, 12'h800, 12'hFFC};
 
     load_case(case_argument("workload"));
@@ -434,7 +565,7 @@
       axil_write(unmapped[i], 32'hFFFF_FFFF);
     foreach (unmapped[i])
       check_reg(unmapped[i], 32'h0, '1, "unmapped");
-    for (logic [11:0] addr = 12'h000; addr < 12'h028; addr += 12'd4)
+    for (logic [11:0] addr = 12'h000; addr <= TURNAROUND; addr += 12'd4)
       if (addr != CHAN_ENABLE && addr != PWR_SHIFT && addr != STALL_LIMIT)
         axil_write(addr, 32'hFFFF_FFFF);
     check_reset_values("after writes to read-only, W1C and unmapped addresses");
@@ -452,12 +583,14 @@
 
     axil_write(LOAD0 + 12'd12, 32'h0);
     check_reset_values("at the end");
+    registers_turnaround();
   endtask
 
   // resets
 
   task automatic reset_with_access(int offset, bit is_write);
     logic [31:0] value;
+    logic [31:0] seen;
     longint released;
     longint accepted;
     int edges;
@@ -515,6 +648,7 @@
       fail($sformatf("access waiting through a reset accepted %0d cycles after rst_n rose", accepted - released));
     check_reg(CHAN_ENABLE, 32'h0, '1, $sformatf("CHAN_ENABLE after a reset %0d cycles into a %s", offset,
                                                  is_write ? "write" : "read"));
+    check_turnaround($sformatf("after a reset %0d cycles into an access", offset), seen);
   endtask
 
   task automatic test_reset();
@@ -523,6 +657,7 @@
     longint opened;
     longint start;
     logic [31:0] value;
+    logic [31:0] seen;
     int stop_cell;
     int late;
 
@@ -556,8 +691,9 @@
     while (!rvalid_mid && cycle - released < 40)
       axil_edge();
     s_axil_rready <= 1'b0;
-    if (rdata_mid !== 32'h4E53_0100)
+    if (rdata_mid !== 32'h4E53_0101)
       fail($sformatf("ID read after the first reset: %08h", rdata_mid));
+    check_turnaround("after the first reset", seen);
     wait_ack(1'b0, 200, "wake after the first reset", took);
     opened = cycle;
     note($sformatf("sns_iso_ack falls %0d cycles after rst_n rises", cycle - released));
@@ -591,6 +727,7 @@
     if (cycle - released < 36)
       fail($sformatf("partitions released %0d cycles after rst_n, expected at least 36", cycle - released));
     check_reg(POWER, 32'h0, '1, "POWER after both resets");
+    check_turnaround("after both resets", seen);
 
     // rst_n while a request is held: the block stays off
     sns_iso_en = 1'b1;
@@ -600,6 +737,7 @@
     if (ack_mid !== 1'b1)
       fail("sns_iso_ack low after rst_n with sns_iso_en high");
     check_reg(POWER, 32'h0000_0037, 32'h0000_0077, "POWER in OFF after rst_n with sns_iso_en high");
+    check_turnaround("after rst_n with sns_iso_en high", seen);
     sns_iso_en = 1'b0;
     wait_ack(1'b0, 200, "release after rst_n with sns_iso_en high", took);
 
@@ -636,6 +774,7 @@
     #(($urandom % 900) * 1ps);
     rst_n = 1'b1;
     wait_ack(1'b0, 200, "wake after the mid-traffic reset", took);
+    check_turnaround("after the mid-traffic reset", seen);
     check_reset_values("after the mid-traffic reset");
 
     // channel 7 starts late, so its first tlast follows the reference's and it joins at CPI 2
@@ -651,6 +790,8 @@
     wait_cycles(late);
     src_run[7] = 1'b1;
     gate_reference(2, 8'hFF);
+    check_figures(0, "two CPIs after the mid-traffic reset");
+    check_figures(1, "after CPI 0 of the run after the mid-traffic reset");
     wait_outputs(3 * 8192 + 16000, "after the mid-traffic reset");
     if (!(burst_count[7] == 3 && burst_cpi[7][0] == 0 && burst_cpi[7][1] == 1)
         && !(burst_count[7] == 1 && burst_cpi[7][0] == 2))
@@ -659,6 +800,11 @@
     note($sformatf("channel 7, %0d cycles late after reset, gives %0d CPIs", late, burst_count[7]));
     check_idle_status("after the mid-traffic reset");
     check_counters(3, "after the mid-traffic reset");
+    check_figures(3, "after the run that follows the mid-traffic reset");
+
+    // rst_n clears the figures
+    drive_reset(16);
+    check_turnaround("after a reset with figures held", seen);
   endtask
 
   // power sequence
@@ -724,6 +870,7 @@
       fail("sns_iso_ack rises before every residual of the closed CPIs is out");
     inputs_closed = 1'b0;
     check_reg(POWER, 32'h0000_0037, 32'h0000_0077, "POWER in OFF");
+    check_figures(2, "in OFF after CPIs 0 and 1 drained");
 
     // the rail drops and returns while the request holds
     quiet_outputs = 1'b1;
@@ -742,6 +889,7 @@
     if (cycle - start < 36)
       fail($sformatf("clamps open %0d cycles after sns_iso_en falls, expected at least 36", cycle - start));
     check_reg(POWER, 32'h0, '1, "POWER after recovery");
+    check_figures(2, "after the rail returns");
 
     // the channels drop the rest of CPI 2 and join at CPI 3
     expect_all(3 % case_cpis);
@@ -759,6 +907,7 @@
       fail("sns_iso_ack rises before every residual of CPI 3 is out");
     inputs_closed = 1'b0;
     wait_open("recovery after a withdrawn request");
+    check_figures(3, "after CPI 3 drained for a withdrawn request");
 
     // a request acknowledged and then withdrawn with the rail up
     wait_cycles(50);
@@ -770,6 +919,7 @@
     sns_iso_en = 1'b0;
     wait_open("recovery after an acknowledged request");
     check_reg(POWER, 32'h0, '1, "POWER back in RUN");
+    check_figures(3, "after a request acknowledged and withdrawn");
 
     // the block works again: CPI 4 is dropped, CPI 5 is processed
     expect_all(5 % case_cpis);
@@ -777,6 +927,7 @@
     wait_outputs(8192 + 16000, "after the power cycles");
     check_idle_status("after the power cycles");
     check_counters(4, "after the power cycles");
+    check_figures(4, "after the power cycles");
   endtask
 
   // join: stalls, time-outs, leaving and rejoining
@@ -847,9 +998,13 @@
     src_hold[5] = 1'b0;
     wait_cycles(1000);
     axil_write(CHAN_ENABLE, 32'hFF);
+    check_figures(1, "after CPI 0 of the stall run");
 
     // both join at CPI 3; CPI 2 is not held back by them
+    // channel 2 is still a member of CPI 1, and CPI 2 has neither channel, so it solves two fewer
     gate_reference(3, 8'hFF);
+    check_figures(2, "after CPI 1, which channel 2 left after its close");
+    check_figures(3, "after CPI 2, without channels 2 and 5");
     wait_outputs(8192 + 16000, "stall");
     for (int c = 0; c < CHANNELS; c++)
       for (int j = 0; j < burst_count[c]; j++)
@@ -858,6 +1013,7 @@
                          burst_last[c][j] - last_in[REFERENCE][2]));
     check_idle_status("after the stalls");
     check_counters(4, "after the stalls");
+    check_figures(4, "after CPI 3, which channels 2 and 5 rejoined");
   endtask
 
   // framing errors on channels, and a channel disabled and enabled in mid-CPI
@@ -897,6 +1053,7 @@
     check_reg(STATUS, 32'h0000_004A, '1, "STATUS at the end");
     check_reg(OVERRUN, 32'h0, '1, "OVERRUN");
     check_counters(4, "framing");
+    check_figures(4, "after the framing errors");
   endtask
 
   // framing errors on the reference
@@ -929,6 +1086,7 @@
     check_reg(STATUS, 32'h0000_0100, '1, "STATUS at the end");
     check_reg(OVERRUN, 32'h0, '1, "OVERRUN");
     check_counters(1, "reference framing");
+    check_figures(1, "after the framing errors on the reference");
   endtask
 
   // sources that offer a cell every cycle
@@ -953,14 +1111,17 @@
     check_idle_status("fast sources");
     check_pivots(expected_pivots(0, 3), "fast sources");
     check_counters(3, "fast sources");
+    check_figures(3, "fast sources");
   endtask
 
   // failed pivots
 
   task automatic pivot_case(string name);
     logic [7:0] flags;
+    logic [31:0] seen;
     load_case(name);
     reset_and_wake();
+    check_turnaround({name, " after reset"}, seen);
     configure(8'hFF);
     start_sources(case_cpis);
     for (int i = 0; i < case_cpis; i++)
@@ -977,6 +1138,7 @@
     check_pivots(8'h00, {name, " after clearing"});
     check_idle_status(name);
     check_counters(case_cpis, name);
+    check_figures(case_cpis, name);
   endtask
 
   task automatic test_pivot();
@@ -1030,3 +1192,73 @@
     check_pivots(expected_pivots(0, 2), "sparse");
     check_counters(2, "sparse");
   endtask
+
+  // The two ends of the start rule and the saturation of TURNAROUND (Niamey-SIC interface, Turnaround
+  // register), with the time-out off. In CPI 0 the reference's tlast symbol waits until every member's
+  // tlast cell has been taken, so the CPI starts at the reference. In CPI 1 channel 3 holds its tlast
+  // cell for LATE_HOLD cycles, so the first member's tlast comes more than 65,535 cycles before the
+  // CPI's last residual and both fields saturate. CPI 2 is plain, and a write then clears LARGEST.
+
+  localparam int REFERENCE_LATE = 300;
+  localparam int LATE_HOLD = 70000;
+
+  task automatic test_late();
+    longint members_last;
+    longint held;
+
+    load_case(case_argument("workload"));
+    reset_and_wake();
+    configure(8'hFF);
+    axil_write(STALL_LIMIT, 32'h0);
+    start_sources(3);
+    for (int i = 0; i < 3; i++)
+      expect_all(i % case_cpis);
+
+    // CPI 0: the reference's last symbol after the members' last cells
+    gate_reference(0, 8'hFF);
+    src_hold_seq[REFERENCE] = 0;
+    src_hold_index[REFERENCE] = CELLS - 1;
+    src_hold[REFERENCE] = 1'b1;
+    for (int c = 0; c < CHANNELS; c++)
+      wait_taken(c, 0, CELLS - 1, 20000, "a member's tlast cell while the reference holds its tlast symbol");
+    wait_cycles(REFERENCE_LATE);
+    src_hold[REFERENCE] = 1'b0;
+    wait_taken(REFERENCE, 0, CELLS - 1, 1000, "the reference's tlast symbol after its hold");
+    members_last = -1;
+    for (int c = 0; c < CHANNELS; c++)
+      if (last_count[c] < 1)
+        fail($sformatf("late: no tlast cell of CPI 0 on channel %0d", c));
+      else if (last_in[c][0] > members_last)
+        members_last = last_in[c][0];
+    if (last_count[REFERENCE] < 1)
+      fail("late: no tlast symbol of CPI 0 on the reference");
+    else if (last_in[REFERENCE][0] < members_last + REFERENCE_LATE)
+      fail($sformatf("late: the reference's tlast of CPI 0 at cycle %0d does not follow the members' last at %0d by %0d cycles",
+                     last_in[REFERENCE][0], members_last, REFERENCE_LATE));
+
+    // CPI 1: channel 3's tlast cell held past the register's range
+    gate_reference(1, 8'hFF);
+    src_hold_seq[3] = 1;
+    src_hold_index[3] = CELLS - 1;
+    src_hold[3] = 1'b1;
+    held = cycle;
+    while (!src_at_hold(3) && cycle - held < 20000)
+      @(posedge clk);
+    if (!src_at_hold(3))
+      fail("late: channel 3 did not reach its tlast cell of CPI 1");
+    held = cycle;
+    check_figures(1, "after CPI 0, whose reference tlast came last");
+    wait_until(held + LATE_HOLD);
+    src_hold[3] = 1'b0;
+
+    gate_reference(2, 8'hFF);
+    check_figures(2, "after CPI 1, whose first member's tlast came over 65,535 cycles before its end");
+    if (turnaround_model !== 32'hFFFF_FFFF)
+      fail($sformatf("late: CPI 1 gives %s, not a saturated figure", turnaround_text(turnaround_model)));
+    check_figures(3, "after CPI 2, below the saturated LARGEST");
+    clear_turnaround(32'h0, 4'hF);
+    check_figures(3, "after a write to TURNAROUND that clears a saturated LARGEST");
+    wait_outputs(8192 + 16000, "late");
+    check_idle_status("late");
+    check_counters(3, "late");
+  endtask
