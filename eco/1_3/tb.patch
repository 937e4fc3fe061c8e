Release 1.3 bench: the core-side ports are judged 2 ns into every core reset, before its first core_clk edge
where none comes between.

--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -46,6 +46,7 @@
 
   // Drive inputs a nanosecond after each edge, so that no clock path inside the engine can see them early
   localparam real DRIVE_DELAY = 1.0;
+  localparam real CORE_RESET_CHECK_NS = 2.0;
   string test_name = "workload";
   int seed = 1;
   real core_period = 8.333;
@@ -87,6 +88,8 @@
   int cancel_count = 0;
   int abort_completions = 0;
   int reset_count = 0;
+  int core_reset_checks = 0;
+  int core_reset_checks_before_edge = 0;
   int junk_taken = 0;
   bit [21:0] next_address = 22'h000100;
   int unsigned random_state = 32'h1234_5678;
@@ -203,6 +206,8 @@
              model.pass_count, model.busy_count, abort_completions, model.ambiguous_total);
     $display("%0.1f ns %s: %0d sectors rewritten, %0d image sectors, %0d fetched, %0d resets, %0d cancels, %0d stray words taken",
              $realtime, test_name, sectors_written, image_sectors, fetch_sectors, reset_count, cancel_count, junk_taken);
+    $display("%0.1f ns %s: core-side ports judged %0.1f ns into %0d core resets, %0d of them before the first core_clk edge",
+             $realtime, test_name, CORE_RESET_CHECK_NS, core_reset_checks, core_reset_checks_before_edge);
     if (visible_count > 0) $display("FIGURE commit_visible_cycles %0d", visible_max);
     else bench_fail("no isolated commit was measured");
     if (contended_count > 0) $display("FIGURE commit_contended_cycles %0d", contended_max);
@@ -1344,6 +1349,7 @@
     if (core) begin
       core_rst_n = 0;
       core_reset_epoch++;
+      check_core_reset_ports();
       first_beat_due = 1;
       model.reset_core();
       completion_beats.delete();
@@ -1388,6 +1394,29 @@
     end
   endtask
 
+  // Check the core-side ports 2 ns into a core reset, whether or not a core_clk edge came between
+  //
+  // The wait is split in two, so that the netlist forms, which pass a reset through a gate only when they
+  // are next evaluated, have a time step of their own in which to do it.
+  task automatic check_core_reset_ports();
+    fork
+      begin
+        automatic int epoch = core_reset_epoch;
+        automatic realtime asserted = $realtime;
+        #(CORE_RESET_CHECK_NS / 2.0);
+        #(CORE_RESET_CHECK_NS / 2.0);
+        if (!core_rst_n && core_reset_epoch == epoch) begin
+          core_reset_checks++;
+          if (core_edge_time < asserted) core_reset_checks_before_edge++;
+          if (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid)
+            bench_fail($sformatf("core reset %0.1f ns old: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b",
+                                 CORE_RESET_CHECK_NS, bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid,
+                                 bm_img_tvalid));
+        end
+      end
+    join_none
+  endtask
+
   // Assert resets for their minimum length
   task automatic pulse_reset(bit core, bit chan, real length_ns = 150.0);
     $display("%0.1f ns %s: reset core %b channel %b for %0.1f ns", $realtime, test_name, core, chan, length_ns);
