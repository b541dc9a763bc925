Both crossing handshakes stay in step across a reset of either side. The
ring side of both stays in reset one ring_clk edge longer than the other
ring registers (rtl/cfg_ring.sv), and the core's configuration acknowledge
has no reset (rtl/cfg_sync.sv). The statusphase test applies one-cycle ring
resets at every phase of the status handshake and fails when two snapshots
arrive fewer than six ring cycles apart, and the model no longer matches a
status read to a value that the counter held only before the last ring
release.

--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=hazard",
       "+test=core_reset,reload",
       "+test=statusreset",
-      "+test=ring_reset,statusring",
+      "+test=ring_reset,statusring,statusphase",
       "+test=ring,ringchain",
       "+test=tiles",
       "+test=timing,aging",
--- a/model/apricot_model_pkg.sv
+++ b/model/apricot_model_pkg.sv
@@ -376,6 +376,9 @@
       return "";
     k = addr - 2;
     cutoff = status_cutoff(now);
+    // nor a value that the counter held only before the last ring release
+    if (cutoff < ring_release_time)
+      cutoff = ring_release_time;
     found = 1'b0;
     best_epoch = 0;
     best_count = 0;
--- a/rtl/cfg_ring.sv
+++ b/rtl/cfg_ring.sv
@@ -16,6 +16,8 @@
 );
 
   logic        ring_rst_q;
+  logic        ring_rst_qq;
+  logic        handshake_rst;
   logic        clear;
   logic        accept;
 
@@ -46,8 +48,16 @@
   // ring reset capture
   always_ff @(posedge ring_clk) begin
     ring_rst_q <= ~ring_rst_n;
+    ring_rst_qq <= ring_rst_q;
   end
 
+  // The two crossing handshakes stay in reset one ring edge longer than the
+  // other ring registers. A reset forces the ring side's request low and its
+  // status acknowledge high, and the core reacts to that within a ring
+  // cycle; the extra edge keeps the ring side from acting on a synchronizer
+  // sample taken before the core could have reacted.
+  assign handshake_rst = ring_rst_q | ring_rst_qq;
+
   assign clear = ~ring_rst_n | ring_rst_q;
   assign accept = ring_in_valid & ~clear;
 
@@ -126,7 +136,7 @@
   // The level costs at most one extra send.
 
   always_ff @(posedge ring_clk) begin
-    if (ring_rst_q) begin
+    if (handshake_rst) begin
       pending_q <= 1'b1;
       cfg_req <= 1'b0;
     end else begin
@@ -152,7 +162,7 @@
   // A ring reset holds the acknowledge high, so that the core withdraws a request made before
   // or during the reset and loads a fresh snapshot once the acknowledge falls after the release.
   always_ff @(posedge ring_clk) begin
-    if (ring_rst_q) begin
+    if (handshake_rst) begin
       status_ack <= 1'b1;
       mrows_q <= 8'd0;
       vops_q <= 8'd0;
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -35,12 +35,11 @@
 
   assign capture = req_sync & ~cfg_ack;
 
+  // The acknowledge has no reset. A core reset that cleared it while the ring side still held
+  // its request would give that request a second acknowledge after the release, which the
+  // ring side could take for the acknowledge of its next send.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      cfg_ack <= 1'b0;
-    end else begin
-      cfg_ack <= req_sync;
-    end
+    cfg_ack <= req_sync;
   end
 
   // shadow copy, reloaded after every core reset
--- a/tb/apricot_tb.sv
+++ b/tb/apricot_tb.sv
@@ -246,8 +246,21 @@
   int          ring_frames_checked;
   int          ring_status_checked;
   bit          ring_poll_status;
+  bit          ring_poll_vops;
   logic [1:0]  ring_poll_addr;
 
+  // status snapshot arrivals, seen as VOPS changing between consecutive reads
+  bit          arrival_checking;
+  string       arrival_context;
+  int          arrival_count;
+  bit          arrival_seen;
+  realtime     arrival_time;
+  logic [7:0]  arrival_value;
+  realtime     arrival_closest;
+  bit          vops_read_valid;
+  realtime     vops_read_time;
+  logic [7:0]  vops_read_value;
+
   // models of the nodes beside the block
   ring_node_t  before_node;
   ring_node_t  after_node;
@@ -850,7 +863,7 @@
         item.data = random_frame();
       end else if (ring_poll_status) begin
         item.valid = 1'b1;
-        item.data = ring_frame(0, ring_poll_addr, $urandom);
+        item.data = ring_frame(0, ring_poll_vops ? 3 : ring_poll_addr, $urandom);
         ring_poll_addr = ring_poll_addr == 2 ? 3 : 2;
       end
     end else begin
@@ -869,6 +882,27 @@
                      name, out_valid, out_data, expect_valid, expect_data));
   endfunction
 
+  // A round trip of the status handshake is at least six ring cycles, so
+  // snapshots arrive no closer than that. Reads on either side of a ring
+  // reset are never consecutive, which keeps its clear to zero out of the count.
+  function automatic void note_vops_read(logic [7:0] value, realtime now);
+    if (vops_read_valid && now - vops_read_time < 1.5 * ring_period_ns && value != vops_read_value) begin
+      if (arrival_checking && arrival_seen && now - arrival_time < 5.5 * ring_period_ns)
+        fail($sformatf("status snapshots arrived %0d ring cycles apart, at least 6 expected (VOPS read %0d at %0.3f ns, then %0d at %0.3f ns, %s)",
+                       int'((now - arrival_time) / ring_period_ns), arrival_value, arrival_time, value, now,
+                       arrival_context));
+      if (arrival_checking && arrival_seen && now - arrival_time < arrival_closest)
+        arrival_closest = now - arrival_time;
+      arrival_seen = 1'b1;
+      arrival_time = now;
+      arrival_value = value;
+      arrival_count++;
+    end
+    vops_read_valid = 1'b1;
+    vops_read_time = now;
+    vops_read_value = value;
+  endfunction
+
   always @(posedge ring_clk) begin
     bit status_read;
     bit executed;
@@ -898,6 +932,8 @@
           if (problem != "")
             fail(problem);
           ring_status_checked++;
+          if (ring_expect_data[9:8] == 2'd3)
+            note_vops_read(ring_out_data[7:0], ring_exec_time);
         end else if (ring_out_data !== ring_expect_data) begin
           fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_data));
         end
@@ -913,6 +949,7 @@
       ring_reset();
       before_node = ring_node_reset();
       after_node = ring_node_reset();
+      vops_read_valid = 1'b0;
     end else if (ring_low_1) begin
       ring_released($realtime);
     end else begin
@@ -2477,6 +2514,77 @@
     ring_flush();
   endtask
 
+  // One-cycle ring resets at every phase of the status handshake. Each one
+  // follows an observed snapshot arrival by 0 to 6 ring cycles plus an offset
+  // of core cycles, and the two clocks drift against each other, so the reset
+  // also meets the core's request at changing phases. Only VOPS is polled, so
+  // that each arrival is pinned to one ring edge.
+  task automatic test_statusphase();
+    int ring_cycle;
+    int rounds;
+    int arrivals;
+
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
+    ring_poll_vops = 1'b1;
+    ring_cycle = int'(ring_period_ns / period_ns);
+    run_cycles(20 * ring_cycle);
+
+    // each reset takes under 50 ring cycles
+    rounds = 3;
+    watchdog_cycles = 20000 + 7 * rounds * ring_cycle * 50 * ring_cycle;
+    arrival_context = "before the first ring reset";
+    arrival_closest = 1.0e9;
+    arrivals = arrival_count;
+    arrival_checking = 1'b1;
+    for (int k = 0; k <= 6; k++)
+      for (int round = 0; round < rounds; round++)
+        for (int offset = 0; offset < ring_cycle; offset++) begin
+          int      count;
+          int      waited;
+          realtime seen;
+
+          // next arrival
+          count = arrival_count;
+          waited = 0;
+          while (arrival_count == count) begin
+            step();
+            waited++;
+            if (waited > 20 * ring_cycle)
+              fail("no status snapshot arrived for 20 ring cycles");
+          end
+          seen = arrival_time;
+
+          run_cycles(k * ring_cycle + offset);
+          arrival_context = $sformatf("after a one-cycle ring reset requested %0d ring cycles and %0d core cycles after the arrival read at %0.3f ns",
+                                      k, offset, seen);
+          ring_reset_pulse(1);
+          run_cycles(16 * ring_cycle);
+        end
+    arrival_checking = 1'b0;
+    $display("%0d one-cycle ring resets, %0d snapshot arrivals, the closest %0d ring cycles apart",
+             7 * rounds * ring_cycle, arrival_count - arrivals, int'(arrival_closest / ring_period_ns));
+
+    drain("status traffic");
+    run_cycles(200);
+    ring_poll_status = 1'b0;
+    ring_poll_vops = 1'b0;
+    ring_flush();
+    for (int n = 0; n < 4; n++)
+      ring_send(ring_frame(0, 2 + n % 2, $urandom));
+    ring_flush();
+  endtask
+
   // Every beat carries a tile, so the matrix queue fills and vector
   // operations on later beats wait behind it.
   task automatic test_fullqueue();
@@ -2612,7 +2720,18 @@
     ring_frames_checked = 0;
     ring_status_checked = 0;
     ring_poll_status = 1'b0;
+    ring_poll_vops = 1'b0;
     ring_poll_addr = 2'd2;
+    arrival_checking = 1'b0;
+    arrival_context = "";
+    arrival_count = 0;
+    arrival_seen = 1'b0;
+    arrival_time = 0.0;
+    arrival_value = '0;
+    arrival_closest = 0.0;
+    vops_read_valid = 1'b0;
+    vops_read_time = 0.0;
+    vops_read_value = '0;
     ring_chained = 1'b0;
     before_node = ring_node_reset();
     after_node = ring_node_reset();
@@ -2683,6 +2802,7 @@
           "ringchain":   test_ringchain();
           "statusreset": test_statusreset();
           "statusring":  test_statusring();
+          "statusphase": test_statusphase();
           "fullqueue":   test_fullqueue();
           default:       fail($sformatf("unknown test %s", name));
         endcase
