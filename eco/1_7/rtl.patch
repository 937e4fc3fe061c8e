Release 1.7: clock gates on the registers that load on an enable, each gate's enable the OR of its registers' load conditions

diff -ru a/rtl/mce.sv b/rtl/mce.sv
--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -145,6 +145,7 @@
   mce_ingress u_ingress (
     .clk                   (core_clock),
     .rst_n                 (core_rst_n_sync),
+    .scan_en               (scan_en),
     .bm_cmd_valid          (bm_cmd_valid),
     .bm_cmd_ready          (bm_cmd_ready),
     .bm_cmd_data           (bm_cmd_data),
@@ -295,6 +296,7 @@
   ) u_sequencer (
     .clk                   (core_clock),
     .rst_n                 (core_rst_n_sync),
+    .scan_en               (scan_en),
     .flush                 (core_flush),
     .clean_valid           (clean_valid),
     .clean_band            (clean_band),
@@ -373,6 +375,7 @@
   // Clock crossing
   mce_cdc_fifo u_rx_fifo (
     .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .write_clk   (chan_clock),
     .write_rst_n (chan_rst_n_sync),
     .write_flush (chan_flush),
@@ -391,6 +394,7 @@
 
   mce_cdc_fifo u_tx_fifo (
     .scan_mode   (scan_mode),
+    .scan_en     (scan_en),
     .write_clk   (core_clock),
     .write_rst_n (core_rst_n_sync),
     .write_flush (core_flush),
diff -ru a/rtl/mce_cdc_fifo.sv b/rtl/mce_cdc_fifo.sv
--- a/rtl/mce_cdc_fifo.sv
+++ b/rtl/mce_cdc_fifo.sv
@@ -2,6 +2,7 @@
 
 module mce_cdc_fifo (
   input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        write_clk,
   input  logic        write_rst_n,
   input  logic        write_flush,
@@ -53,6 +54,7 @@
   logic [2:0]  buffer_count_next;
   logic        read_valid_q;
   logic        pop;
+  logic [3:0]  buffer_clk;
   logic [10:0] write_binary_sync;
 
   // Advance the write pointer
@@ -203,14 +205,25 @@
     end
   end
 
-  // Fill the output buffer
-  always_ff @(posedge read_clk or negedge read_rst_n) begin
-    if (!read_rst_n) begin
-      for (int i = 0; i < 4; i++) begin
+  // Fill the output buffer, each entry on a clock gated by its load
+  for (genvar i = 0; i < 4; i++) begin : g_buffer
+    logic clock_enable;
+
+    assign clock_enable = load_valid_q & (buffer_write_index_q == 2'(i));
+
+    mce_clock_gate u_buffer_gate (
+      .clk       (read_clk),
+      .enable    (clock_enable),
+      .scan_en   (scan_en),
+      .gated_clk (buffer_clk[i])
+    );
+
+    always_ff @(posedge buffer_clk[i] or negedge read_rst_n) begin
+      if (!read_rst_n) begin
         buffer_q[i] <= '0;
+      end else if (clock_enable) begin
+        buffer_q[i] <= load_high_q ? high_data_q : low_data_q;
       end
-    end else if (load_valid_q) begin
-      buffer_q[buffer_write_index_q] <= load_high_q ? high_data_q : low_data_q;
     end
   end
 
diff -ru a/rtl/mce_ingress.sv b/rtl/mce_ingress.sv
--- a/rtl/mce_ingress.sv
+++ b/rtl/mce_ingress.sv
@@ -3,6 +3,7 @@
 module mce_ingress (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             bm_cmd_valid,
   output logic             bm_cmd_ready,
@@ -93,6 +94,8 @@
   local_completion_t local_tail_q;
   logic [1:0]        local_count_q;
   logic              local_pop;
+  logic              local_clock_enable;
+  logic              local_clk;
   logic [63:0]       local_beat;
 
   logic                   completion_in_valid;
@@ -222,7 +225,17 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Gate the queue's clock while nothing is queued or taken
+  assign local_clock_enable = local_go | local_pop;
+
+  mce_clock_gate u_local_gate (
+    .clk       (clk),
+    .enable    (local_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (local_clk)
+  );
+
+  always_ff @(posedge local_clk or negedge rst_n) begin
     if (!rst_n) begin
       local_head_q  <= '0;
       local_tail_q  <= '0;
diff -ru a/rtl/mce_sequencer.sv b/rtl/mce_sequencer.sv
--- a/rtl/mce_sequencer.sv
+++ b/rtl/mce_sequencer.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             flush,
 
   input  logic             clean_valid,
@@ -125,12 +126,57 @@
   logic [5:0]  retire_received_q;
   logic [5:0]  retired_q;
   logic [3:0]  pass_status;
+  logic        pass_clock_enable;
+  logic        entry_clock_enable;
+  logic        insert_clock_enable;
+  logic        retire_clock_enable;
+  logic        pass_clk;
+  logic        entry_clk;
+  logic        insert_clk;
+  logic        retire_clk;
 
   assign bank  = band_q[1:0];
   assign start = (state_q == IDLE) & pending_valid_q & ~resume_wait_q & ~flush;
 
+  // Gate the clocks of the registers that load on an enable
+  //
+  // Each enable is the OR of the load conditions of the registers behind its
+  // gate, so every register loads in the same cycles as on a free clock.
+  assign pass_clock_enable   = clean_valid | start | (state_q == SCAN_END) | crc_fail_valid;
+  assign entry_clock_enable  = map_scan_valid[bank];
+  assign insert_clock_enable = scan_valid_q;
+  assign retire_clock_enable = state_q == RETIRE;
+
+  mce_clock_gate u_pass_gate (
+    .clk       (clk),
+    .enable    (pass_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (pass_clk)
+  );
+
+  mce_clock_gate u_scan_gate (
+    .clk       (clk),
+    .enable    (entry_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (entry_clk)
+  );
+
+  mce_clock_gate u_insert_gate (
+    .clk       (clk),
+    .enable    (insert_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (insert_clk)
+  );
+
+  mce_clock_gate u_retire_gate (
+    .clk       (clk),
+    .enable    (retire_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (retire_clk)
+  );
+
   // Hold a second CLEAN
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_valid_q     <= 1'b0;
       pending_band_q      <= '0;
@@ -228,33 +274,41 @@
   end
 
   // Take the band of the pass
+  always_ff @(posedge pass_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      band_q      <= '0;
+      band_size_q <= '0;
+    end else if (start) begin
+      band_q      <= pending_band_q;
+      band_size_q <= pending_band_size_q;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      band_q       <= '0;
-      band_size_q  <= '0;
       scan_start_q <= '0;
     end else begin
       scan_start_q <= {4{start}} & (4'b0001 << pending_band_q[1:0]);
-      if (start) begin
-        band_q      <= pending_band_q;
-        band_size_q <= pending_band_size_q;
-      end
     end
   end
 
   assign map_scan_start = scan_start_q;
 
   // Register the scanned entries
+  always_ff @(posedge entry_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scan_entry_q <= '0;
+    end else if (map_scan_valid[bank]) begin
+      scan_entry_q <= map_scan_entry[bank];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       scan_valid_q <= 1'b0;
-      scan_entry_q <= '0;
       scan_slot_q  <= '0;
     end else begin
       scan_valid_q <= (state_q == SCAN) & map_scan_valid[bank];
-      if (map_scan_valid[bank]) begin
-        scan_entry_q <= map_scan_entry[bank];
-      end
       if (start) begin
         scan_slot_q <= '0;
       end else if (scan_valid_q) begin
@@ -272,23 +326,27 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      insert_valid_q    <= 1'b0;
-      insert_first_q    <= '0;
-      insert_last_q     <= '0;
-      insert_address_q  <= '0;
-      insert_sequence_q <= '0;
-      beyond_q          <= 1'b0;
-      scan_done_q       <= 1'b0;
+      insert_valid_q <= 1'b0;
+      beyond_q       <= 1'b0;
+      scan_done_q    <= 1'b0;
     end else begin
       insert_valid_q <= scan_valid_q & band_match & inside_band;
       beyond_q       <= scan_valid_q & band_match & ~inside_band;
       scan_done_q    <= scan_valid_q & (&scan_slot_q);
-      if (scan_valid_q) begin
-        insert_first_q    <= {scan_tag[5:0], scan_entry_q[51:42]};
-        insert_last_q     <= scan_entry_q[41:32];
-        insert_address_q  <= scan_entry_q[31:10];
-        insert_sequence_q <= scan_entry_q[9:0];
-      end
+    end
+  end
+
+  always_ff @(posedge insert_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      insert_first_q    <= '0;
+      insert_last_q     <= '0;
+      insert_address_q  <= '0;
+      insert_sequence_q <= '0;
+    end else if (scan_valid_q) begin
+      insert_first_q    <= {scan_tag[5:0], scan_entry_q[51:42]};
+      insert_last_q     <= scan_entry_q[41:32];
+      insert_address_q  <= scan_entry_q[31:10];
+      insert_sequence_q <= scan_entry_q[9:0];
     end
   end
 
@@ -298,6 +356,7 @@
   ) u_window (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .clear           (start),
     .insert_valid    (insert_valid_q),
     .insert_first    (insert_first_q),
@@ -331,7 +390,7 @@
   end
 
   // Fix the band read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       first_sector_q <= '0;
       sector_count_q <= '0;
@@ -432,7 +491,7 @@
   end
 
   // Mark failed fetches
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
       crc_failed_q <= '0;
       crc_error_q  <= 1'b0;
@@ -462,8 +521,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       retire_valid_q <= '0;
-      retire_slot_q  <= '0;
-      retire_entry_q <= '0;
       retire_sent_q  <= '0;
     end else if (start) begin
       retire_sent_q  <= '0;
@@ -473,9 +530,17 @@
       end
     end else if ((state_q == RETIRE) & (pointer_q != count) & ~crc_failed_here) begin
       retire_valid_q <= 4'b0001 << bank;
+      retire_sent_q  <= retire_sent_q + 6'd1;
+    end
+  end
+
+  always_ff @(posedge retire_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      retire_slot_q  <= '0;
+      retire_entry_q <= '0;
+    end else if (~start & (retire_valid_q == 4'd0) & (state_q == RETIRE) & (pointer_q != count) & ~crc_failed_here) begin
       retire_slot_q  <= band_q[10:2] ^ {read_group, 3'b000};
       retire_entry_q <= {1'b1, band_q[15:11], read_group, read_first[9:0], read_last, read_address, read_sequence};
-      retire_sent_q  <= retire_sent_q + 6'd1;
     end
   end
 
diff -ru a/rtl/mce_sort_window.sv b/rtl/mce_sort_window.sv
--- a/rtl/mce_sort_window.sv
+++ b/rtl/mce_sort_window.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        clear,
   input  logic        insert_valid,
@@ -39,6 +40,18 @@
   logic [5:0]            count_q;
   logic [SORT_DEPTH-1:0] below;
   logic                  full;
+  logic                  clock_enable;
+  logic                  gated_clk;
+
+  // Gate the clock while nothing is inserted or cleared
+  assign clock_enable = clear | insert_valid;
+
+  mce_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
 
   // Compare every entry with the new extent
   //
@@ -72,7 +85,7 @@
       assign lower_sequence = sequence_q[i-1];
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge gated_clk or negedge rst_n) begin
       if (!rst_n) begin
         first_q[i]    <= '0;
         last_q[i]     <= '0;
@@ -88,7 +101,7 @@
   end
 
   // Count the entries
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       occupied_q <= '0;
       count_q    <= '0;
