Status acknowledge held high during a ring reset, so that MROWS and VOPS
never take a snapshot loaded before the release (rtl/cfg_ring.sv). The
statusring test reads both registers across ring resets of 1 to 40 ring
cycles. The model takes the status age bound and the time zero may be
read after a ring reset from the clock periods, and the bench takes the
ring period as +ring_period_ns (10 ns by default).

--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=hazard",
       "+test=core_reset,reload",
       "+test=statusreset",
-      "+test=ring_reset",
+      "+test=ring_reset,statusring",
       "+test=ring,ringchain",
       "+test=tiles",
       "+test=timing,aging",
--- a/model/apricot_model_pkg.sv
+++ b/model/apricot_model_pkg.sv
@@ -6,13 +6,9 @@
   // in its input register or waiting for its bank, so its target becomes unknown.
   localparam int DROP_WINDOW = 64;
 
-  // snapshot age for MROWS and VOPS, about two round trips of the status crossing
-  localparam realtime STATUS_WINDOW_NS = 120.0;
-
   // Time from the first clk edge that samples rst_n low until this long after
   // the last one is a core reset, and does not count towards a snapshot's age.
   localparam realtime CORE_RESET_TAIL_NS = 80.0;
-  localparam realtime STATUS_ZERO_NS = 200.0;
 
   typedef logic [255:0] row_t;
 
@@ -74,6 +70,11 @@
   int unsigned  status_seen_count [2];
   realtime      ring_release_time;
 
+  // snapshot age for MROWS and VOPS (10 ring_clk plus 10 clk periods), and
+  // the time after a ring reset within which they may still read zero
+  realtime      status_window_ns;
+  realtime      status_zero_ns;
+
   // ring registers
   logic       clk_on;
   logic [2:0] age_limit;
@@ -102,7 +103,7 @@
     realtime point;
     realtime left;
     point = read_time;
-    left = STATUS_WINDOW_NS;
+    left = status_window_ns;
     for (int i = reset_spans.size() - 1; i >= 0; i--) begin
       realtime finish;
       if (reset_spans[i].start >= point)
@@ -120,7 +121,7 @@
   // room for reads that are judged a ring cycle after they execute.
   function automatic void prune_status(realtime now);
     realtime oldest;
-    oldest = status_cutoff(now - STATUS_WINDOW_NS);
+    oldest = status_cutoff(now - status_window_ns);
     while (status_history.size() > 2 && status_history[1].start < oldest)
       void'(status_history.pop_front());
     while (reset_spans.size() > 1 && reset_spans[0].finish < oldest)
@@ -150,7 +151,9 @@
     reset_spans.push_back(span);
   endfunction
 
-  function automatic void init(realtime now);
+  function automatic void init(realtime now, real clk_period_ns, real ring_period_ns);
+    status_window_ns = 10.0 * ring_period_ns + 10.0 * clk_period_ns;
+    status_zero_ns = 12.0 * ring_period_ns;
     for (int r = 0; r < REGISTERS; r++) begin
       contents[r] = '0;
       known[r] = 1'b0;
@@ -368,6 +371,9 @@
     int  best_epoch;
     int unsigned best_count;
     realtime cutoff;
+    // a ring reset clears both registers until the first snapshot after it
+    if (value == 8'h00 && now - ring_release_time <= status_zero_ns)
+      return "";
     k = addr - 2;
     cutoff = status_cutoff(now);
     found = 1'b0;
@@ -396,8 +402,6 @@
       status_seen_count[k] = best_count;
       return "";
     end
-    if (value == 8'h00 && now - ring_release_time < STATUS_ZERO_NS)
-      return "";
     return $sformatf("%s read %0d, which the counter did not hold since %0.2f ns or is older than the previous read (%0d)",
                      addr == 2'd2 ? "MROWS" : "VOPS", value, cutoff, status_seen_count[k] % 256);
   endfunction
--- a/rtl/cfg_ring.sv
+++ b/rtl/cfg_ring.sv
@@ -149,9 +149,11 @@
     .q  (status_sync)
   );
 
+  // A ring reset holds the acknowledge high, so that the core withdraws a request made before
+  // or during the reset and loads a fresh snapshot once the acknowledge falls after the release.
   always_ff @(posedge ring_clk) begin
     if (ring_rst_q) begin
-      status_ack <= 1'b0;
+      status_ack <= 1'b1;
       mrows_q <= 8'd0;
       vops_q <= 8'd0;
     end else begin
--- a/tb/apricot_tb.sv
+++ b/tb/apricot_tb.sv
@@ -4,6 +4,7 @@
   // clocks, resets and scan
 
   real         period_ns;
+  real         ring_period_ns;
   logic        clk;
   logic        ring_clk;
   logic        rst_n;
@@ -1128,7 +1129,7 @@
         fail("ring frames not sent");
     end
     // the last frame leaves the node one ring cycle later, two more when chained
-    run_cycles(int'((ring_chained ? 45.0 : 25.0) / period_ns) + 1);
+    run_cycles(int'((ring_chained ? 4.5 : 2.5) * ring_period_ns / period_ns) + 1);
   endtask
 
   function automatic logic [15:0] ring_frame(bit write, int addr, int data, int hop = 0, bit done = 1'b0);
@@ -1698,7 +1699,7 @@
     ring_send(ring_frame(1, 0, 8'h01));
     ring_send(ring_frame(1, 1, 8'h00));
     ring_flush();
-    run_cycles(int'(100.0 / period_ns) + 1);
+    run_cycles(int'(10.0 * ring_period_ns / period_ns) + 1);
 
     for (int pass = 0; pass < 4; pass++) begin
       int length;
@@ -1716,7 +1717,7 @@
         rst_drive = 1'b1;
 
         // the reload reaches the core within ten ring cycles
-        run_cycles(int'(100.0 / period_ns) + 1);
+        run_cycles(int'(10.0 * ring_period_ns / period_ns) + 1);
         ring_send(ring_frame(0, 0, $urandom));
         ring_send(ring_frame(0, 1, $urandom));
         ring_flush();
@@ -1926,7 +1927,7 @@
       ring_flush();
 
       // a write reaches the core within ten ring cycles
-      run_cycles(int'(100.0 / period_ns) + 1);
+      run_cycles(int'(10.0 * ring_period_ns / period_ns) + 1);
 
       for (int offset = 0; offset < 4; offset++) begin
         for (int trial = 0; trial < 2; trial++) begin
@@ -2443,6 +2444,39 @@
     ring_flush();
   endtask
 
+  // Ring resets of 1 to 40 ring cycles while 16-row tiles and one-source
+  // vector operations keep both counters moving, with MROWS and VOPS read
+  // back to back throughout. No read may be older than the status bound,
+  // and zero is allowed only for a short time after each release.
+  task automatic test_statusring();
+    init_registers(0, REGISTERS);
+    drain("status setup");
+    traffic = quiet_traffic();
+    traffic.issue_pct = 100;
+    traffic.vop_pct = 100;
+    traffic.mop_pct = 100;
+    traffic.min_nsrc = 1;
+    traffic.max_nsrc = 1;
+    traffic.min_rows = 15;
+    traffic.max_rows = 15;
+    traffic.mop_outstanding_max = 2;
+    ring_poll_status = 1'b1;
+    watchdog_cycles = 80000;
+    for (int length = 1; length <= 40; length++) begin
+      run_cycles(150 + $urandom_range(100));
+      ring_reset_pulse(length);
+      run_cycles(300);
+    end
+
+    drain("status traffic");
+    run_cycles(200);
+    ring_poll_status = 1'b0;
+    ring_flush();
+    for (int n = 0; n < 4; n++)
+      ring_send(ring_frame(0, 2 + n % 2, $urandom));
+    ring_flush();
+  endtask
+
   // Every beat carries a tile, so the matrix queue fills and vector
   // operations on later beats wait behind it.
   task automatic test_fullqueue();
@@ -2495,6 +2529,8 @@
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.176;
+    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
+      ring_period_ns = 10.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random";
     if (!$value$plusargs("seed=%d", seed))
@@ -2586,7 +2622,7 @@
     after_expect_data = '0;
     ring_in_valid = 1'b0;
     ring_in_data = '0;
-    init(0.0);
+    init(0.0, period_ns, ring_period_ns);
     drive();
 
     fork
@@ -2600,9 +2636,9 @@
         #3.37;
         forever begin
           ring_clk = 1'b1;
-          #5.0;
+          #(ring_period_ns / 2.0);
           ring_clk = 1'b0;
-          #5.0;
+          #(ring_period_ns / 2.0);
         end
       end
     join_none
@@ -2646,6 +2682,7 @@
           "wbissue":     test_wbissue();
           "ringchain":   test_ringchain();
           "statusreset": test_statusreset();
+          "statusring":  test_statusring();
           "fullqueue":   test_fullqueue();
           default:       fail($sformatf("unknown test %s", name));
         endcase
