Release 1.6: fail a pass whose band read was taken one word early, by the transmit FIFO's state while its status word waits

diff --git a/rtl/mce.sv b/rtl/mce.sv
--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -96,6 +96,8 @@
   logic                core_rx_ready;
   logic [31:0]         core_rx_data;
   logic [10:0]         core_rx_level;
+  logic                core_tx_top_apart;
+  logic                status_step;
   logic                core_tx_valid;
   logic                core_tx_ready;
   logic [31:0]         core_tx_data;
@@ -325,6 +327,7 @@
     .crc_fail_index        (crc_fail_index),
     .status_valid          (status_valid),
     .status_ok             (status_ok),
+    .status_step           (status_step),
     .abort_done            (abort_done)
   );
 
@@ -347,6 +350,8 @@
     .crc_fail_index    (crc_fail_index),
     .status_valid      (status_valid),
     .status_ok         (status_ok),
+    .status_step       (status_step),
+    .tx_top_apart      (core_tx_top_apart),
     .abort_done        (abort_done),
     .rx_valid          (core_rx_valid),
     .rx_ready          (core_rx_ready),
@@ -374,6 +379,7 @@
     .write_valid (chan_rx_valid),
     .write_ready (chan_rx_ready),
     .write_data  (chan_rx_data),
+    .write_top_apart (),
     .read_clk    (core_clock),
     .read_rst_n  (core_rst_n_sync),
     .read_flush  (core_flush),
@@ -391,6 +397,7 @@
     .write_valid (core_tx_valid),
     .write_ready (core_tx_ready),
     .write_data  (core_tx_data),
+    .write_top_apart (core_tx_top_apart),
     .read_clk    (chan_clock),
     .read_rst_n  (chan_rst_n_sync),
     .read_flush  (chan_flush),
diff --git a/rtl/mce_cdc_fifo.sv b/rtl/mce_cdc_fifo.sv
--- a/rtl/mce_cdc_fifo.sv
+++ b/rtl/mce_cdc_fifo.sv
@@ -8,6 +8,7 @@
   input  logic        write_valid,
   output logic        write_ready,
   input  logic [31:0] write_data,
+  output logic        write_top_apart,
   input  logic        read_clk,
   input  logic        read_rst_n,
   input  logic        read_flush,
@@ -78,6 +79,15 @@
 
   assign write_ready = write_ready_q;
 
+  // Compare the top bits of the write pointer and the synchronized read pointer
+  //
+  // At a write pointer on a multiple of 1,024 they differ exactly while the
+  // read side, as this side sees it, has not yet taken every word written.
+  // The top bit of a Gray code is the binary one, so the binary pointer
+  // serves, and the read pointer is already synchronized: this adds no
+  // crossing.
+  assign write_top_apart = write_binary_q[10] ^ read_gray_sync[10];
+
   // Synchronize the pointers
   mce_sync #(
     .WIDTH (11)
diff --git a/rtl/mce_merge.sv b/rtl/mce_merge.sv
--- a/rtl/mce_merge.sv
+++ b/rtl/mce_merge.sv
@@ -18,6 +18,7 @@
   output logic [5:0]  crc_fail_index,
   output logic        status_valid,
   output logic        status_ok,
+  output logic        status_step,
   output logic        abort_done,
   input  logic        rx_valid,
   output logic        rx_ready,
@@ -26,6 +27,7 @@
   output logic        tx_valid,
   input  logic        tx_ready,
   output logic [31:0] tx_data,
+  input  logic        tx_top_apart,
   input  logic        bm_fetch_tvalid,
   output logic        bm_fetch_tready,
   input  logic [31:0] bm_fetch_tdata,
@@ -80,6 +82,9 @@
   logic [5:0]  crc_fail_index_q;
   logic        status_valid_q;
   logic        status_ok_q;
+  logic        status_step_q;
+  logic        status_step_set;
+  logic        status_step_next;
   logic        abort_done_q;
 
   logic        band_read_sent_q;
@@ -467,17 +472,37 @@
     end
   end
 
+  // Hold whether the pass is out of step
+  //
+  // The formatter sends the status word only once it has written the whole
+  // rewrite, and the read side of the transmit FIFO takes each word before the
+  // formatter can have it, so while a legal status word waits the transmit FIFO
+  // is empty as this side sees it. A band read taken one word early instead
+  // ends on its last band word while the rewrite is still in the FIFO. Every
+  // pass writes whole sectors of 1,024 words, so from the last sector's CRC
+  // beat on the write pointer stands on a multiple of 1,024, and the FIFO holds
+  // a word exactly when the top bits of the two pointers differ. A word that
+  // waits in the status state with the tops apart sets the flag, which holds
+  // until the next pass starts, so a stall on the image port cannot hide it.
+  assign status_step_set  = (state_q == STATUS) & rx_valid & tx_top_apart;
+  assign status_step_next = status_step_set | (status_step_q & (state_q != DROP));
+
   // Report the end of the pass
+  //
+  // A pass out of step does not report its status word as good, and it
+  // completes with status 5 and retires nothing.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       status_valid_q <= 1'b0;
       status_ok_q    <= 1'b0;
+      status_step_q  <= 1'b0;
       abort_done_q   <= 1'b0;
     end else begin
       status_valid_q <= take_status;
+      status_step_q  <= status_step_next;
       abort_done_q   <= (state_q == ABORT) & (~packet_open_q | image_ready);
       if (take_status) begin
-        status_ok_q <= rx_data == 32'd0;
+        status_ok_q <= (rx_data == 32'd0) & ~status_step_next;
       end
     end
   end
@@ -487,6 +512,7 @@
   assign crc_fail_index = crc_fail_index_q;
   assign status_valid   = status_valid_q;
   assign status_ok      = status_ok_q;
+  assign status_step    = status_step_q;
   assign abort_done     = abort_done_q;
 
 endmodule
diff --git a/rtl/mce_sequencer.sv b/rtl/mce_sequencer.sv
--- a/rtl/mce_sequencer.sv
+++ b/rtl/mce_sequencer.sv
@@ -41,6 +41,7 @@
   input  logic [5:0]       crc_fail_index,
   input  logic             status_valid,
   input  logic             status_ok,
+  input  logic             status_step,
   input  logic             abort_done
 );
 
@@ -502,7 +503,7 @@
     if (aborted_q) begin
       pass_status = 4'd1;
     end else if (status_seen_q & ~status_good_q) begin
-      pass_status = 4'd4;
+      pass_status = status_step ? 4'd5 : 4'd4;
     end else if (crc_error_q) begin
       pass_status = 4'd3;
     end else begin
