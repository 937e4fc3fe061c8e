Release 1.2 bench: the formatter keeps the 50 ns rule after each BAND_READ, +test=stray covers the drop window
and the fetch boundary, reset_chan checks the 100 ns rule after the status word, and reset_both follows the
interface's rules for scan mode. +then=TEST runs a second test in the same run.

diff --git a/design.json b/design.json
index c5fee04..a43ef62 100644
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "plusargs": [
       "+test=workload",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seed=2 +then=stray",
       "+test=chan60",
       "+test=reset_core",
       "+test=reset_chan",
diff --git a/tb/mce_ref_model.sv b/tb/mce_ref_model.sv
index b712563..b836650 100644
--- a/tb/mce_ref_model.sv
+++ b/tb/mce_ref_model.sv
@@ -319,6 +319,7 @@ package mce_ref_pkg;
     pass_record passes[$];
     pass_record running;
     pass_record pending;
+    pass_record aborted;
     bit wait_resume;
     bit cancel_expected;
     bit cancel_optional;
@@ -362,6 +363,7 @@ package mce_ref_pkg;
       passes.delete();
       running = null;
       pending = null;
+      aborted = null;
       wait_resume = 1;
       cancel_expected = 1;
       cancel_optional = 0;
@@ -621,7 +623,11 @@ package mce_ref_pkg;
           return pass;
         end
         REQUEST_CACHE_FETCH: begin
-          if (absent(pass) || !pass.band_read_seen || pass.aborted) begin
+
+          // Take a CACHE_FETCH that waited in bm_req across the abort of its pass, ahead of the CANCEL
+          if ((absent(pass) || pass.aborted) && !absent(aborted) && cancel_expected && aborted.band_read_seen)
+            pass = aborted;
+          else if (absent(pass) || !pass.band_read_seen || pass.aborted) begin
             fail($sformatf("CACHE_FETCH 0x%016h with no band read open", beat));
             return null;
           end
@@ -651,6 +657,7 @@ package mce_ref_pkg;
           cancel_expected = 0;
           cancel_optional = 0;
           wait_resume = 1;
+          aborted = null;
           return null;
         end
         default: begin
@@ -678,15 +685,18 @@ package mce_ref_pkg;
       end
     endfunction
 
-    // Abort a running pass on a channel reset, unless its status word may already have arrived
-    function void channel_reset();
+    // Abort a running pass on a channel reset, unless its status word may already have arrived. A reset more
+    // than 100 ns after the status word's transfer aborts nothing.
+    function void channel_reset(bit settled);
       if (absent(running) || running.aborted) return;
+      if (running.status_sent && settled) return;
       if (running.status_sent) begin
         running.abort_maybe = 1;
         cancel_optional = 1;
         return;
       end
       running.aborted = 1;
+      aborted = running;
       cancel_expected = 1;
       wait_resume = 1;
     endfunction
diff --git a/tb/mce_tb.sv b/tb/mce_tb.sv
index 0376193..0a5d97c 100644
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -100,6 +100,7 @@ module mce_tb;
   bit [63:0] lookup_extent[bit [31:0]];
   longint band_read_cycle = 0;
   longint status_cycle = 0;
+  realtime status_time = 0;
   int stall_run = 0;
   int stall_max = 0;
   int retirement_commits = 0;
@@ -111,6 +112,57 @@ module mce_tb;
   bit band_read_abort_check = 0;
   bit release_channel_on_clean = 0;
 
+  // Drop-window cases
+  localparam real BAND_WORD_GAP_NS = 50.0;
+  localparam real STATUS_SETTLED_NS = 100.0;
+  localparam int STRAY_EDGES = 20;
+  localparam int STRAY_READY_LOW_BOUND = 8;
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 0;
+  realtime chan_edge_time = 0;
+  realtime chan_edge_period = 0;
+  realtime band_read_time = -1.0e9;
+  longint band_read_edges = 0;
+  int band_read_count = 0;
+  bit requests_held = 0;
+  bit request_release = 0;
+  bit resume_held = 0;
+  int stray_edges = 0;
+  bit stray_closed = 0;
+  bit stray_stream = 0;
+  bit stray_watch = 0;
+  int stray_words_left = 0;
+  int stray_after_status = 0;
+  int stray_words_sent = 0;
+  int stray_armed_count = 0;
+  realtime stray_time = 0;
+  longint stray_edge = 0;
+  int stray_measured_edges = 0;
+  realtime stray_lead = 0;
+  bit first_word_check = 0;
+  int first_word_edge = 0;
+  int first_word_early_count = 0;
+  int ready_low_run = 0;
+  int stray_ready_low_max = 0;
+  bit window_reset_armed = 0;
+  bit window_reset_core = 0;
+  bit window_reset_chan = 0;
+  real window_reset_delay = 0;
+  bit window_reset_done = 0;
+  int window_reset_band_words = 0;
+  bit fetch_stray_wanted = 0;
+  bit fetch_hold = 0;
+  bit fetch_stray_offered = 0;
+  bit fetch_stray_after_last = 0;
+  bit fetch_early_start = 0;
+  bit fetch_early_pushed = 0;
+  bit [63:0] fetch_early_request = 0;
+  longint fetch_transfer_cycle = -1;
+  longint cache_fetch_cycle = 0;
+  longint cancel_cycle = 0;
+  int fetch_same_cycle = 0;
+  int fetch_strays_sent = 0;
+
   // Random numbers
   function automatic int unsigned random_word();
     random_state = random_state ^ (random_state << 13);
@@ -181,7 +233,7 @@ module mce_tb;
 
   always @(posedge core_clk) begin
     if (monitors_on && $realtime - last_activity > 300000.0) begin
-      bench_fail("watchdog: no transfer on any port for 300 us");
+      bench_fail({"watchdog: no transfer on any port for 300 us: ", state_text()});
       end_run();
     end
     if (total_errors() >= error_limit) begin
@@ -479,13 +531,13 @@ module mce_tb;
     if (image_waiting && image_epoch == core_reset_epoch &&
         (!bm_img_tvalid || {bm_img_tlast, bm_img_tdata} != image_hold))
       bench_fail("bm_img changed while valid and not ready");
-    completion_waiting = bm_cpl_valid && !bm_cpl_ready;
+    completion_waiting = bm_cpl_valid && !bm_cpl_ready && core_rst_n;
     completion_hold = bm_cpl_data;
     completion_epoch = core_reset_epoch;
-    request_waiting = bm_req_valid && !bm_req_ready;
+    request_waiting = bm_req_valid && !bm_req_ready && core_rst_n;
     request_hold = bm_req_data;
     request_epoch = core_reset_epoch;
-    image_waiting = bm_img_tvalid && !bm_img_tready;
+    image_waiting = bm_img_tvalid && !bm_img_tready && core_rst_n;
     image_hold = {bm_img_tlast, bm_img_tdata};
     image_epoch = core_reset_epoch;
   endtask
@@ -585,6 +637,25 @@ module mce_tb;
         $display("%0.1f ns %s: BAND_READ band 0x%04h from 0x%04h, %0d sectors", $realtime, test_name,
                  request[61:46], request[45:30], request[16:0]);
         band_read_cycle = core_cycle;
+        band_read_time = $realtime;
+        band_read_edges = chan_cycle;
+        band_read_count++;
+        if (stray_edges > 0) begin
+          stray_measured_edges = int'(chan_cycle - stray_edge + 1);
+          stray_lead = $realtime - stray_time;
+        end
+        if (window_reset_armed) begin
+          window_reset_armed = 0;
+          fork
+            begin
+              #(window_reset_delay);
+              window_reset_band_words = formatter_words_sent;
+              if (absent(format_pass)) window_reset_band_words = 0;
+              pulse_reset(window_reset_core, window_reset_chan);
+              window_reset_done = 1;
+            end
+          join_none
+        end
         if (band_read_abort_check && fmt_abort)
           bench_fail($sformatf("BAND_READ of band 0x%04h while fmt_abort is high", request[61:46]));
         if (!absent(pass)) begin
@@ -596,10 +667,18 @@ module mce_tb;
           end
           image_jobs.push_back(pass);
           formatter_jobs.push_back(pass);
+          formatter_job_times.push_back($realtime);
         end
       end
       REQUEST_CACHE_FETCH: begin
-        if (!absent(pass)) begin
+        cache_fetch_cycle = core_cycle;
+        if (!absent(pass) && fetch_early_pushed) begin
+          fetch_early_pushed = 0;
+          fetch_transfer_cycle = core_cycle;
+          if (request != fetch_early_request)
+            bench_fail($sformatf("CACHE_FETCH %016h transferred, but %016h was held on bm_req", request,
+                                 fetch_early_request));
+        end else if (!absent(pass)) begin
           fetch_job_t job;
           job.pass = pass;
           job.request = request;
@@ -609,6 +688,7 @@ module mce_tb;
       REQUEST_CANCEL: begin
         $display("%0.1f ns %s: CANCEL", $realtime, test_name);
         cancel_count++;
+        cancel_cycle = core_cycle;
         cancel_streams();
         if (resume_at_cancel) begin
           command_t item;
@@ -619,14 +699,53 @@ module mce_tb;
           resume_wanted = 0;
         end
         if (!absent(image_pass) && image_pass.aborted && image_beat == 0) image_pass = null;
+
+        // Forget an aborted pass that sent no image beat, as an abort in the drop window does
+        for (int index = image_jobs.size() - 1; index >= 0; index--) begin
+          if (image_jobs[index].aborted) image_jobs.delete(index);
+        end
       end
       default: ;
     endcase
   endtask
 
   task automatic core_requests();
+    bit stall;
     if (bm_req_valid && bm_req_ready && core_rst_n) handle_request(bm_req_data);
-    bm_req_ready <= #(DRIVE_DELAY) !chance(request_stall_percent);
+    stall = chance(request_stall_percent);
+    bm_req_ready <= #(DRIVE_DELAY) !stall && (!requests_held || request_release);
+    request_release = 0;
+  endtask
+
+  // Release a held request in the cycle that a drop-window case needs
+  //
+  // A BAND_READ waits until it can transfer at the first core_clk edge after the stray word's transfer and
+  // stray_edges - 1 more chan_clk edges. A word on offer with fmt_rd_ready high transfers at the next chan_clk
+  // edge, since ready leaves a register of that clock. A held CACHE_FETCH goes in the cycle after its stray
+  // beat, with its first beat in the same cycle.
+  task automatic core_stray();
+    realtime target;
+    if (!requests_held || !bm_req_valid || bm_req_ready || !core_rst_n) return;
+    if (bm_req_data[63:62] == REQUEST_BAND_READ && stray_edges > 0) begin
+      if (read_presenting && read_is_stray && fmt_rd_ready && chan_rst_n)
+        target = chan_edge_time + chan_edge_period * real'(stray_edges);
+      else if (!read_presenting && stray_words_sent > stray_armed_count)
+        target = stray_time + chan_edge_period * real'(stray_edges - 1);
+      else return;
+      if ($realtime + core_edge_period > target) begin
+        stray_closed = 1;
+        request_release = 1;
+      end
+    end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_hold) begin
+      return;
+    end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_stray_wanted) begin
+      if (fetch_stray_offered && bm_fetch_tvalid && bm_fetch_tready) begin
+        request_release = 1;
+        fetch_early_start = 1;
+      end
+    end else begin
+      request_release = 1;
+    end
   endtask
 
   // Check the merged image
@@ -691,7 +810,10 @@ module mce_tb;
       if (fetch_junk) begin
         fetch_junk = 0;
         junk_taken++;
+        fetch_strays_sent++;
+        fetch_stray_offered = 0;
       end else if (!absent(fetch_pass)) begin
+        if (fetch_sector == 0 && fetch_beat == 0 && core_cycle == fetch_transfer_cycle) fetch_same_cycle++;
         if (fetch_beat < WORDS_PER_SECTOR) fetch_crc = crc_word(fetch_crc, bm_fetch_tdata);
         fetch_beat++;
         if (fetch_beat == WORDS_PER_SECTOR + 1) begin
@@ -699,7 +821,11 @@ module mce_tb;
           fetch_open = 0;
           fetch_sector++;
           fetch_sectors++;
-          if (fetch_sector == int'(fetch_request[29:22]) + 1) fetch_pass = null;
+          if (fetch_sector == int'(fetch_request[29:22]) + 1) begin
+            if (fetch_stray_after_last && fetch_pass.fetches.size() == fetch_pass.window.size() &&
+                fetch_request == fetch_pass.fetches[$]) fetch_junk_left = 1;
+            fetch_pass = null;
+          end
         end
       end
     end
@@ -712,6 +838,17 @@ module mce_tb;
       fetch_junk_left = 0;
     end
     if (holding) return;
+
+    // Start the fetch of a held CACHE_FETCH that transfers at the next edge
+    if (fetch_early_start) begin
+      fetch_job_t job;
+      fetch_early_start = 0;
+      job.pass = model.running;
+      job.request = bm_req_data;
+      fetch_early_request = bm_req_data;
+      fetch_early_pushed = 1;
+      fetch_jobs.push_back(job);
+    end
     if (absent(fetch_pass) && fetch_jobs.size() > 0 && fetch_jobs[0].pass.resolved) begin
       fetch_job_t job;
       job = fetch_jobs.pop_front();
@@ -752,6 +889,13 @@ module mce_tb;
         bm_fetch_tdata <= #(DRIVE_DELAY) crc_final(fetch_crc) ^ (fetch_mode == 1 ? 32'h0000_0100 : 32'h0);
         bm_fetch_tlast <= #(DRIVE_DELAY) fetch_mode != 3;
       end
+    end else if (absent(fetch_pass) && fetch_jobs.size() == 0 && fetch_stray_wanted && requests_held && bm_req_valid &&
+                 bm_req_data[63:62] == REQUEST_CACHE_FETCH && !fetch_early_pushed) begin
+      fetch_junk = 1;
+      fetch_stray_offered = 1;
+      bm_fetch_tvalid <= #(DRIVE_DELAY) 1;
+      bm_fetch_tdata <= #(DRIVE_DELAY) 32'hB7B7_0000 | 32'(16'(fetch_strays_sent));
+      bm_fetch_tlast <= #(DRIVE_DELAY) 1;
     end else if (absent(fetch_pass) && fetch_junk_left > 0) begin
       fetch_junk = 1;
       fetch_junk_left--;
@@ -774,7 +918,7 @@ module mce_tb;
       void'(command_queue.pop_front());
       command_gap_armed = 0;
     end
-    if (resume_wanted && formatter_cancel_ack == formatter_cancel_request && absent(fetch_pass)) begin
+    if (resume_wanted && formatter_cancel_ack == formatter_cancel_request && absent(fetch_pass) && !resume_held) begin
       command_t item;
       item.data = config_descriptor(REGISTER_RESUME, 17'(random_word()));
       item.gap = 2;
@@ -818,6 +962,8 @@ module mce_tb;
 
   always @(posedge core_clk) begin
     core_cycle <= core_cycle + 1;
+    if (core_edge_time > 0) core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
     if (random_inputs) begin
       core_random_inputs();
     end else if (monitors_on) begin
@@ -829,6 +975,7 @@ module mce_tb;
       if (stall_run > stall_max) stall_max = stall_run;
       core_commands();
       core_completions();
+      core_stray();
       core_requests();
       core_image();
       core_fetch();
@@ -840,6 +987,7 @@ module mce_tb;
   // Formatter model
 
   pass_record formatter_jobs[$];
+  realtime formatter_job_times[$];
   pass_record format_pass = null;
   int read_sector = 0;
   int read_word = 0;
@@ -848,6 +996,7 @@ module mce_tb;
   bit read_presenting = 0;
   bit read_is_status = 0;
   bit read_is_junk = 0;
+  bit read_is_stray = 0;
   int read_junk_left = 0;
   bit [31:0] status_value = 0;
   longint last_write_cycle = 0;
@@ -873,7 +1022,7 @@ module mce_tb;
     if (write_waiting && write_epoch == chan_reset_epoch + core_reset_epoch && !fmt_abort &&
         (!fmt_wr_valid || {fmt_wr_last, fmt_wr_data} != write_hold))
       bench_fail("fmt_wr changed while valid and not ready");
-    write_waiting = fmt_wr_valid && !fmt_wr_ready;
+    write_waiting = fmt_wr_valid && !fmt_wr_ready && chan_rst_n && core_rst_n;
     write_hold = {fmt_wr_last, fmt_wr_data};
     write_epoch = chan_reset_epoch + core_reset_epoch;
   endtask
@@ -916,9 +1065,11 @@ module mce_tb;
   task automatic formatter_drop(bit keep_junk);
     format_pass = null;
     formatter_jobs.delete();
+    formatter_job_times.delete();
     if (keep_junk && read_is_junk) return;
     read_presenting = 0;
     read_is_junk = 0;
+    read_is_stray = 0;
     read_junk_left = 0;
     fmt_rd_valid <= #(DRIVE_DELAY) 0;
   endtask
@@ -931,25 +1082,53 @@ module mce_tb;
 
   always @(posedge chan_clk) begin
     chan_cycle <= chan_cycle + 1;
+    if (chan_edge_time > 0) chan_edge_period = $realtime - chan_edge_time;
+    chan_edge_time = $realtime;
     if (random_inputs) begin
       chan_random_inputs();
     end else if (monitors_on) begin
       chan_checks();
 
+      // Measure how long a stray word waits for fmt_rd_ready
+      if (stray_watch && read_presenting && read_is_stray && !fmt_rd_ready && chan_rst_n && !fmt_abort) ready_low_run++;
+      else ready_low_run = 0;
+      if (ready_low_run > stray_ready_low_max) stray_ready_low_max = ready_low_run;
+      if (ready_low_run == STRAY_READY_LOW_BOUND + 1)
+        bench_fail($sformatf("fmt_rd_ready low for more than %0d chan_clk cycles under a stray word", STRAY_READY_LOW_BOUND));
+
       // Take rewrite and band-read transfers
       if (fmt_wr_valid && fmt_wr_ready && chan_rst_n) take_rewrite(fmt_wr_data, fmt_wr_last);
       if (fmt_rd_valid && fmt_rd_ready && chan_rst_n) begin
         last_activity = $realtime;
-        if (read_is_junk) begin
+        if ($realtime > band_read_time && $realtime <= band_read_time + BAND_WORD_GAP_NS)
+          bench_fail($sformatf("fmt_rd word %08h transferred %0.1f ns after the BAND_READ, within its %0.0f ns", fmt_rd_data,
+                               $realtime - band_read_time, BAND_WORD_GAP_NS));
+        if (read_is_stray) begin
+          read_is_stray = 0;
+          stray_words_sent++;
+          if (stray_words_left > 0) stray_words_left--;
+          stray_time = $realtime;
+          stray_edge = chan_cycle + 1;
+        end else if (read_is_junk) begin
           read_is_junk = 0;
           junk_taken++;
         end else if (read_is_status) begin
           model.status_word(format_pass, status_value);
           status_cycle = core_cycle;
+          status_time = $realtime;
           $display("%0.1f ns %s: status word %08h of pass %0d sent", $realtime, test_name, status_value,
                    format_pass.number);
           format_pass = null;
+          stray_words_left += stray_after_status;
+          stray_after_status = 0;
         end else begin
+          if (read_sector == 0 && read_word == 0) begin
+            first_word_edge = int'(chan_cycle + 1 - band_read_edges);
+            if (first_word_check && $realtime - chan_edge_period > band_read_time + BAND_WORD_GAP_NS)
+              bench_fail($sformatf("first band word at chan_clk edge %0d after the BAND_READ, %0.1f ns, not the earliest",
+                                   first_word_edge, $realtime - band_read_time));
+            else if (first_word_check) first_word_early_count++;
+          end
           formatter_words_sent++;
           read_word++;
           if (read_word == WORDS_PER_SECTOR) begin
@@ -971,6 +1150,7 @@ module mce_tb;
       if (!chan_rst_n && !(formatter_streams_until_cancel && !absent(format_pass))) begin
         read_presenting = 1;
         read_is_junk = 1;
+        read_is_stray = 0;
         read_is_status = 0;
         read_junk_left = 48;
         fmt_rd_valid <= #(DRIVE_DELAY) 1;
@@ -983,9 +1163,11 @@ module mce_tb;
         junk_words_wanted = 0;
       end
 
-      // Start the next band read
-      if (absent(format_pass) && !read_presenting && formatter_jobs.size() > 0 && formatter_jobs[0].resolved) begin
+      // Start the next band read so that its first word transfers at the first edge past the gap after the BAND_READ
+      if (absent(format_pass) && !read_presenting && formatter_jobs.size() > 0 && formatter_jobs[0].resolved &&
+          $realtime + chan_edge_period > formatter_job_times[0] + BAND_WORD_GAP_NS) begin
         format_pass = formatter_jobs.pop_front();
+        void'(formatter_job_times.pop_front());
         read_sector = 0;
         read_word = 0;
         write_sector = 0;
@@ -999,7 +1181,13 @@ module mce_tb;
       if (!read_presenting) begin
         read_is_status = 0;
         read_is_junk = 0;
-        if (!absent(format_pass) && read_sector < format_pass.read_count && !chance(read_gap_percent)) begin
+        if (absent(format_pass) && formatter_jobs.size() == 0 && chan_rst_n && !stray_closed &&
+            (stray_stream || stray_words_left > 0)) begin
+          read_presenting = 1;
+          read_is_stray = 1;
+          fmt_rd_valid <= #(DRIVE_DELAY) 1;
+          fmt_rd_data <= #(DRIVE_DELAY) 32'h5757_0000 | 32'(16'(stray_words_sent));
+        end else if (!absent(format_pass) && read_sector < format_pass.read_count && !chance(read_gap_percent)) begin
           read_presenting = 1;
           fmt_rd_valid <= #(DRIVE_DELAY) 1;
           fmt_rd_data <= #(DRIVE_DELAY) band_word(format_pass.band, format_pass.read_first + 16'(read_sector), read_word,
@@ -1020,6 +1208,11 @@ module mce_tb;
           fmt_rd_valid <= #(DRIVE_DELAY) 0;
           fmt_rd_data <= #(DRIVE_DELAY) random_word();
         end
+      end else if (read_is_stray && (stray_closed || formatter_jobs.size() > 0)) begin
+        bench_fail("stray word still on offer when its BAND_READ transfers");
+        read_presenting = 0;
+        read_is_stray = 0;
+        fmt_rd_valid <= #(DRIVE_DELAY) 0;
       end else if (read_is_junk && read_junk_left > 0 && formatter_jobs.size() == 0) begin
         read_junk_left--;
       end else if (read_is_junk) begin
@@ -1191,7 +1384,7 @@ module mce_tb;
     if (chan) begin
       chan_rst_n = 0;
       chan_reset_epoch++;
-      if (!core) model.channel_reset();
+      if (!core) model.channel_reset($realtime - status_time > STATUS_SETTLED_NS);
     end
   endtask
 
@@ -1511,6 +1704,47 @@ module mce_tb;
     end
   endtask
 
+  // Reset the channel while the status word is on offer, and more than 100 ns after its transfer
+  //
+  // The first must abort the pass. The others come after the merge has taken the status word, so they abort
+  // nothing, send no CANCEL and let the retirement go ahead.
+  task automatic run_reset_around_status();
+    real delays[$];
+    delays = '{-1.0, STATUS_SETTLED_NS + 0.5, STATUS_SETTLED_NS + 7.0, 2.0 * STATUS_SETTLED_NS};
+    foreach (delays[index]) begin
+      bit [15:0] band;
+      pass_record pass;
+      int cancels;
+      band = 16'h0D84 + 16'(index * 5);
+      configure(REGISTER_BAND_SIZE, 17'd2);
+      commit(band, 16'd0, 1);
+      wait_quiet();
+      cancels = cancel_count;
+      clean(band, 0);
+      wait_sent();
+      pass = model.running;
+      if (delays[index] < 0.0) begin
+        do @(negedge chan_clk); while (!(read_presenting && read_is_status));
+      end else begin
+        while (!absent(pass) && !pass.status_sent) @(posedge chan_clk);
+        #(status_time + delays[index] - $realtime);
+      end
+      pulse_reset(0, 1);
+      wait_quiet();
+      if (delays[index] < 0.0) begin
+        expect_clean(band, CLEAN_ABORTED, 0);
+        if (cancel_count != cancels + 1) bench_fail("no CANCEL after a channel reset before the status word");
+        $display("%0.1f ns %s: channel reset with the status word on offer aborted the pass", $realtime, test_name);
+      end else begin
+        expect_clean(band, CLEAN_DONE, 1);
+        if (cancel_count != cancels)
+          bench_fail($sformatf("CANCEL after a channel reset %0.1f ns after the status word", delays[index]));
+        $display("%0.1f ns %s: channel reset %0.1f ns after the status word aborted nothing", $realtime, test_name,
+                 delays[index]);
+      end
+    end
+  endtask
+
   // Hold every input of the engine idle
   task automatic idle_inputs();
     bm_cmd_valid = 0;
@@ -1523,11 +1757,11 @@ module mce_tb;
     fmt_wr_ready = 0;
   endtask
 
-  // Check the ports between scan clocks, in reset and after it
+  // Check the ports in the reset after scan mode, and after it until the sweep ends
   task automatic check_scan_ports(bit in_reset, int clocks);
     string where;
-    if (in_reset) where = $sformatf("scan mode, in reset, scan clock %0d", clocks);
-    else where = $sformatf("scan mode, after reset, scan clock %0d", clocks);
+    if (in_reset) where = $sformatf("after scan mode, in reset, core clock %0d", clocks);
+    else where = $sformatf("after scan mode, after reset, core clock %0d", clocks);
     if (in_reset && (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid))
       bench_fail($sformatf("%s: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b", where,
                            bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid, bm_img_tvalid));
@@ -1540,16 +1774,16 @@ module mce_tb;
       bench_fail($sformatf("%s: request %016h is not a CANCEL", where, bm_req_data));
   endtask
 
-  // Reset both domains in scan mode while the merge holds a word, then resume in functional mode
+  // Shift in scan mode while the merge holds a word, then reset both domains in functional mode
   //
-  // The resets end in scan mode, so no reset synchronizer or flush acts once scan_mode falls, and a register
-  // that the reset missed keeps its value into the next pass. The macros are idle in scan mode, so the sweep
-  // leaves the first slots of each bank as they were, and the descriptors up to the next functional reset
-  // keep off slots 0 to 3.
+  // Both resets stay high while scan_mode is high, and are applied and released with scan_mode low. The scan
+  // clocks move every register to some other state, so the reset that follows must clear all of them before
+  // the next pass.
   task automatic run_scan_reset();
     bit [15:0] band;
     bit [15:0] later;
-    localparam int SCAN_CLOCKS_AFTER_RESET = 4;
+    realtime reset_start;
+    int clocks;
     band = 16'h2E5D;
     later = 16'h451C;
     configure(REGISTER_BAND_SIZE, 17'd1027);
@@ -1566,41 +1800,53 @@ module mce_tb;
     wait_core(24);
     $display("%0.1f ns %s: image stalled in sector %0d, entering scan mode", $realtime, test_name, read_sector);
 
-    // Enter scan mode with the scan clock low, then reset both domains
-    @(negedge core_clk);
+    // Enter scan mode with both resets high and both functional clocks low
+    do @(negedge core_clk or negedge chan_clk); while (core_clk || chan_clk);
     monitors_on = 0;
     #(2.0 * DRIVE_DELAY);
     idle_inputs();
+    formatter_drop(0);
     scan_mode = 1;
     #(DRIVE_DELAY);
-    start_reset(1, 1);
-    formatter_drop(0);
-    for (int clocks = 1; clocks <= 5; clocks++) begin
-      #20.0 scan_clk = 1;
-      #20.0 scan_clk = 0;
-      if (clocks >= 2) check_scan_ports(1, clocks);
-    end
 
-    // Release in scan mode and run a few scan clocks
-    #10.0;
-    core_rst_n = 1;
-    chan_rst_n = 1;
-    for (int clocks = 1; clocks <= SCAN_CLOCKS_AFTER_RESET; clocks++) begin
-      #10.0 scan_clk = 1;
+    // Shift a few scan clocks
+    scan_en = 1;
+    for (clocks = 1; clocks <= 5; clocks++) begin
+      scan_in = 8'(random_word());
+      #20.0 scan_clk = 1;
       #20.0 scan_clk = 0;
-      #10.0 check_scan_ports(0, clocks);
     end
+    scan_en = 0;
+    scan_in = 0;
+    #20.0;
 
     // Leave scan mode while both functional clocks are low
     do @(negedge core_clk or negedge chan_clk); while (core_clk || chan_clk);
     scan_mode = 0;
-    core_was_reset = 0;
-    core_release_cycle = core_cycle - SCAN_CLOCKS_AFTER_RESET;
+    $display("%0.1f ns %s: shifted in scan mode, back in functional mode, resetting both domains", $realtime,
+             test_name);
+
+    // Reset both domains for their minimum length, checking the ports from the second core clock on
+    @(negedge core_clk);
+    start_reset(1, 1);
+    reset_start = $realtime;
     image_stall_percent = 0;
     completion_stall_percent = 0;
     request_stall_percent = 0;
     monitors_on = 1;
-    $display("%0.1f ns %s: reset in scan mode done, back in functional mode", $realtime, test_name);
+    clocks = 0;
+    while ($realtime - reset_start < 150.0) begin
+      @(negedge core_clk);
+      clocks++;
+      if (clocks >= 2) check_scan_ports(1, clocks);
+    end
+    core_rst_n = 1;
+    chan_rst_n = 1;
+    for (clocks = 1; clocks <= 4; clocks++) begin
+      @(negedge core_clk);
+      check_scan_ports(0, clocks);
+    end
+    $display("%0.1f ns %s: reset after scan mode done", $realtime, test_name);
     wait_resumed();
 
     // Run a pass with no reset in between, then reset to sweep every slot
@@ -1615,7 +1861,7 @@ module mce_tb;
     wait_quiet();
     pulse_reset(1, 1);
     wait_resumed();
-    $display("%0.1f ns %s: pass after the reset in scan mode done", $realtime, test_name);
+    $display("%0.1f ns %s: pass after the shift in scan mode done", $realtime, test_name);
   endtask
 
   // Exercise back-pressure, CRC faults and a failed rewrite
@@ -2462,25 +2708,353 @@ module mce_tb;
     $display("FIGURE band_passes %0d", model.pass_count);
   endtask
 
-  // Offer one stray word on fmt_rd at a sweep of cycles after the CLEAN
+  // Drop-window cases
+
+  int stray_passes = 0;
+  int stray_before_count = 0;
+  int stray_stream_count = 0;
+  int stray_between_count = 0;
+  int stray_cancel_count = 0;
+  int stray_resume_count = 0;
+  int stray_beat_count = 0;
+  int stray_failed_count = 0;
+  int stray_reset_count = 0;
+  int stray_zone = 100;
+  int stray_step_errors = 0;
+
+  // Wait for a condition of the drop-window cases, or stop the run
+  task automatic stray_deadline(realtime deadline, string what);
+    if ($realtime > deadline) begin
+      bench_fail({what, ": ", state_text()});
+      end_run();
+    end
+  endtask
+
+  task automatic wait_band_read_held(real limit_us = 20.0);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (!(bm_req_valid && bm_req_data[63:62] == REQUEST_BAND_READ && core_rst_n)) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no BAND_READ on bm_req in time");
+    end
+  endtask
+
+  task automatic wait_band_read(int count, real limit_us = 20.0);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (band_read_count == count) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "BAND_READ not transferred in time");
+    end
+  endtask
+
+  // Wait until the stray words and beats asked for have transferred
+  task automatic wait_strays_sent(real limit_us = 20.0);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (stray_words_left > 0 || (read_presenting && read_is_stray) || fetch_junk_left > 0 || fetch_junk) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "stray words or beats not taken in time");
+    end
+  endtask
+
+  // Count a step's strays as dropped when every check of the step passed, and report the step
+  task automatic stray_step_start();
+    stray_step_errors = total_errors();
+  endtask
+
+  task automatic stray_step_end(string text, ref int dropped, input int words, input int beats);
+    int errors;
+    errors = total_errors() - stray_step_errors;
+    if (errors == 0) begin
+      dropped += words;
+      stray_beat_count += beats;
+    end else begin
+      stray_failed_count += words + beats;
+    end
+    $display("%0.1f ns %s: %0d MHz, %s, %s", $realtime, test_name, stray_zone, text,
+             errors == 0 ? "clean" : $sformatf("%0d errors", errors));
+  endtask
+
+  // Commit one extent at sector 0 of a band of two sectors, so that the pass reads a fetched sector, then
+  // a band sector whose words show any word taken out of place
+  task automatic stray_band(bit [15:0] band);
+    configure(REGISTER_BAND_SIZE, 17'd2);
+    commit(band, 16'd0, 1);
+    wait_quiet();
+  endtask
+
+  // Send one stray word, or a stream of them, that ends a set number of chan_clk edges before the BAND_READ
   //
-  // The interface drops every word that arrives while no band read is expected, the scan phase included. A word
-  // offered in the last cycles of the scan is still in the receive path when the pass starts, and this case
-  // fails on it, so it runs outside the sign-off set as a listed miss.
-  task automatic run_late_stray_word();
-    for (int offset = 500; offset <= 530; offset += 2) begin
-      bit [15:0] band;
-      band = 16'h4400 + 16'(offset * 4);
-      configure(REGISTER_BAND_SIZE, 17'd1025);
-      commit(band, 16'd1023, 1);
-      wait_quiet();
-      clean(band, 0, 31);
-      wait_sent();
-      while (core_cycle < mark_cycle[31] + longint'(offset)) @(posedge core_clk);
-      junk_words_wanted = 1;
-      wait_quiet();
-      $display("%0.1f ns %s: stray word %0d cycles after the CLEAN done", $realtime, test_name, offset);
+  // The BAND_READ is held on bm_req until the stray word has transferred, and then goes at the first core_clk
+  // edge after edges - 1 more chan_clk edges. A stream starts 1,200 chan_clk cycles before the CLEAN, more
+  // than the receive FIFO holds, and offers a word in every cycle until that point.
+  task automatic stray_before_band_read(bit [15:0] band, int edges, bit stream);
+    int reads;
+    int sent;
+    string what;
+    stray_band(band);
+    stray_step_start();
+    requests_held = 1;
+    stray_edges = edges;
+    stray_closed = 0;
+    stray_armed_count = stray_words_sent;
+    first_word_check = 1;
+    sent = stray_words_sent;
+    if (stream) begin
+      stray_stream = 1;
+      repeat (1200) @(posedge chan_clk);
+    end
+    reads = band_read_count;
+    clean(band, 0);
+    wait_sent();
+    wait_band_read_held();
+    if (!stream) stray_words_left = 1;
+    wait_band_read(reads);
+    requests_held = 0;
+    stray_edges = 0;
+    stray_stream = 0;
+    stray_closed = 0;
+    if (stray_measured_edges != edges)
+      bench_fail($sformatf("stray word %0d chan_clk edges before the BAND_READ, %0d intended", stray_measured_edges, edges));
+    wait_quiet();
+    first_word_check = 0;
+    expect_clean(band, CLEAN_DONE, 1);
+    stray_passes++;
+    what = stream ? $sformatf("stream of %0d stray words ending", stray_words_sent - sent) : "stray word";
+    what = $sformatf("%s %0d chan_clk edges (%0.1f ns) before the BAND_READ, first band word at edge %0d", what,
+                     stray_measured_edges, stray_lead, first_word_edge);
+    if (stream) stray_step_end(what, stray_stream_count, stray_words_sent - sent, 0);
+    else stray_step_end(what, stray_before_count, stray_words_sent - sent, 0);
+  endtask
+
+  // Assert resets in the drop window, offer strays after the CANCEL on both sides of the RESUME, then clean again
+  task automatic stray_reset_in_window(bit [15:0] band, bit core, bit chan, real delay);
+    int cancels;
+    int before_resume;
+    int after_resume;
+    int sent;
+    int beats;
+    realtime deadline;
+    stray_band(band);
+    stray_step_start();
+    cancels = cancel_count;
+    beats = fetch_strays_sent;
+    window_reset_core = core;
+    window_reset_chan = chan;
+    window_reset_delay = delay;
+    window_reset_done = 0;
+    window_reset_armed = 1;
+    resume_held = 1;
+    clean(band, 0);
+    wait_sent();
+    deadline = $realtime + 20000.0;
+    while (!window_reset_done) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no reset in the drop window");
+    end
+    if (window_reset_band_words != 0)
+      bench_fail($sformatf("%0d band words sent before the reset %0.1f ns after the BAND_READ", window_reset_band_words,
+                           delay));
+    deadline = $realtime + 20000.0;
+    while (cancel_count == cancels) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no CANCEL after a reset in the drop window");
+    end
+
+    // Offer strays while the RESUME is held back
+    sent = stray_words_sent;
+    wait_core(4);
+    stray_words_left = 16;
+    if (absent(fetch_pass) && fetch_jobs.size() == 0) fetch_junk_left += 4;
+    wait_strays_sent();
+    before_resume = stray_words_sent - sent;
+    if (!model.wait_resume) bench_fail("no RESUME wait after the CANCEL");
+    resume_held = 0;
+    wait_resumed();
+
+    // Offer strays after the RESUME, then clean the band again
+    sent = stray_words_sent;
+    stray_words_left = 16;
+    if (absent(fetch_pass) && fetch_jobs.size() == 0) fetch_junk_left += 4;
+    wait_strays_sent();
+    after_resume = stray_words_sent - sent;
+    wait_quiet();
+    if (cancel_count != cancels + 1)
+      bench_fail($sformatf("%0d CANCEL requests after a reset in the drop window, expected 1", cancel_count - cancels));
+    if (chan && !core) expect_clean(band, CLEAN_ABORTED, 0);
+    else if (clean_result.exists(band)) bench_fail($sformatf("CLEAN of band 0x%04h completed across a core reset", band));
+    clean_result.delete(band);
+    if (core) stray_band(band);
+    clean(band, 0);
+    wait_quiet();
+    expect_clean(band, CLEAN_DONE, 1);
+    stray_reset_count++;
+    stray_passes += 2;
+    stray_step_end($sformatf("reset core %b channel %b %0.1f ns after the BAND_READ, CANCEL, %0d stray words before and %0d after the RESUME, next pass",
+                             core, chan, delay, before_resume, after_resume), stray_cancel_count, before_resume, 0);
+    stray_step_end("stray words and beats after that RESUME", stray_resume_count, after_resume,
+                   fetch_strays_sent - beats);
+  endtask
+
+  // Offer stray words right after a status word and between passes, with stray beats
+  task automatic stray_between_passes(bit [15:0] band);
+    int sent;
+    int beats;
+    stray_band(band);
+    stray_step_start();
+    sent = stray_words_sent;
+    beats = fetch_strays_sent;
+    stray_after_status = 24;
+    clean(band, 0);
+    wait_quiet();
+    expect_clean(band, CLEAN_DONE, 1);
+    stray_words_left = 64;
+    fetch_junk_left = 16;
+    wait_strays_sent();
+    wait_quiet();
+    stray_passes++;
+    stray_step_end($sformatf("%0d stray words from the cycle after the status word on, and %0d stray beats, between passes",
+                             stray_words_sent - sent, fetch_strays_sent - beats), stray_between_count,
+                   stray_words_sent - sent, fetch_strays_sent - beats);
+  endtask
+
+  // Hold each CACHE_FETCH of a pass behind a stray beat, and send a stray beat after the last CRC beat
+  //
+  // The band of 1,026 sectors reads sectors 1,023 and 1,024 from the two window extents and 1,025 from the
+  // band. The first beat of each fetch goes in the cycle in which its CACHE_FETCH transfers.
+  task automatic stray_fetch_boundaries(bit [15:0] band);
+    int beats;
+    int same;
+    int unused;
+    configure(REGISTER_BAND_SIZE, 17'd1026);
+    commit(band, 16'd1023, 1);
+    commit(band, 16'd1024, 1);
+    wait_quiet();
+    stray_step_start();
+    beats = fetch_strays_sent;
+    same = fetch_same_cycle;
+    requests_held = 1;
+    fetch_stray_wanted = 1;
+    fetch_stray_after_last = 1;
+    clean(band, 0);
+    wait_sent();
+    offer_junk();
+    wait_quiet();
+    requests_held = 0;
+    fetch_stray_wanted = 0;
+    fetch_stray_after_last = 0;
+    expect_clean(band, CLEAN_DONE, 2);
+    if (fetch_same_cycle - same != 2)
+      bench_fail($sformatf("%0d of 2 first fetch beats transferred in the cycle of their CACHE_FETCH", fetch_same_cycle - same));
+    stray_passes++;
+    unused = 0;
+    stray_step_end($sformatf("%0d stray beats in the scan, before each held CACHE_FETCH and after the last CRC beat, %0d first beats in the CACHE_FETCH's cycle",
+                             fetch_strays_sent - beats, fetch_same_cycle - same), unused, 0, fetch_strays_sent - beats);
+  endtask
+
+  // Abort a pass while its CACHE_FETCH waits in bm_req, then send stray beats in the next pass's scan
+  //
+  // The CACHE_FETCH leaves bm_req after the abort and ahead of the CANCEL, and the buffer manager starts to
+  // answer it until the CANCEL ends the fetch. The next pass must still drop every beat before its own
+  // CACHE_FETCH.
+  task automatic stray_fetch_held_across_abort(bit [15:0] band);
+    int beats;
+    int cancels;
+    int unused;
+    longint released;
+    realtime deadline;
+    stray_band(band);
+    stray_step_start();
+    beats = fetch_strays_sent;
+    cancels = cancel_count;
+    requests_held = 1;
+    fetch_hold = 1;
+    clean(band, 0);
+    wait_sent();
+    deadline = $realtime + 20000.0;
+    while (!(bm_req_valid && bm_req_data[63:62] == REQUEST_CACHE_FETCH)) begin
+      @(posedge core_clk);
+      stray_deadline(deadline, "no CACHE_FETCH on bm_req in time");
     end
+    wait_core(6);
+    pulse_reset(0, 1);
+    wait_core(40);
+    if (!(bm_req_valid && bm_req_data[63:62] == REQUEST_CACHE_FETCH))
+      bench_fail("CACHE_FETCH no longer waits in bm_req after the channel reset");
+    released = core_cycle;
+    fetch_hold = 0;
+    requests_held = 0;
+    wait_quiet();
+    expect_clean(band, CLEAN_ABORTED, 0);
+    if (cancel_count != cancels + 1) bench_fail("no CANCEL after the CACHE_FETCH held across the abort");
+    else if (!(cache_fetch_cycle >= released && cache_fetch_cycle < cancel_cycle))
+      bench_fail("the held CACHE_FETCH did not leave bm_req after the abort and ahead of the CANCEL");
+    else $display("%0.1f ns %s: held CACHE_FETCH transferred %0d cycles after the channel reset ended, %0d cycles before the CANCEL",
+                  $realtime, test_name, cache_fetch_cycle - released + 40, cancel_cycle - cache_fetch_cycle);
+
+    // Clean the band again with stray beats in its scan
+    clean(band, 0);
+    wait_sent();
+    offer_junk();
+    wait_quiet();
+    expect_clean(band, CLEAN_DONE, 1);
+    stray_passes += 2;
+    unused = 0;
+    stray_step_end($sformatf("CACHE_FETCH held across an abort, %0d stray beats in the next scan, next pass",
+                             fetch_strays_sent - beats), unused, 0, fetch_strays_sent - beats);
+  endtask
+
+  // Change the zone while the channel is in reset and no pass runs
+  //
+  // The period changes in a low phase, so every phase of chan_clk is a whole half period of one zone.
+  task automatic change_zone(real period);
+    wait_quiet();
+    $display("%0.1f ns %s: channel reset for a zone change to %0.3f ns", $realtime, test_name, period);
+    start_reset(0, 1);
+    repeat (2) @(posedge chan_clk);
+    @(negedge chan_clk);
+    #(DRIVE_DELAY);
+    chan_period = period;
+    repeat (2) @(posedge chan_clk);
+    #(150.0);
+    chan_rst_n = 1;
+    stray_zone = int'(1000.0 / period + 0.5);
+    wait_quiet();
+  endtask
+
+  // Run every drop-window case of fmt_rd in one zone, and those of bm_fetch if asked
+  task automatic stray_zone_cases(int resets, bit fetch_cases);
+    bit [15:0] base;
+    real delays[$];
+    base = 16'h5000 + 16'(stray_zone * 64);
+    for (int edges = 1; edges <= STRAY_EDGES; edges++) stray_before_band_read(base + 16'(edges * 5), edges, 0);
+    stray_before_band_read(base + 16'd1, 1, 1);
+    delays = '{1.0, 17.0, 33.0, 49.0};
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int point = 0; point < resets; point++) begin
+        stray_reset_in_window(base + 16'h0800 + 16'(kind * 64 + point * 7), kind != 1, kind != 0,
+                              delays[point * (delays.size() - 1) / (resets > 1 ? resets - 1 : 1)]);
+      end
+    end
+    stray_between_passes(base + 16'h0A03);
+    if (fetch_cases) begin
+      stray_fetch_boundaries(base + 16'h0B06);
+      stray_fetch_held_across_abort(base + 16'h0C09);
+    end
+  endtask
+
+  task automatic run_stray();
+    stray_watch = 1;
+    stray_zone_cases(4, 1);
+    change_zone(1000.0 / 60.0);
+    stray_zone_cases(2, 0);
+    stray_watch = 0;
+    $display("%0.1f ns %s: %0d passes, %0d resets in the drop window, %0d first band words at the earliest edge, fmt_rd_ready low for at most %0d cycles under a stray word",
+             $realtime, test_name, stray_passes, stray_reset_count, first_word_early_count, stray_ready_low_max);
+    $display("%0.1f ns %s: strays dropped: %0d fmt_rd words 1 to %0d chan_clk edges before a BAND_READ, %0d in streams, %0d between passes, %0d after a CANCEL, %0d after its RESUME, %0d bm_fetch beats; %0d strays in steps that failed",
+             $realtime, test_name, stray_before_count, STRAY_EDGES, stray_stream_count, stray_between_count,
+             stray_cancel_count, stray_resume_count, stray_beat_count, stray_failed_count);
   endtask
 
   // Clean a band behind a commit that waits in its bank's request register
@@ -2519,28 +3093,9 @@ module mce_tb;
     $display("%0.1f ns %s: clean behind a waiting commit done", $realtime, test_name);
   endtask
 
-  initial begin
-    real period;
-    real limit;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("errors=%d", error_limit));
-    if ($value$plusargs("period_ns=%f", period)) core_period = period;
-    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
-    void'(random_word());
-    model = new();
-    if (test_name == "chan60") chan_period = 1000.0 / 60.0;
-    case (test_name)
-      "workload": run_limit_us = 1500.0;
-      "random": run_limit_us = 4000.0;
-      "window": run_limit_us = 1500.0;
-      default: run_limit_us = 3000.0;
-    endcase
-    if ($value$plusargs("limit_us=%f", limit)) run_limit_us = limit;
-    $display("%0.1f ns %s: seed %0d, core_clk %0.3f ns, chan_clk %0.3f ns", $realtime, test_name, seed, core_period,
-             chan_period);
-    clocks_running = 1;
-    case (test_name)
+  // Run one test from its reset
+  task automatic run_test(string name);
+    case (name)
       "workload": begin
         start_up(0);
         run_workload(3);
@@ -2597,6 +3152,7 @@ module mce_tb;
         start_up(1);
         run_reset_sweep(0, 1, 24, 1.7);
         run_reset_after_status(8);
+        run_reset_around_status();
         run_long_channel_reset(0);
         run_long_channel_reset(1);
         run_stream_until_cancel(0);
@@ -2636,10 +3192,69 @@ module mce_tb;
       end
       "stray": begin
         start_up(0);
-        run_late_stray_word();
+        run_stray();
       end
-      default: bench_fail($sformatf("unknown test %s", test_name));
+      default: bench_fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Clear the stimulus settings of a test before the next one in the same run
+  task automatic clear_settings();
+    traffic_on = 0;
+    firmware_on = 0;
+    command_gap_percent = 0;
+    completion_stall_percent = 0;
+    request_stall_percent = 0;
+    fetch_gap_percent = 0;
+    image_stall_percent = 0;
+    read_gap_percent = 0;
+    rewrite_stall_percent = 0;
+    fetch_fault_percent = 0;
+    rewrite_bubble = 0;
+    formatter_keeps_abort = 0;
+    fetch_until_cancel = 0;
+  endtask
+
+  function automatic real limit_of(string name);
+    case (name)
+      "workload": return 1500.0;
+      "random": return 4000.0;
+      "window": return 1500.0;
+      default: return 3000.0;
+    endcase
+  endfunction
+
+  initial begin
+    real period;
+    real limit;
+    string next_test;
+    next_test = "";
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("errors=%d", error_limit));
+    if ($value$plusargs("period_ns=%f", period)) core_period = period;
+    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
+    void'(random_word());
+    model = new();
+    if (test_name == "chan60") chan_period = 1000.0 / 60.0;
+    run_limit_us = limit_of(test_name);
+    if (next_test != "") run_limit_us += limit_of(next_test);
+    if ($value$plusargs("limit_us=%f", limit)) run_limit_us = limit;
+    $display("%0.1f ns %s: seed %0d, core_clk %0.3f ns, chan_clk %0.3f ns", $realtime, test_name, seed, core_period,
+             chan_period);
+    clocks_running = 1;
+    run_test(test_name);
+
+    // Run a second test after a reset of both domains, which its start applies
+    if (next_test != "") begin
+      wait_quiet();
+      if (next_test == "chan60") bench_fail("chan60 sets its zone before the clocks start and cannot follow a test");
+      clear_settings();
+      $display("%0.1f ns %s: done, %s follows", $realtime, test_name, next_test);
+      test_name = next_test;
+      run_test(test_name);
+    end
     probe_commits();
     wait_quiet();
     model.final_check();
