Release 1.2: drop the words in front of a band read, and fetched beats in front of their CACHE_FETCH

diff --git a/rtl/mce.sv b/rtl/mce.sv
index c5da5e0..d0041b9 100644
--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -95,6 +95,7 @@ module mce #(
   logic                core_rx_valid;
   logic                core_rx_ready;
   logic [31:0]         core_rx_data;
+  logic [10:0]         core_rx_level;
   logic                core_tx_valid;
   logic                core_tx_ready;
   logic [31:0]         core_tx_data;
@@ -334,6 +335,8 @@ module mce #(
     .flush             (core_flush),
     .scan_en           (scan_en),
     .pass_start        (pass_start),
+    .request_transfer  (bm_req_valid & bm_req_ready),
+    .request_kind      (bm_req_data[63:62]),
     .pass_first_sector (pass_first_sector),
     .pass_sector_count (pass_sector_count),
     .window_count      (window_count),
@@ -348,6 +351,7 @@ module mce #(
     .rx_valid          (core_rx_valid),
     .rx_ready          (core_rx_ready),
     .rx_data           (core_rx_data),
+    .rx_level          (core_rx_level),
     .tx_valid          (core_tx_valid),
     .tx_ready          (core_tx_ready),
     .tx_data           (core_tx_data),
@@ -375,7 +379,8 @@ module mce #(
     .read_flush  (core_flush),
     .read_valid  (core_rx_valid),
     .read_ready  (core_rx_ready),
-    .read_data   (core_rx_data)
+    .read_data   (core_rx_data),
+    .read_level  (core_rx_level)
   );
 
   mce_cdc_fifo u_tx_fifo (
@@ -391,7 +396,8 @@ module mce #(
     .read_flush  (chan_flush),
     .read_valid  (chan_tx_valid),
     .read_ready  (chan_tx_ready),
-    .read_data   (chan_tx_data)
+    .read_data   (chan_tx_data),
+    .read_level  ()
   );
 
   // Formatter port
@@ -416,18 +422,39 @@ module mce #(
   );
 
 `ifndef SYNTHESIS
-  // Check the receive path at each band read
+  // Check the drop in front of each band read
   //
-  // The sequencer hands a BAND_READ to the request port without waiting for
-  // the receive FIFO to drain, and relies on the scan of 512 slots to drain
-  // what an aborted pass left. A word still between fmt_rd and the merge
-  // here would be merged as band data. Synthesis skips this block.
+  // Every word that the read skid took before the BAND_READ transferred must
+  // be popped, and so dropped, before the merge leaves its drop state. The
+  // FIFO address of the first later word is sampled at the transfer, counting
+  // the words still in the skid. Synthesis skips this block.
+  logic [10:0] check_band_read_first;
+  logic        check_band_read_open;
+  logic [10:0] check_popped;
+
+  assign check_popped = u_rx_fifo.read_binary_q - {8'd0, u_rx_fifo.credit_q};
+
+  always @(posedge core_clock or negedge core_rst_n_sync) begin
+    if (!core_rst_n_sync) begin
+      check_band_read_open  <= 1'b0;
+      check_band_read_first <= '0;
+    end else if (core_flush) begin
+      check_band_read_open <= 1'b0;
+    end else if (bm_req_valid & bm_req_ready & (bm_req_data[63:62] == 2'd0)) begin
+      check_band_read_open  <= 1'b1;
+      check_band_read_first <= u_rx_fifo.write_binary_q
+                             + {10'd0, u_fmt_port.u_read_skid.main_valid_q}
+                             + {10'd0, u_fmt_port.u_read_skid.spare_valid_q};
+    end else if (u_merge.state_q == 3'd1) begin
+      check_band_read_open <= 1'b0;
+    end
+  end
+
   always @(posedge core_clock) begin
-    if (core_rst_n_sync & pass_start) begin
-      assert (~chan_rx_valid & ~core_rx_valid & (u_rx_fifo.write_gray_q == u_rx_fifo.read_gray_q)
-              & (u_rx_fifo.credit_q == 3'd0))
-        else $error("mce: BAND_READ of band %h sector %h sent while the receive FIFO holds a word",
-                    bm_req_data[61:46], bm_req_data[45:30]);
+    if (core_rst_n_sync & ~core_flush & check_band_read_open & (u_merge.state_q == 3'd1)) begin
+      assert (check_popped - check_band_read_first < 11'd1024)
+        else $error("mce: band data of band %h starts at FIFO word %0d, before word %0d, the first after the BAND_READ",
+                    u_sequencer.band_q, check_popped, check_band_read_first);
     end
   end
 
diff --git a/rtl/mce_cdc_fifo.sv b/rtl/mce_cdc_fifo.sv
index eaa5f86..60aae9d 100644
--- a/rtl/mce_cdc_fifo.sv
+++ b/rtl/mce_cdc_fifo.sv
@@ -13,7 +13,8 @@ module mce_cdc_fifo (
   input  logic        read_flush,
   output logic        read_valid,
   input  logic        read_ready,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+  output logic [10:0] read_level
 );
 
   // Write side
@@ -51,6 +52,7 @@ module mce_cdc_fifo (
   logic [2:0]  buffer_count_next;
   logic        read_valid_q;
   logic        pop;
+  logic [10:0] write_binary_sync;
 
   // Advance the write pointer
   assign push              = write_valid & write_ready_q;
@@ -226,4 +228,18 @@ module mce_cdc_fifo (
   assign read_valid = read_valid_q;
   assign read_data  = buffer_q[buffer_read_index_q];
 
+  // Count the words that the read side has seen and not popped
+  //
+  // The count comes from the synchronized write pointer, so it adds no
+  // crossing. It is read only where the merge drops the words in front of a
+  // band read.
+  always_comb begin
+    write_binary_sync[10] = write_gray_sync[10];
+    for (int i = 9; i >= 0; i--) begin
+      write_binary_sync[i] = write_binary_sync[i + 1] ^ write_gray_sync[i];
+    end
+  end
+
+  assign read_level = write_binary_sync - read_binary_q + {8'd0, credit_q};
+
 endmodule
diff --git a/rtl/mce_merge.sv b/rtl/mce_merge.sv
index 5963773..d75b4ed 100644
--- a/rtl/mce_merge.sv
+++ b/rtl/mce_merge.sv
@@ -6,6 +6,8 @@ module mce_merge (
   input  logic        flush,
   input  logic        scan_en,
   input  logic        pass_start,
+  input  logic        request_transfer,
+  input  logic [1:0]  request_kind,
   input  logic [15:0] pass_first_sector,
   input  logic [16:0] pass_sector_count,
   input  logic [5:0]  window_count,
@@ -20,6 +22,7 @@ module mce_merge (
   input  logic        rx_valid,
   output logic        rx_ready,
   input  logic [31:0] rx_data,
+  input  logic [10:0] rx_level,
   output logic        tx_valid,
   input  logic        tx_ready,
   output logic [31:0] tx_data,
@@ -39,11 +42,15 @@ module mce_merge (
     START,
     DATA,
     STATUS,
-    ABORT
+    ABORT,
+    DROP
   } state_t;
 
   localparam logic [10:0] CRC_BEAT = 11'd1024;
   localparam logic [10:0] MID_BEAT = 11'd512;
+  localparam logic [1:0]  REQUEST_BAND_READ = 2'd0;
+  localparam logic [1:0]  REQUEST_CACHE_FETCH = 2'd1;
+  localparam logic [2:0]  DROP_WAIT_LAST = 3'd7;
 
   logic        gated_clk;
   logic        clock_enable;
@@ -75,6 +82,12 @@ module mce_merge (
   logic        status_ok_q;
   logic        abort_done_q;
 
+  logic        band_read_sent_q;
+  logic [2:0]  drop_wait_q;
+  logic        drop_counted_q;
+  logic [10:0] drop_count_q;
+  logic [5:0]  fetch_sent_q;
+
   logic        fetch_valid;
   logic        fetch_ready;
   logic [31:0] fetch_data;
@@ -101,6 +114,13 @@ module mce_merge (
   logic        window_done;
   logic [15:0] probe_sector;
   logic        probe_inside;
+  logic        dropping;
+  logic        rx_pop;
+  logic        drop_load;
+  logic        drop_done;
+  logic [5:0]  fetch_extent;
+  logic        fetch_expected;
+  logic        fetch_taken;
 
   // Gate the clock while there is no work
   //
@@ -216,6 +236,59 @@ module mce_merge (
     end
   end
 
+  // Drop the words in front of the band read
+  //
+  // Words sent before the BAND_READ can still be in the receive path when it
+  // transfers. Eight cycles after the transfer every such word has reached
+  // the synchronized write pointer, so the words that the FIFO has seen then
+  // are counted and dropped, and the band data starts at the next one.
+  assign dropping  = (state_q == DROP) & (~drop_counted_q | (drop_count_q != 11'd0));
+  assign rx_pop    = rx_valid & rx_ready;
+  assign drop_load = band_read_sent_q & ~drop_counted_q & (drop_wait_q == DROP_WAIT_LAST);
+  assign drop_done = drop_counted_q & (drop_count_q == 11'd0);
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      band_read_sent_q <= 1'b0;
+      drop_wait_q      <= '0;
+      drop_counted_q   <= 1'b0;
+      drop_count_q     <= '0;
+    end else if (state_q != DROP) begin
+      band_read_sent_q <= 1'b0;
+      drop_wait_q      <= '0;
+      drop_counted_q   <= 1'b0;
+      drop_count_q     <= '0;
+    end else if (~band_read_sent_q) begin
+      band_read_sent_q <= request_transfer & (request_kind == REQUEST_BAND_READ);
+    end else if (drop_load) begin
+      drop_counted_q <= 1'b1;
+      drop_count_q   <= rx_level - {10'd0, rx_pop};
+    end else if (~drop_counted_q) begin
+      drop_wait_q <= drop_wait_q + 3'd1;
+    end else if (rx_pop) begin
+      drop_count_q <= drop_count_q - 11'd1;
+    end
+  end
+
+  // Take fetched beats only for extents already requested
+  //
+  // A beat for an extent whose CACHE_FETCH has not transferred is dropped.
+  // Past the middle of a fetched sector the window index may already point
+  // at the next extent, so the sector's own extent is used there.
+  assign fetch_extent   = (fetch_now_q & (beat_q > MID_BEAT)) ? sector_extent_q : window_index_q;
+  assign fetch_expected = fetch_sent_q > fetch_extent;
+  assign fetch_taken    = fetch_valid & fetch_expected;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetch_sent_q <= '0;
+    end else if ((state_q == IDLE) & pass_start) begin
+      fetch_sent_q <= '0;
+    end else if (request_transfer & (request_kind == REQUEST_CACHE_FETCH) & (state_q != IDLE)) begin
+      fetch_sent_q <= fetch_sent_q + 6'd1;
+    end
+  end
+
   // Take the next beat of the sector
   //
   // A fetched data beat is taken together with the band word it replaces, so
@@ -223,7 +296,7 @@ module mce_merge (
   assign running      = state_q == DATA;
   assign at_crc_beat  = beat_q == CRC_BEAT;
   assign need_rx      = ~at_crc_beat;
-  assign inputs_valid = (~need_rx | rx_valid) & (~fetch_now_q | fetch_valid);
+  assign inputs_valid = (~need_rx | rx_valid) & (~fetch_now_q | fetch_taken);
   assign load_ready   = ~word_valid_q | emit;
   assign take         = running & ~flush & load_ready & inputs_valid;
   assign take_status  = (state_q == STATUS) & ~flush & ~word_valid_q & rx_valid;
@@ -234,14 +307,24 @@ module mce_merge (
         rx_ready    = 1'b1;
         fetch_ready = ~pass_start;
       end
+      DROP: begin
+        rx_ready    = ~flush & dropping;
+        fetch_ready = ~fetch_expected;
+      end
       PROBE,
       START: begin
         rx_ready    = 1'b0;
-        fetch_ready = 1'b0;
+        fetch_ready = ~fetch_expected;
       end
       DATA: begin
-        rx_ready    = ~flush & load_ready & need_rx & (~fetch_now_q | fetch_valid);
-        fetch_ready = fetch_now_q ? (~flush & load_ready & (~need_rx | rx_valid)) : window_done;
+        rx_ready    = ~flush & load_ready & need_rx & (~fetch_now_q | fetch_taken);
+        if (~fetch_expected) begin
+          fetch_ready = 1'b1;
+        end else if (fetch_now_q) begin
+          fetch_ready = ~flush & load_ready & (~need_rx | rx_valid);
+        end else begin
+          fetch_ready = 1'b0;
+        end
       end
       STATUS: begin
         rx_ready    = ~flush & ~word_valid_q;
@@ -345,7 +428,14 @@ module mce_merge (
       case (state_q)
         IDLE: begin
           if (pass_start) begin
-            state_q <= flush ? ABORT : PROBE;
+            state_q <= flush ? ABORT : DROP;
+          end
+        end
+        DROP: begin
+          if (flush) begin
+            state_q <= ABORT;
+          end else if (drop_done) begin
+            state_q <= PROBE;
           end
         end
         PROBE: begin
