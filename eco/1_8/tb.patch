Release 1.8 bench: the ports are judged in reset from the fifth edge of their own clock after the reset
falls and at the first three after it rises, and no port output may change between two edges of its clock.
+test=resume, +test=early_cached and +test=reset_ports cover the three port repairs and follow the runs
window, saturate and bubble. The model takes the outcome of an early word from the status when every
sector of the band read is cached.

--- a/design.json
+++ b/design.json
@@ -42,10 +42,10 @@
       "+test=reset_chan",
       "+test=reset_both",
       "+test=pressure",
-      "+test=window",
+      "+test=window +then=reset_ports",
       "+test=order",
-      "+test=saturate",
-      "+test=bubble"
+      "+test=saturate +then=resume",
+      "+test=bubble +then=early_cached"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/mce_ref_model.sv
+++ b/tb/mce_ref_model.sv
@@ -311,6 +311,12 @@
       else early_outcome = EARLY_DROPPED;
     endfunction
 
+    // Tell whether every sector of the band read is cached
+    function bit all_cached();
+      for (int index = 0; index < read_count; index++) if (extent_of(read_first + 16'(index)) < 0) return 0;
+      return 1;
+    endfunction
+
     // Give the merged word of a sector of the band read
     function bit [31:0] merged_word(bit [15:0] sector, int word);
       int position;
@@ -997,6 +1003,10 @@
         fail($sformatf("pass %0d band 0x%04h: %0d extents left, expected %0d", pass.number, pass.band, left_count,
                        pass.left_options[0]));
 
+      // Take the outcome of an early word from the status when no band word reaches the rewrite
+      if (pass.early_sent && pass.early_outcome == EARLY_UNKNOWN && pass.all_cached())
+        pass.early_outcome = status == CLEAN_OUT_OF_STEP ? EARLY_TAKEN : EARLY_DROPPED;
+
       // Check a pass whose band read was taken one word early
       if (pass.early_sent && pass.early_outcome == EARLY_UNKNOWN)
         fail($sformatf("pass %0d completed before its band data showed where the early word went", pass.number));
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -46,7 +46,6 @@
 
   // Drive inputs a nanosecond after each edge, so that no clock path inside the engine can see them early
   localparam real DRIVE_DELAY = 1.0;
-  localparam real CORE_RESET_CHECK_NS = 2.0;
   string test_name = "workload";
   int seed = 1;
   real core_period = 8.333;
@@ -88,8 +87,21 @@
   int cancel_count = 0;
   int abort_completions = 0;
   int reset_count = 0;
-  int core_reset_checks = 0;
-  int core_reset_checks_before_edge = 0;
+
+  // Reset entry and the port watch between clock edges
+  localparam int RESET_ENTRY_FIRST = 3;
+  localparam int RESET_ENTRY_EDGES = 4;
+  localparam int RESET_LEAVE_EDGES = 3;
+  int core_reset_judged = 0;
+  int chan_reset_judged = 0;
+  int core_resets_watched = 0;
+  int chan_resets_watched = 0;
+  bit core_watch_off = 0;
+  bit chan_watch_off = 0;
+  realtime core_change_time = 0;
+  realtime chan_change_time = 0;
+  string core_change_text = "";
+  string chan_change_text = "";
   int junk_taken = 0;
   bit [21:0] next_address = 22'h000100;
   int unsigned random_state = 32'h1234_5678;
@@ -180,6 +192,26 @@
   string early_dropped_edges = "";
   string early_caught_edges = "";
   int early_case_count = 0;
+  bit early_pass_next = 0;
+
+  // Port repair cases
+  bit cancel_held = 0;
+  bit cancel_release_due = 0;
+  bit cancel_release_now = 0;
+  int resume_lead = -1;
+  longint resume_accept_cycle = -1;
+  bit fetch_hold_later = 0;
+  int fetch_tail_beats = 0;
+  int fetch_tail_gap_percent = 0;
+  int fetch_crc_delay = 0;
+  int fetch_crc_waited = 0;
+  bit reset_case_armed = 0;
+  bit reset_case_core = 0;
+  bit reset_case_open = 0;
+  int reset_case_entry = -1;
+  int reset_case_transfers = 0;
+  int reset_case_late = 0;
+  bit [63:0] reset_case_beat = 0;
 
   // Random numbers
   function automatic int unsigned random_word();
@@ -221,8 +253,8 @@
              model.pass_count, model.busy_count, abort_completions, model.ambiguous_total);
     $display("%0.1f ns %s: %0d sectors rewritten, %0d image sectors, %0d fetched, %0d resets, %0d cancels, %0d stray words taken",
              $realtime, test_name, sectors_written, image_sectors, fetch_sectors, reset_count, cancel_count, junk_taken);
-    $display("%0.1f ns %s: core-side ports judged %0.1f ns into %0d core resets, %0d of them before the first core_clk edge",
-             $realtime, test_name, CORE_RESET_CHECK_NS, core_reset_checks, core_reset_checks_before_edge);
+    $display("%0.1f ns %s: ports judged in reset at %0d core_clk and %0d chan_clk edges, outputs watched between edges through %0d core and %0d channel resets",
+             $realtime, test_name, core_reset_judged, chan_reset_judged, core_resets_watched, chan_resets_watched);
     if (visible_count > 0) $display("FIGURE commit_visible_cycles %0d", visible_max);
     else bench_fail("no isolated commit was measured");
     if (contended_count > 0) $display("FIGURE commit_contended_cycles %0d", contended_max);
@@ -237,6 +269,52 @@
     forever #(core_period / 2.0) core_clk = ~core_clk;
   end
 
+  // Watch the port outputs between clock edges
+  //
+  // Every output leaves a register of its own clock, so it may change only at an edge of that clock, also when
+  // a reset is asserted. A change is judged at the next edge, since in one time step the outputs can settle
+  // before the edge's own bookkeeping. Scan mode clocks every register from scan_clk and leaves the reset
+  // synchronizers as shifted, so the watch stops from then until a reset has been judged.
+  always @(bm_cmd_ready, bm_cpl_valid, bm_cpl_data, bm_req_valid, bm_req_data, bm_fetch_tready, bm_img_tvalid,
+           bm_img_tdata, bm_img_tlast) begin
+    if ($realtime > core_edge_time && core_change_time <= core_edge_time) begin
+      core_change_time = $realtime;
+      core_change_text = $sformatf("cmd_ready %b cpl_valid %b cpl_data %016h req_valid %b req_data %016h fetch_tready %b img_tvalid %b img_tdata %08h img_tlast %b",
+                                   bm_cmd_ready, bm_cpl_valid, bm_cpl_data, bm_req_valid, bm_req_data, bm_fetch_tready,
+                                   bm_img_tvalid, bm_img_tdata, bm_img_tlast);
+    end
+  end
+
+  always @(fmt_rd_ready, fmt_wr_valid, fmt_wr_data, fmt_wr_last, fmt_abort) begin
+    if ($realtime > chan_edge_time && chan_change_time <= chan_edge_time) begin
+      chan_change_time = $realtime;
+      chan_change_text = $sformatf("rd_ready %b wr_valid %b wr_data %08h wr_last %b abort %b", fmt_rd_ready,
+                                   fmt_wr_valid, fmt_wr_data, fmt_wr_last, fmt_abort);
+    end
+  end
+
+  always @(posedge scan_mode) begin
+    core_watch_off = 1;
+    chan_watch_off = 1;
+  end
+
+  // Judge a change of the outputs since the last edge, at the next edge
+  task automatic core_watch_judge();
+    if (core_change_time > core_edge_time - core_edge_period + 0.0005 && core_change_time < $realtime && !core_watch_off &&
+        !random_inputs)
+      bench_fail($sformatf("core-side outputs changed %0.3f ns after a core_clk edge, %0.3f ns before the next: %s",
+                           core_change_time - (core_edge_time - core_edge_period), $realtime - core_change_time,
+                           core_change_text));
+  endtask
+
+  task automatic chan_watch_judge();
+    if (chan_change_time > chan_edge_time - chan_edge_period + 0.0005 && chan_change_time < $realtime && !chan_watch_off &&
+        !random_inputs)
+      bench_fail($sformatf("formatter-side outputs changed %0.3f ns after a chan_clk edge, %0.3f ns before the next: %s",
+                           chan_change_time - (chan_edge_time - chan_edge_period), $realtime - chan_change_time,
+                           chan_change_text));
+  endtask
+
   initial begin
     wait (clocks_running);
     #(chan_period * 0.37);
@@ -305,6 +383,8 @@
   int chan_reset_epoch = 0;
   int core_reset_edges = 0;
   int chan_reset_edges = 0;
+  bit chan_was_reset = 1;
+  longint chan_release_cycle = 0;
   longint core_release_cycle = 0;
   bit core_was_reset = 1;
   bit resume_wanted = 0;
@@ -417,6 +497,7 @@
     length = int'(descriptor[29:22]) + 1;
     crossing = int'(first[9:0]) + length - 1 > 1023;
     if (mark >= 0) mark_cycle[mark] = core_cycle;
+    if (opcode == OPCODE_CONFIG && descriptor[61:58] == REGISTER_RESUME) resume_accept_cycle = core_cycle;
     if (opcode == OPCODE_CLEAN && release_channel_on_clean) begin
       $display("%0.1f ns %s: channel reset released with the CLEAN of band 0x%04h", $realtime, test_name, band);
       chan_rst_n = 1;
@@ -523,23 +604,62 @@
     end
   endtask
 
+  // Check that the core-side handshake outputs are low at an edge in reset
+  task automatic core_reset_ports(string when);
+    core_reset_judged++;
+    if (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid)
+      bench_fail($sformatf("core reset, %s: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b", when,
+                           bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid, bm_img_tvalid));
+  endtask
+
+  // Follow the ports through a core reset asserted with a completion beat held on bm_cpl
+  //
+  // The held beat must stay on offer whole until the domain enters reset and then be gone, and no port may
+  // transfer at an edge after that entry.
+  task automatic core_reset_case();
+    bit transfer;
+    transfer = (bm_cmd_valid && bm_cmd_ready) || (bm_cpl_valid && bm_cpl_ready) || (bm_req_valid && bm_req_ready) ||
+               (bm_fetch_tvalid && bm_fetch_tready) || (bm_img_tvalid && bm_img_tready);
+    if (reset_case_entry < 0 && bm_cpl_valid && bm_cpl_data != reset_case_beat)
+      bench_fail($sformatf("core reset, edge %0d: held bm_cpl beat changed to %016h", core_reset_edges, bm_cpl_data));
+    if (reset_case_entry < 0 && !bm_cpl_valid) begin
+      reset_case_entry = core_reset_edges - 1;
+      if (reset_case_entry < RESET_ENTRY_FIRST || reset_case_entry > RESET_ENTRY_EDGES)
+        bench_fail($sformatf("core logic entered reset at core_clk edge %0d of the assertion, not edge %0d or %0d",
+                             reset_case_entry, RESET_ENTRY_FIRST, RESET_ENTRY_EDGES));
+    end
+    if (reset_case_entry >= 0 && transfer)
+      bench_fail($sformatf("core reset, edge %0d: a port transferred, in reset from edge %0d on", core_reset_edges,
+                           reset_case_entry + 1));
+    if (transfer && reset_case_entry >= 0) reset_case_late++;
+    else if (transfer) reset_case_transfers++;
+    if (reset_case_entry < 0 && core_reset_edges == RESET_ENTRY_EDGES + 1)
+      bench_fail($sformatf("core reset, edge %0d: held bm_cpl beat still on offer", core_reset_edges));
+  endtask
+
   // Check core-side ports in reset and under back-pressure
   task automatic core_checks();
 
-    // Judge the ports from the second edge of a reset on, because the netlist form that the mutant runs use
-    // clears the port registers only at the first edge
+    // Judge the ports at every edge at which the core logic is in reset
+    //
+    // A domain enters reset at the third or fourth edge of its clock after the port falls and leaves it at the
+    // second or third after the port rises, and its port registers load again at the edge after that, so its
+    // ports are in reset from the fifth edge of the assertion on and at the first three edges of the release.
+    core_watch_judge();
     if (!core_rst_n) begin
       core_reset_edges++;
       core_was_reset = 1;
-      if (core_reset_edges >= 2 && (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid))
-        bench_fail($sformatf("core reset: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b",
-                             bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid, bm_img_tvalid));
+      if (reset_case_armed && reset_case_core) core_reset_case();
+      if (core_reset_edges > RESET_ENTRY_EDGES) core_reset_ports($sformatf("edge %0d", core_reset_edges));
+      if (core_reset_edges > RESET_ENTRY_EDGES) core_watch_off = 0;
     end else begin
       core_reset_edges = 0;
       if (core_was_reset) begin
         core_release_cycle = core_cycle;
         core_was_reset = 0;
       end
+      if (core_cycle - core_release_cycle < RESET_LEAVE_EDGES)
+        core_reset_ports($sformatf("edge %0d of the release", core_cycle - core_release_cycle + 1));
       if (bm_cmd_ready && core_cycle - core_release_cycle < 512)
         bench_fail($sformatf("bm_cmd_ready high %0d cycles after core reset, before the 512-cycle sweep",
                              core_cycle - core_release_cycle));
@@ -688,9 +808,10 @@
           image_jobs.push_back(pass);
           formatter_jobs.push_back(pass);
           formatter_job_times.push_back($realtime);
-          if (early_zero_next) begin
+          if (early_zero_next || early_pass_next) begin
+            pass.last_word_zero = early_zero_next;
             early_zero_next = 0;
-            pass.last_word_zero = 1;
+            early_pass_next = 0;
             early_pass = pass;
           end
         end
@@ -776,6 +897,14 @@
       end
     end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_hold) begin
       return;
+    end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_hold_later && fetch_started()) begin
+      return;
+    end else if (bm_req_data[63:62] == REQUEST_CANCEL && cancel_held) begin
+      if (cancel_release_now) begin
+        cancel_release_now = 0;
+        cancel_held = 0;
+        request_release = 1;
+      end
     end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_stray_wanted) begin
       if (fetch_stray_offered && bm_fetch_tvalid && bm_fetch_tready) begin
         request_release = 1;
@@ -840,6 +969,35 @@
     bm_img_tready <= #(DRIVE_DELAY) !chance(image_stall_percent);
   endtask
 
+  // Tell whether the running pass has had a CACHE_FETCH transferred
+  //
+  // Each handle is tested in a statement of its own, since the simulator may evaluate both sides of an &&.
+  function automatic bit fetch_started();
+    if (absent(model.running)) return 0;
+    return model.running.fetches.size() > 0;
+  endfunction
+
+  // Tell whether the fetch driver is in the tail of the pass's last fetched sector
+  function automatic bit fetch_in_tail();
+    if (fetch_tail_beats == 0 || no_window(fetch_pass.window)) return 0;
+    if (fetch_pass.window.size() == 0 || fetch_pass.fetches.size() != fetch_pass.window.size()) return 0;
+    if (fetch_request != fetch_pass.fetches[$]) return 0;
+    return fetch_sector == int'(fetch_request[29:22]) && fetch_beat > WORDS_PER_SECTOR - fetch_tail_beats;
+  endfunction
+
+  // Tell whether the fetch driver leaves this cycle empty
+  //
+  // The last beats of the pass's last fetched sector can come more slowly than the others, and its CRC beat
+  // later still.
+  function automatic bit fetch_gap();
+    if (!fetch_in_tail()) return chance(fetch_gap_percent);
+    if (fetch_beat == WORDS_PER_SECTOR && fetch_crc_waited < fetch_crc_delay) begin
+      fetch_crc_waited++;
+      return 1;
+    end
+    return chance(fetch_tail_gap_percent);
+  endfunction
+
   // Drive the cached sectors
   task automatic core_fetch();
     bit holding;
@@ -900,8 +1058,9 @@
       fetch_sector = 0;
       fetch_beat = 0;
       fetch_open = 0;
+      fetch_crc_waited = 0;
     end
-    if (!absent(fetch_pass) && !chance(fetch_gap_percent)) begin
+    if (!absent(fetch_pass) && !fetch_gap()) begin
       bit [21:0] address;
       address = fetch_request[21:0] + 22'(fetch_sector);
       if (!fetch_open) begin
@@ -949,6 +1108,25 @@
     end
   endtask
 
+  // Release a held CANCEL, and offer a RESUME that is accepted resume_lead edges after the CANCEL's transfer
+  //
+  // Both go on offer after this edge, the RESUME with resume_lead empty cycles before it, so with bm_cmd_ready
+  // high it is accepted at the CANCEL's own edge for a lead of 0.
+  task automatic core_cancel_release();
+    command_t item;
+    if (!cancel_release_due || !cancel_held || !bm_req_valid || bm_req_data[63:62] != REQUEST_CANCEL || !core_rst_n)
+      return;
+    if (resume_lead >= 0) begin
+      if (command_queue.size() != 0 || bm_cmd_valid || !bm_cmd_ready) return;
+      item.data = config_descriptor(REGISTER_RESUME, 17'(random_word()));
+      item.gap = resume_lead;
+      item.mark = -1;
+      command_queue.push_back(item);
+    end
+    cancel_release_due = 0;
+    cancel_release_now = 1;
+  endtask
+
   // Drive descriptors
   task automatic core_commands();
     if (bm_cmd_valid && bm_cmd_ready && core_rst_n && !command_restart) begin
@@ -1012,6 +1190,7 @@
       if (bm_cmd_valid && !bm_cmd_ready && core_rst_n) stall_run++;
       else stall_run = 0;
       if (stall_run > stall_max) stall_max = stall_run;
+      core_cancel_release();
       core_commands();
       core_completions();
       core_stray();
@@ -1051,12 +1230,58 @@
     return absent(format_pass) && formatter_jobs.size() == 0 && !read_presenting;
   endfunction
 
-  // Check the formatter ports in reset and flush
+  // Check that the formatter ports are closed at an edge in reset
+  task automatic chan_reset_ports(string when);
+    chan_reset_judged++;
+    if (fmt_rd_ready || fmt_wr_valid || !fmt_abort)
+      bench_fail($sformatf("channel reset, %s: rd_ready %b wr_valid %b abort %b", when, fmt_rd_ready, fmt_wr_valid,
+                           fmt_abort));
+  endtask
+
+  // Follow the formatter ports through a channel reset asserted with a rewrite word on offer
+  //
+  // fmt_abort shows the entry. A rewrite word held with fmt_wr_ready low must stay on offer whole until then,
+  // and one that the formatter takes from the assertion on transfers at most up to that edge.
+  task automatic chan_reset_case();
+    bit transfer;
+    transfer = (fmt_wr_valid && fmt_wr_ready) || (fmt_rd_valid && fmt_rd_ready);
+    if (reset_case_entry < 0 && fmt_abort) begin
+      reset_case_entry = chan_reset_edges - 1;
+      if (reset_case_entry < RESET_ENTRY_FIRST || reset_case_entry > RESET_ENTRY_EDGES)
+        bench_fail($sformatf("channel logic entered reset at chan_clk edge %0d of the assertion, not edge %0d or %0d",
+                             reset_case_entry, RESET_ENTRY_FIRST, RESET_ENTRY_EDGES));
+    end
+    if (reset_case_entry < 0 && (chan_reset_edges == 1 || !reset_case_open) &&
+        (!fmt_wr_valid || {31'd0, fmt_wr_last, fmt_wr_data} != reset_case_beat))
+      bench_fail($sformatf("channel reset, edge %0d: held rewrite word is valid %b last %b data %08h", chan_reset_edges,
+                           fmt_wr_valid, fmt_wr_last, fmt_wr_data));
+    if (reset_case_entry >= 0 && transfer)
+      bench_fail($sformatf("channel reset, edge %0d: a port transferred, in reset from edge %0d on", chan_reset_edges,
+                           reset_case_entry + 1));
+    if (transfer && reset_case_entry >= 0) reset_case_late++;
+    else if (transfer) reset_case_transfers++;
+    if (reset_case_entry < 0 && chan_reset_edges == RESET_ENTRY_EDGES + 1)
+      bench_fail($sformatf("channel reset, edge %0d: fmt_abort still low", chan_reset_edges));
+  endtask
+
+  // Check the formatter ports in reset and flush, at every edge at which the channel logic is in reset
   task automatic chan_checks();
-    if (!chan_rst_n) chan_reset_edges++;
-    else chan_reset_edges = 0;
-    if (chan_reset_edges >= 2 && (fmt_rd_ready || fmt_wr_valid || !fmt_abort))
-      bench_fail($sformatf("channel reset: rd_ready %b wr_valid %b abort %b", fmt_rd_ready, fmt_wr_valid, fmt_abort));
+    chan_watch_judge();
+    if (!chan_rst_n) begin
+      chan_reset_edges++;
+      chan_was_reset = 1;
+      if (reset_case_armed && !reset_case_core) chan_reset_case();
+      if (chan_reset_edges > RESET_ENTRY_EDGES) chan_reset_ports($sformatf("edge %0d", chan_reset_edges));
+      if (chan_reset_edges > RESET_ENTRY_EDGES) chan_watch_off = 0;
+    end else begin
+      chan_reset_edges = 0;
+      if (chan_was_reset) begin
+        chan_release_cycle = chan_cycle;
+        chan_was_reset = 0;
+      end
+      if (chan_cycle - chan_release_cycle < RESET_LEAVE_EDGES)
+        chan_reset_ports($sformatf("edge %0d of the release", chan_cycle - chan_release_cycle + 1));
+    end
     if (fmt_abort && (fmt_rd_ready || fmt_wr_valid))
       bench_fail($sformatf("fmt_abort high with rd_ready %b wr_valid %b", fmt_rd_ready, fmt_wr_valid));
     if (write_waiting && write_epoch == chan_reset_epoch + core_reset_epoch && !fmt_abort &&
@@ -1404,7 +1629,7 @@
     if (core) begin
       core_rst_n = 0;
       core_reset_epoch++;
-      check_core_reset_ports();
+      if (monitors_on && !core_watch_off) core_resets_watched++;
       first_beat_due = 1;
       model.reset_core();
       completion_beats.delete();
@@ -1445,33 +1670,11 @@
     if (chan) begin
       chan_rst_n = 0;
       chan_reset_epoch++;
+      if (monitors_on && !chan_watch_off) chan_resets_watched++;
       if (!core) model.channel_reset($realtime - status_time > STATUS_SETTLED_NS);
     end
   endtask
 
-  // Check the core-side ports 2 ns into a core reset, whether or not a core_clk edge came between
-  //
-  // The wait is split in two, so that the netlist forms, which pass a reset through a gate only when they
-  // are next evaluated, have a time step of their own in which to do it.
-  task automatic check_core_reset_ports();
-    fork
-      begin
-        automatic int epoch = core_reset_epoch;
-        automatic realtime asserted = $realtime;
-        #(CORE_RESET_CHECK_NS / 2.0);
-        #(CORE_RESET_CHECK_NS / 2.0);
-        if (!core_rst_n && core_reset_epoch == epoch) begin
-          core_reset_checks++;
-          if (core_edge_time < asserted) core_reset_checks_before_edge++;
-          if (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid)
-            bench_fail($sformatf("core reset %0.1f ns old: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b",
-                                 CORE_RESET_CHECK_NS, bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid,
-                                 bm_img_tvalid));
-        end
-      end
-    join_none
-  endtask
-
   // Assert resets for their minimum length
   task automatic pulse_reset(bit core, bit chan, real length_ns = 150.0);
     $display("%0.1f ns %s: reset core %b channel %b for %0.1f ns", $realtime, test_name, core, chan, length_ns);
@@ -1910,7 +2113,7 @@
     $display("%0.1f ns %s: shifted in scan mode, back in functional mode, resetting both domains", $realtime,
              test_name);
 
-    // Reset both domains for their minimum length, checking the ports from the second core clock on
+    // Reset both domains for their minimum length, checking the ports once both are in reset
     @(negedge core_clk);
     start_reset(1, 1);
     reset_start = $realtime;
@@ -1922,7 +2125,7 @@
     while ($realtime - reset_start < 150.0) begin
       @(negedge core_clk);
       clocks++;
-      if (clocks >= 2) check_scan_ports(1, clocks);
+      if (core_reset_edges > RESET_ENTRY_EDGES && chan_reset_edges > RESET_ENTRY_EDGES) check_scan_ports(1, clocks);
     end
     core_rst_n = 1;
     chan_rst_n = 1;
@@ -2413,6 +2616,13 @@
     $display("%0.1f ns %s: channel reset for 2000 core cycles, CLEAN %s", $realtime, test_name,
              when);
     start_reset(0, 1);
+
+    // Wait until the core side has taken the reset in
+    //
+    // The channel enters reset three or four chan_clk edges after the port falls, and the core sees its flush
+    // through a synchronizer after that. A CLEAN accepted before then can start a pass that the reset aborts.
+    while (!fmt_abort) @(posedge chan_clk);
+    wait_core(4);
     commit(band, 16'd1, 1);
     if (!clean_at_release) clean(band);
     wait_core(1990);
@@ -3325,6 +3535,381 @@
     $display("%0.1f ns %s: clean behind a waiting commit done", $realtime, test_name);
   endtask
 
+  // RESUME cases
+
+  int resume_case_count = 0;
+
+  // Wait until a CANCEL has transferred, or stop the run
+  task automatic wait_cancel(int cancels, real limit_us = 20.0);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (cancel_count == cancels) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no CANCEL in time");
+    end
+  endtask
+
+  // Judge a RESUME by its acceptance against the CANCEL's transfer, then let the bench's own RESUME follow
+  //
+  // A pending pass that starts scans for 512 cycles and sends its BAND_READ within 530 of the start, so 700
+  // cycles show whether it started. A pass that starts without its RESUME leaves the model out of step, so the
+  // run stops there.
+  task automatic resume_judge(bit [15:0] band, int reads, string what);
+    bit started;
+    bit due;
+    longint lead;
+    wait_core(700);
+    started = band_read_count != reads;
+    lead = resume_accept_cycle - cancel_cycle;
+    due = lead > 0;
+    if (started != due) begin
+      bench_fail($sformatf("%s: RESUME accepted %0d cycles from the CANCEL's edge, pending pass of band 0x%04h %s", what,
+                           lead, band, started ? string'("started") : string'("did not start")));
+      end_run();
+    end
+    if (due) resume_wanted = 0;
+    resume_held = 0;
+    wait_quiet();
+    expect_clean(band, CLEAN_DONE, 1);
+    resume_case_count++;
+    $display("%0.1f ns %s: resume: %s, RESUME accepted %0d cycles from the CANCEL's edge, pending pass %s", $realtime,
+             test_name, what, lead, started ? string'("started by it") : string'("held until the next RESUME"));
+  endtask
+
+  // Hold the CANCEL after an abort or a core reset, and queue a pass behind it
+  //
+  // With a lead below 0 a RESUME is accepted while the CANCEL waits, and the CANCEL is released hold_cycles
+  // later. With a lead of 0 or 1 the RESUME goes on offer with the CANCEL's release and is accepted at the
+  // CANCEL's own edge or at the edge after it.
+  task automatic resume_case(bit core, int lead, int hold_cycles);
+    bit [15:0] first_band;
+    bit [15:0] band;
+    int reads;
+    int cancels;
+    first_band = 16'h6E10 + 16'(resume_case_count * 8);
+    band = first_band + 16'd5;
+    resume_accept_cycle = -1;
+    if (!core) begin
+      configure(REGISTER_BAND_SIZE, 17'd6);
+      commit(first_band, 16'd0, 2);
+      wait_quiet();
+      clean(first_band, 0);
+      wait_reading(first_band, 64);
+    end
+    cancels = cancel_count;
+    requests_held = 1;
+    cancel_held = 1;
+    resume_held = 1;
+    pulse_reset(core, !core);
+
+    // Queue a pass behind the held CANCEL
+    configure(REGISTER_BAND_SIZE, 17'd6);
+    commit(band, 16'd4, 2);
+    clean(band);
+    if (lead < 0) configure(REGISTER_RESUME, 17'd0);
+    wait_sent();
+    wait_core(hold_cycles);
+    if (cancel_count != cancels || !bm_req_valid || bm_req_data[63:62] != REQUEST_CANCEL)
+      bench_fail("the CANCEL is not held on bm_req");
+
+    // Release the CANCEL
+    reads = band_read_count;
+    resume_lead = lead;
+    cancel_release_due = 1;
+    wait_cancel(cancels);
+    requests_held = 0;
+    wait_sent();
+    if (lead >= 0 && resume_accept_cycle - cancel_cycle != lead)
+      bench_fail($sformatf("RESUME accepted %0d cycles from the CANCEL's edge, %0d intended",
+                           resume_accept_cycle - cancel_cycle, lead));
+    resume_lead = -1;
+    resume_judge(band, reads, $sformatf("%s, CANCEL held %0d cycles", core ? string'("core reset") : string'("abort"),
+                                        hold_cycles));
+    if (!core) expect_clean(first_band, CLEAN_ABORTED, 0);
+  endtask
+
+  // Accept a RESUME behind LOOKUPs whose completions wait on bm_cpl, then abort the running pass
+  //
+  // The engine may take the RESUME in only after the CANCEL, but it was accepted before, so the pending pass
+  // must wait. A RESUME that the full port accepts only after the CANCEL starts the pass.
+  task automatic resume_behind_completions(int lookups);
+    bit [15:0] first_band;
+    bit [15:0] band;
+    int reads;
+    int cancels;
+    realtime deadline;
+    first_band = 16'h6F00 + 16'(resume_case_count * 8);
+    band = first_band + 16'd1;
+    resume_accept_cycle = -1;
+    configure(REGISTER_BAND_SIZE, 17'd6);
+    commit(first_band, 16'd5, 1);
+    commit(band, 16'd5, 1);
+    wait_quiet();
+    reads = band_read_count;
+    clean(first_band, 0);
+    clean(band, 0);
+    wait_sent();
+    wait_band_read(reads);
+
+    // Hold the completions, then send the LOOKUPs and the RESUME
+    resume_held = 1;
+    completion_stall_percent = 100;
+    for (int index = 0; index < lookups; index++) lookup(16'h6F80 + 16'(index), 16'(index * 64), 0);
+    configure(REGISTER_RESUME, 17'd0, 0);
+    deadline = $realtime + 200.0 * core_period;
+    while (command_queue.size() != 0 && $realtime < deadline) @(posedge core_clk);
+    wait_core(16);
+
+    // Abort the pass, then open the completion port
+    cancels = cancel_count;
+    pulse_reset(0, 1);
+    wait_cancel(cancels);
+    reads = band_read_count;
+    completion_stall_percent = 0;
+    wait_sent();
+    resume_judge(band, reads, $sformatf("%0d LOOKUPs ahead with bm_cpl_ready low", lookups));
+    expect_clean(first_band, CLEAN_ABORTED, 0);
+  endtask
+
+  task automatic run_resume();
+    resume_case(0, -1, 10);
+    resume_case(0, -1, 300);
+    resume_case(1, -1, 150);
+    resume_case(0, 0, 20);
+    resume_case(1, 0, 20);
+    resume_case(0, 1, 20);
+    for (int lookups = 13; lookups <= 16; lookups++) resume_behind_completions(lookups);
+    $display("%0.1f ns %s: %0d RESUME cases", $realtime, test_name, resume_case_count);
+  endtask
+
+  // Early band word with a cached last sector
+
+  int early_cached_count = 0;
+  int early_cached_taken = 0;
+  int early_cached_dropped = 0;
+
+  // Clean a band whose last sector is cached, with a word at the last chan_clk edge within 50 ns of the
+  // BAND_READ, and the last 64 beats of that sector in about one core cycle in five, its CRC beat later still
+  //
+  // With every sector cached no band word reaches the rewrite, so only the status tells where the early word
+  // went. A last band word of 0 goes with a failed status word, so that a taken word gives status 5 and a
+  // dropped one status 4. A last band word that is not 0 goes with a status word of 0, so that a taken word
+  // gives status 5 and a dropped one status 0 with every extent retired.
+  task automatic early_cached_pass(bit [15:0] band, bit uncached_ahead, bit last_zero, int crc_delay);
+    int reads;
+    int extents;
+    int status;
+    int retired;
+    int window_edges;
+    bit legal;
+    bit taken;
+    string layout;
+    window_edges = int'($ceil(BAND_WORD_GAP_NS / chan_period - 0.001));
+    extents = uncached_ahead ? 2 : 1;
+    layout = uncached_ahead ? "sectors 1023 and 1025 cached, 1024 not" : "sectors 0 and 1 cached";
+    if (uncached_ahead) begin
+      configure(REGISTER_BAND_SIZE, 17'd1026);
+      commit(band, 16'd1023, 1);
+      commit(band, 16'd1025, 1);
+    end else begin
+      configure(REGISTER_BAND_SIZE, 17'd2);
+      commit(band, 16'd0, 2);
+    end
+    wait_quiet();
+
+    // Send the early word and stream the band read
+    status_by_pass[model.pass_count] = last_zero ? 32'h8000_0001 : 32'd0;
+    early_pass = null;
+    early_pass_next = 1;
+    early_zero_next = last_zero;
+    early_edge = window_edges;
+    early_released = 0;
+    early_presented = 0;
+    early_transferred = 0;
+    fetch_tail_beats = 64;
+    fetch_tail_gap_percent = 80;
+    fetch_crc_delay = crc_delay;
+    requests_held = 1;
+    reads = band_read_count;
+    clean(band, 0);
+    wait_sent();
+    wait_band_read(reads);
+    requests_held = 0;
+    wait_quiet();
+    fetch_tail_beats = 0;
+    fetch_tail_gap_percent = 0;
+    fetch_crc_delay = 0;
+    early_edge = 0;
+    early_released = 0;
+    if (!early_transferred || early_transfer_edge != window_edges)
+      bench_fail($sformatf("early word at chan_clk edge %0d after the BAND_READ, %0d intended", early_transfer_edge,
+                           window_edges));
+
+    // Check the completion
+    if (!clean_result.exists(band)) begin
+      bench_fail($sformatf("no CLEAN completion of band 0x%04h", band));
+      return;
+    end
+    status = int'(clean_result[band][57:54]);
+    retired = int'(clean_result[band][15:10]);
+    legal = (status == CLEAN_OUT_OF_STEP && retired == 0) ||
+            (last_zero && status == CLEAN_REWRITE_FAILED && retired == 0) ||
+            (!last_zero && status == CLEAN_DONE && retired == extents);
+    if (!legal)
+      bench_fail($sformatf("band 0x%04h, %s, early word at edge %0d, last band word %s: status %0d with %0d extents retired",
+                           band, layout, window_edges, last_zero ? string'("0") : string'("not 0"), status, retired));
+
+    // Tell where the word went from the status and the status word sent
+    taken = status == CLEAN_OUT_OF_STEP || (last_zero && status == CLEAN_DONE) ||
+            (!last_zero && status == CLEAN_REWRITE_FAILED);
+    if (taken) early_cached_taken++;
+    else early_cached_dropped++;
+    early_cached_count++;
+    $display("%0.1f ns %s: early word, cached last sector: %0d MHz, %s, last band word %s, CRC beat held %0d cycles more, word %s, status %0d, %0d extents retired",
+             $realtime, test_name, int'(1000.0 / chan_period), layout, last_zero ? string'("0") : string'("not 0"), crc_delay,
+             taken ? string'("taken") : string'("dropped"), status, retired);
+  endtask
+
+  // Run every layout and last band word in one zone, at a few delays of the last CRC beat
+  task automatic early_cached_zone(bit [15:0] base);
+    int delays[3];
+    int taken;
+    int count;
+    bit [15:0] band;
+    delays = '{0, 12, 24};
+    taken = early_cached_taken;
+    count = early_cached_count;
+    band = base;
+    for (int layout = 0; layout < 2; layout++) begin
+      for (int last = 0; last < 2; last++) begin
+        foreach (delays[index]) begin
+          early_cached_pass(band, layout == 1, last == 0, delays[index]);
+          band = band + 16'd5;
+        end
+      end
+    end
+    $display("%0.1f ns %s: early word, cached last sector: %0d MHz, %0d passes, %0d words taken", $realtime, test_name,
+             int'(1000.0 / chan_period), early_cached_count - count, early_cached_taken - taken);
+    if (early_cached_taken == taken)
+      bench_fail($sformatf("no early word was taken at %0d MHz, so no pass reached the case", int'(1000.0 / chan_period)));
+  endtask
+
+  task automatic run_early_cached();
+    if (chan_period != 10.0) change_zone(10.0);
+    early_cached_zone(16'h6400);
+    change_zone(12.5);
+    early_cached_zone(16'h6480);
+    $display("%0.1f ns %s: %0d early-word passes with a cached last sector, %0d taken, %0d dropped", $realtime,
+             test_name, early_cached_count, early_cached_taken, early_cached_dropped);
+  endtask
+
+  // Port reset cases
+
+  int reset_port_count = 0;
+
+  // Stall a beat on every output stream in the middle of a pass
+  //
+  // The band read covers sectors 1,023 to 1,025, with the first and last cached. The second CACHE_FETCH is held
+  // on bm_req, bm_img and fmt_wr are not ready, and a LOOKUP's completion waits on bm_cpl.
+  task automatic reset_case_stall(bit [15:0] band);
+    realtime deadline;
+    configure(REGISTER_BAND_SIZE, 17'd1026);
+    commit(band, 16'd1023, 1);
+    commit(band, 16'd1025, 1);
+    wait_quiet();
+    requests_held = 1;
+    fetch_hold_later = 1;
+    image_stall_percent = 100;
+    rewrite_stall_percent = 100;
+    clean(band, 0);
+    wait_sent();
+    deadline = $realtime + 40000.0;
+    while (!(bm_img_tvalid && fmt_wr_valid && bm_req_valid && bm_req_data[63:62] == REQUEST_CACHE_FETCH)) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no beat stalled on every output stream in time");
+    end
+    completion_stall_percent = 100;
+    lookup(band ^ 16'h0001, 16'd7, 0);
+    wait_sent();
+    while (!bm_cpl_valid) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no completion held on bm_cpl in time");
+    end
+    wait_core(8);
+  endtask
+
+  // Assert a reset between two edges of its domain's clock with every output stream stalled
+  //
+  // The held bm_cpl beat or the fmt_abort output shows the edge at which the domain enters reset. With the
+  // streams opened at the assertion, the held beats can transfer at the edges before that one.
+  task automatic reset_port_case(bit core, real offset, bit open);
+    bit [15:0] band;
+    real period;
+    string streams;
+    band = 16'h6A82 + 16'(reset_port_count * 8);
+    period = core ? core_period : chan_period;
+    reset_case_stall(band);
+
+    // Assert the reset a set time after an edge of its own clock
+    if (core) @(posedge core_clk);
+    else @(posedge chan_clk);
+    #(offset);
+    reset_case_beat = core ? bm_cpl_data : {31'd0, fmt_wr_last, fmt_wr_data};
+    reset_case_entry = -1;
+    reset_case_transfers = 0;
+    reset_case_late = 0;
+    reset_case_core = core;
+    reset_case_open = open;
+    reset_case_armed = 1;
+    $display("%0.1f ns %s: %s reset %0.2f ns after a %s edge, with bm_cpl, bm_req, bm_img and fmt_wr stalled", $realtime,
+             test_name, core ? string'("core") : string'("channel"), offset,
+             core ? string'("core_clk") : string'("chan_clk"));
+    start_reset(core, !core);
+    streams = "kept stalled";
+    if (open && core) begin
+      streams = "bm_req and bm_img opened";
+      requests_held = 0;
+      image_stall_percent = 0;
+      bm_req_ready = 1;
+      bm_img_tready = 1;
+    end else if (open) begin
+      streams = "fmt_wr opened";
+      rewrite_stall_percent = 0;
+      fmt_wr_ready = 1;
+    end
+    #(150.0);
+    if (core) core_rst_n = 1;
+    else chan_rst_n = 1;
+    reset_case_armed = 0;
+    if (reset_case_entry < 0)
+      bench_fail($sformatf("%s reset: the domain did not show its entry", core ? string'("core") : string'("channel")));
+    $display("%0.1f ns %s: reset ports: %s reset %0.2f ns after an edge (period %0.3f ns), streams %s: entered reset at edge %0d, %0d transfers before it, %0d after",
+             $realtime, test_name, core ? string'("core") : string'("channel"), offset, period, streams,
+             reset_case_entry, reset_case_transfers, reset_case_late);
+
+    // Recover and let the pass end
+    requests_held = 0;
+    fetch_hold_later = 0;
+    image_stall_percent = 0;
+    rewrite_stall_percent = 0;
+    completion_stall_percent = 0;
+    wait_resumed();
+    wait_quiet();
+    if (!core) expect_clean(band, CLEAN_ABORTED, 0);
+    reset_port_count++;
+  endtask
+
+  task automatic run_reset_ports();
+    reset_port_case(1, 0.3, 0);
+    reset_port_case(1, core_period / 2.0, 1);
+    reset_port_case(1, core_period - 0.3, 1);
+    reset_port_case(0, 0.3, 0);
+    reset_port_case(0, chan_period / 2.0, 1);
+    reset_port_case(0, chan_period - 0.3, 0);
+    reset_port_case(0, chan_period - 0.3, 1);
+    $display("%0.1f ns %s: %0d port reset cases", $realtime, test_name, reset_port_count);
+  endtask
+
   // Run one test from its reset
   task automatic run_test(string name);
     case (name)
@@ -3430,6 +4015,18 @@
         start_up(0);
         run_early_word();
       end
+      "resume": begin
+        start_up(0);
+        run_resume();
+      end
+      "early_cached": begin
+        start_up(0);
+        run_early_cached();
+      end
+      "reset_ports": begin
+        start_up(0);
+        run_reset_ports();
+      end
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
   endtask
