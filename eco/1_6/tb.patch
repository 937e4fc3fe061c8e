Release 1.6 bench: +test=stray and +test=early_word send a word at each chan_clk edge of the 50 ns after a
BAND_READ, with and without stalls on bm_img, and at the edges on both sides, and the model gives status 5 to a
band read taken one word early.

--- a/tb/mce_ref_model.sv
+++ b/tb/mce_ref_model.sv
@@ -24,6 +24,12 @@
   localparam int CLEAN_BUSY = 2;
   localparam int CLEAN_CRC_ERRORS = 3;
   localparam int CLEAN_REWRITE_FAILED = 4;
+  localparam int CLEAN_OUT_OF_STEP = 5;
+
+  // Outcome of a word sent in the 50 ns after a BAND_READ
+  localparam int EARLY_UNKNOWN = 0;
+  localparam int EARLY_DROPPED = 1;
+  localparam int EARLY_TAKEN = 2;
 
   // Sizes
   localparam int SORT_DEPTH = 26;
@@ -249,6 +255,10 @@
     bit judgement_due;
     bit completion_seen;
     bit abort_maybe;
+    bit last_word_zero;
+    bit early_sent;
+    bit [31:0] early_word;
+    int early_outcome;
 
     function new(int number, bit [15:0] band, int band_size, int first_index);
       this.number = number;
@@ -277,12 +287,37 @@
       return 0;
     endfunction
 
+    // Give the formatter's word of a sector of the band read
+    function bit [31:0] band_read_word(bit [15:0] sector, int word);
+      if (last_word_zero && sector == read_first + 16'(read_count - 1) && word == WORDS_PER_SECTOR - 1) return 32'd0;
+      return band_word(band, sector, word, data_pass);
+    endfunction
+
+    // Give the word one place earlier in the band read, the early word before the first
+    function bit [31:0] shifted_word(bit [15:0] sector, int word);
+      int index;
+      index = int'(sector - read_first) * WORDS_PER_SECTOR + word - 1;
+      if (index < 0) return early_word;
+      return band_read_word(read_first + 16'(index / WORDS_PER_SECTOR), index % WORDS_PER_SECTOR);
+    endfunction
+
+    // Tell from the first merged word of a band sector whether the early word was dropped or taken
+    //
+    // Either outcome is allowed, and which one comes depends on the synchronizers' timing. A taken word moves
+    // every later band word by one place.
+    function void settle_early(bit [15:0] sector, int word, bit [31:0] data);
+      if (!early_sent || early_outcome != EARLY_UNKNOWN || extent_of(sector) >= 0) return;
+      if (data == shifted_word(sector, word) && data != band_read_word(sector, word)) early_outcome = EARLY_TAKEN;
+      else early_outcome = EARLY_DROPPED;
+    endfunction
+
     // Give the merged word of a sector of the band read
     function bit [31:0] merged_word(bit [15:0] sector, int word);
       int position;
       bit [21:0] address;
       position = extent_of(sector);
-      if (position < 0) return band_word(band, sector, word, data_pass);
+      if (position < 0 && early_outcome == EARLY_TAKEN) return shifted_word(sector, word);
+      if (position < 0) return band_read_word(sector, word);
       address = window.entries[position].address + 22'(sector - window.first_sector(position));
       return cache_word(address, word, data_pass);
     endfunction
@@ -677,6 +712,9 @@
       pass.status_sent = 1;
       pass.status_value = value;
       if (value != 0 || pass.aborted || no_window(pass.window)) return;
+
+      // Retire nothing after a band read taken one word early
+      if (pass.early_outcome == EARLY_TAKEN) return;
       for (int position = 0; position < pass.window.size(); position++) begin
         bit [8:0] slot;
         slot = pass.window.slots[position];
@@ -959,6 +997,22 @@
         fail($sformatf("pass %0d band 0x%04h: %0d extents left, expected %0d", pass.number, pass.band, left_count,
                        pass.left_options[0]));
 
+      // Check a pass whose band read was taken one word early
+      if (pass.early_sent && pass.early_outcome == EARLY_UNKNOWN)
+        fail($sformatf("pass %0d completed before its band data showed where the early word went", pass.number));
+      if (pass.early_outcome == EARLY_TAKEN) begin
+        if (status != CLEAN_OUT_OF_STEP)
+          fail($sformatf("pass %0d band 0x%04h: band read taken one word early, status %0d, expected %0d", pass.number,
+                         pass.band, status, CLEAN_OUT_OF_STEP));
+        if (retired_count != 0 || pass.retired_seen != 0)
+          fail($sformatf("pass %0d band 0x%04h: band read taken one word early, %0d extents retired", pass.number,
+                         pass.band, retired_count));
+        for (int position = 0; position < pass.window.size(); position++) begin
+          if (retire_owner[pass.bank][pass.window.slots[position]] == pass) retire_owner[pass.bank][pass.window.slots[position]] = null;
+        end
+        return;
+      end
+
       // Check the status
       begin
         bit any_failed;
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -166,6 +166,21 @@
   int fetch_same_cycle = 0;
   int fetch_strays_sent = 0;
 
+  // Early-word cases
+  int early_edge = 0;
+  bit early_released = 0;
+  realtime early_release_time = 0;
+  int early_edges_seen = 0;
+  bit early_presented = 0;
+  bit early_transferred = 0;
+  int early_transfer_edge = 0;
+  realtime early_lead = 0;
+  bit early_zero_next = 0;
+  pass_record early_pass = null;
+  string early_dropped_edges = "";
+  string early_caught_edges = "";
+  int early_case_count = 0;
+
   // Random numbers
   function automatic int unsigned random_word();
     random_state = random_state ^ (random_state << 13);
@@ -673,7 +688,15 @@
           image_jobs.push_back(pass);
           formatter_jobs.push_back(pass);
           formatter_job_times.push_back($realtime);
+          if (early_zero_next) begin
+            early_zero_next = 0;
+            pass.last_word_zero = 1;
+            early_pass = pass;
+          end
         end
+        if (early_edge > 0 && (!early_released || $realtime - early_release_time > 0.01 ||
+                               early_release_time - $realtime > 0.01))
+          bench_fail($sformatf("BAND_READ transferred at %0.1f ns, not at its planned edge", $realtime));
       end
       REQUEST_CACHE_FETCH: begin
         cache_fetch_cycle = core_cycle;
@@ -741,6 +764,16 @@
         stray_closed = 1;
         request_release = 1;
       end
+    end else if (bm_req_data[63:62] == REQUEST_BAND_READ && early_edge > 0) begin
+
+      // Release the BAND_READ at a core_clk edge with a chan_clk edge before the next one, for an early word
+      if (!early_released && chan_edge_time + chan_edge_period > $realtime + 0.5 &&
+          chan_edge_time + chan_edge_period < $realtime + core_edge_period - 0.5) begin
+        early_released = 1;
+        early_release_time = $realtime + core_edge_period;
+        early_edges_seen = 0;
+        request_release = 1;
+      end
     end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_hold) begin
       return;
     end else if (bm_req_data[63:62] == REQUEST_CACHE_FETCH && fetch_stray_wanted) begin
@@ -782,6 +815,7 @@
         image_pass = null;
         return;
       end
+      image_pass.settle_early(sector, image_beat, data);
       if (data != image_pass.merged_word(sector, image_beat))
         bench_fail($sformatf("image sector 0x%04h beat %0d is %08h, expected %08h (pass %0d)", sector, image_beat, data,
                              image_pass.merged_word(sector, image_beat), image_pass.number));
@@ -1002,6 +1036,7 @@
   bit read_is_status = 0;
   bit read_is_junk = 0;
   bit read_is_stray = 0;
+  bit read_is_early = 0;
   int read_junk_left = 0;
   bit [31:0] status_value = 0;
   longint last_write_cycle = 0;
@@ -1042,6 +1077,7 @@
       return;
     end
     sector = format_pass.read_first + 16'(write_sector);
+    format_pass.settle_early(sector, write_word, data);
     expected = format_pass.merged_word(sector, write_word);
     if (data != expected)
       bench_fail($sformatf("rewrite sector 0x%04h word %0d is %08h, expected %08h (pass %0d)", sector, write_word, data,
@@ -1075,6 +1111,7 @@
     read_presenting = 0;
     read_is_junk = 0;
     read_is_stray = 0;
+    read_is_early = 0;
     read_junk_left = 0;
     fmt_rd_valid <= #(DRIVE_DELAY) 0;
   endtask
@@ -1094,6 +1131,9 @@
     end else if (monitors_on) begin
       chan_checks();
 
+      // Count chan_clk edges after a BAND_READ released for an early word
+      if (early_released && $realtime > early_release_time) early_edges_seen++;
+
       // Measure how long a stray word waits for fmt_rd_ready
       if (stray_watch && read_presenting && read_is_stray && !fmt_rd_ready && chan_rst_n && !fmt_abort) ready_low_run++;
       else ready_low_run = 0;
@@ -1105,10 +1145,19 @@
       if (fmt_wr_valid && fmt_wr_ready && chan_rst_n) take_rewrite(fmt_wr_data, fmt_wr_last);
       if (fmt_rd_valid && fmt_rd_ready && chan_rst_n) begin
         last_activity = $realtime;
-        if ($realtime > band_read_time && $realtime <= band_read_time + BAND_WORD_GAP_NS)
+        if (!read_is_early && $realtime > band_read_time && $realtime <= band_read_time + BAND_WORD_GAP_NS)
           bench_fail($sformatf("fmt_rd word %08h transferred %0.1f ns after the BAND_READ, within its %0.0f ns", fmt_rd_data,
                                $realtime - band_read_time, BAND_WORD_GAP_NS));
-        if (read_is_stray) begin
+        if (read_is_early) begin
+          read_is_early = 0;
+          early_transferred = 1;
+          early_transfer_edge = int'(chan_cycle + 1 - band_read_edges);
+          early_lead = $realtime - band_read_time;
+          if (!absent(early_pass)) begin
+            early_pass.early_sent = 1;
+            early_pass.early_word = fmt_rd_data;
+          end
+        end else if (read_is_stray) begin
           read_is_stray = 0;
           stray_words_sent++;
           if (stray_words_left > 0) stray_words_left--;
@@ -1156,6 +1205,7 @@
         read_presenting = 1;
         read_is_junk = 1;
         read_is_stray = 0;
+        read_is_early = 0;
         read_is_status = 0;
         read_junk_left = 48;
         fmt_rd_valid <= #(DRIVE_DELAY) 1;
@@ -1186,7 +1236,13 @@
       if (!read_presenting) begin
         read_is_status = 0;
         read_is_junk = 0;
-        if (absent(format_pass) && formatter_jobs.size() == 0 && chan_rst_n && !stray_closed &&
+        if (early_released && !early_presented && early_edges_seen == early_edge - 1 && chan_rst_n) begin
+          early_presented = 1;
+          read_presenting = 1;
+          read_is_early = 1;
+          fmt_rd_valid <= #(DRIVE_DELAY) 1;
+          fmt_rd_data <= #(DRIVE_DELAY) 32'h5E5E_0000 | 32'(16'(early_edge));
+        end else if (absent(format_pass) && formatter_jobs.size() == 0 && chan_rst_n && !stray_closed &&
             (stray_stream || stray_words_left > 0)) begin
           read_presenting = 1;
           read_is_stray = 1;
@@ -1195,8 +1251,7 @@
         end else if (!absent(format_pass) && read_sector < format_pass.read_count && !chance(read_gap_percent)) begin
           read_presenting = 1;
           fmt_rd_valid <= #(DRIVE_DELAY) 1;
-          fmt_rd_data <= #(DRIVE_DELAY) band_word(format_pass.band, format_pass.read_first + 16'(read_sector), read_word,
-                                   format_pass.data_pass);
+          fmt_rd_data <= #(DRIVE_DELAY) format_pass.band_read_word(format_pass.read_first + 16'(read_sector), read_word);
         end else if (!absent(format_pass) && read_sector == format_pass.read_count &&
                      write_sector == format_pass.read_count && !chance(read_gap_percent)) begin
           read_presenting = 1;
@@ -3073,12 +3128,160 @@
     end
   endtask
 
+  // Report one early-word case and check its outcome
+  //
+  // A dropped word leaves a pass that completes as a legal one. A taken word moves the band by one word, and
+  // the pass must then complete with status 5, retire nothing, and leave its extents to the next pass.
+  task automatic early_word_result(bit [15:0] band, int edge_number, string timing, int outcome);
+    bit [63:0] header;
+    int status;
+    int retired;
+    string what;
+    string next;
+    if (!clean_result.exists(band)) begin
+      bench_fail($sformatf("no CLEAN completion of band 0x%04h after an early word at edge %0d", band, edge_number));
+      return;
+    end
+    header = clean_result[band];
+    status = int'(header[57:54]);
+    retired = int'(header[15:10]);
+    next = "";
+    if (outcome == EARLY_TAKEN) begin
+      what = "caught";
+      if (status == CLEAN_DONE || retired != 0)
+        bench_fail($sformatf("band 0x%04h read one word early completed with status %0d and %0d extents retired", band,
+                             status, retired));
+      expect_clean(band, CLEAN_OUT_OF_STEP, 0);
+      early_caught_edges = $sformatf("%s %0d", early_caught_edges, edge_number);
+
+      // Clean the band again without an early word
+      clean_result.delete(band);
+      clean(band, 0);
+      wait_quiet();
+      expect_clean(band, CLEAN_DONE, 1);
+      if (clean_result.exists(band))
+        next = $sformatf(", next pass status %0d with %0d retired", clean_result[band][57:54], clean_result[band][15:10]);
+    end else if (outcome == EARLY_DROPPED) begin
+      what = "dropped";
+      expect_clean(band, CLEAN_DONE, 1);
+      early_dropped_edges = $sformatf("%s %0d", early_dropped_edges, edge_number);
+    end else begin
+      what = "legal";
+      expect_clean(band, CLEAN_DONE, 1);
+    end
+    early_case_count++;
+    $display("%0.1f ns %s: early word: %0d MHz, edge %0d (%s), %s, status %0d, %0d extents retired%s", $realtime,
+             test_name, stray_zone, edge_number, timing, what, status, retired, next);
+  endtask
+
+  // Send one word at a set chan_clk edge in the 50 ns after a BAND_READ, then stream the band as usual
+  //
+  // The BAND_READ is held on bm_req and released at a core_clk edge that has a chan_clk edge before the next
+  // one, so the word can be put on offer at that edge for edge 1. The last band word is 0, so a band read
+  // taken one word early ends on a status word of 0. Stalls on bm_img hold the status word back while the
+  // transmit FIFO drains, which a check made only as the status word is taken would miss.
+  task automatic early_word_in_window(bit [15:0] band, int edge_number, int stall_percent = 0);
+    int reads;
+    stray_band(band);
+    image_stall_percent = stall_percent;
+    early_pass = null;
+    early_zero_next = 1;
+    early_edge = edge_number;
+    early_released = 0;
+    early_presented = 0;
+    early_transferred = 0;
+    requests_held = 1;
+    first_word_check = 1;
+    reads = band_read_count;
+    clean(band, 0);
+    wait_sent();
+    wait_band_read(reads);
+    requests_held = 0;
+    wait_quiet();
+    image_stall_percent = 0;
+    first_word_check = 0;
+    early_edge = 0;
+    early_released = 0;
+    if (!early_transferred || early_transfer_edge != edge_number)
+      bench_fail($sformatf("early word at chan_clk edge %0d after the BAND_READ, %0d intended", early_transfer_edge,
+                           edge_number));
+    if (absent(early_pass)) begin
+      bench_fail($sformatf("no pass of band 0x%04h for its early word", band));
+      return;
+    end
+    early_word_result(band, edge_number, $sformatf("%0.1f ns after the BAND_READ%s", early_lead,
+                      stall_percent > 0 ? $sformatf(", bm_img stalled in %0d%% of cycles", stall_percent) : ""),
+                      early_pass.early_outcome);
+  endtask
+
+  // Report which edges of the window dropped the early word and which caught it
+  task automatic early_word_summary(int window_edges, string what);
+    string dropped;
+    string caught;
+    dropped = early_dropped_edges == "" ? " none" : early_dropped_edges;
+    caught = early_caught_edges == "" ? " none" : early_caught_edges;
+    $display("%0.1f ns %s: early word: %0d MHz%s, window edges 1 to %0d, dropped at edges%s, caught at edges%s",
+             $realtime, test_name, stray_zone, what, window_edges, dropped, caught);
+    early_dropped_edges = "";
+    early_caught_edges = "";
+  endtask
+
+  // Run the cases of a word in the 50 ns after a BAND_READ in one zone, and at the edges on both sides
+  //
+  // Edge 0 is the last chan_clk edge before the BAND_READ's edge, where the stray word of the cases before the
+  // BAND_READ goes. At the first legal edge no word goes early, and the first band word transfers there.
+  task automatic early_word_cases();
+    bit [15:0] base;
+    int window_edges;
+    base = 16'h5D00 + 16'(stray_zone * 64);
+    window_edges = int'($ceil(BAND_WORD_GAP_NS / chan_period - 0.001));
+    early_dropped_edges = "";
+    early_caught_edges = "";
+
+    // Check the edge before the window
+    early_zero_next = 1;
+    stray_before_band_read(base, 1, 0);
+    early_word_result(base, 0, "stray word before the BAND_READ", EARLY_UNKNOWN);
+
+    // Check every edge of the window
+    for (int edge_number = 1; edge_number <= window_edges; edge_number++)
+      early_word_in_window(base + 16'(edge_number * 5), edge_number);
+    early_word_summary(window_edges, "");
+
+    // Check every edge of the window again with stalls on bm_img
+    for (int edge_number = 1; edge_number <= window_edges; edge_number++)
+      early_word_in_window(base + 16'h0040 + 16'(edge_number * 5), edge_number, 80);
+    early_word_summary(window_edges, ", bm_img stalled");
+
+    // Check the first legal edge
+    stray_band(base + 16'd3);
+    early_zero_next = 1;
+    first_word_check = 1;
+    clean(base + 16'd3, 0);
+    wait_quiet();
+    first_word_check = 0;
+    if (first_word_edge != window_edges + 1)
+      bench_fail($sformatf("first band word at chan_clk edge %0d, the first legal edge is %0d", first_word_edge,
+                           window_edges + 1));
+    early_word_result(base + 16'd3, first_word_edge, "first band word, none early", EARLY_UNKNOWN);
+  endtask
+
+  task automatic run_early_word();
+    early_word_cases();
+    change_zone(1000.0 / 60.0);
+    early_word_cases();
+    $display("%0.1f ns %s: %0d early-word cases", $realtime, test_name, early_case_count);
+  endtask
+
   task automatic run_stray();
     stray_watch = 1;
     stray_zone_cases(4, 1);
+    early_word_cases();
     change_zone(1000.0 / 60.0);
     stray_zone_cases(2, 0);
+    early_word_cases();
     stray_watch = 0;
+    $display("%0.1f ns %s: %0d early-word cases", $realtime, test_name, early_case_count);
     $display("%0.1f ns %s: %0d passes, %0d resets in the drop window, %0d first band words at the earliest edge, fmt_rd_ready low for at most %0d cycles under a stray word",
              $realtime, test_name, stray_passes, stray_reset_count, first_word_early_count, stray_ready_low_max);
     $display("%0.1f ns %s: strays dropped: %0d fmt_rd words 1 to %0d chan_clk edges before a BAND_READ, %0d in streams, %0d between passes, %0d after a CANCEL, %0d after its RESUME, %0d bm_fetch beats; %0d strays in steps that failed",
@@ -3223,6 +3426,10 @@
         start_up(0);
         run_stray();
       end
+      "early_word": begin
+        start_up(0);
+        run_early_word();
+      end
       default: bench_fail($sformatf("unknown test %s", name));
     endcase
   endtask
