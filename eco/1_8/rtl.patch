--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -47,2 +47,4 @@
   logic                chan_rst_n_sync;
+  logic                core_port_clear;
+  logic                chan_port_clear;
   logic                core_flush;
@@ -77,2 +79,3 @@
   logic                resume;
+  logic                cancel_sent;
   logic                pass_completion_valid;
@@ -139,2 +142,4 @@
     .chan_rst_n_sync (chan_rst_n_sync),
+    .core_port_clear (core_port_clear),
+    .chan_port_clear (chan_port_clear),
     .core_flush      (core_flush),
@@ -146,2 +151,3 @@
     .clk                   (core_clock),
+    .port_clear            (core_port_clear),
     .rst_n                 (core_rst_n_sync),
@@ -170,2 +176,3 @@
     .resume                (resume),
+    .cancel_sent           (cancel_sent),
     .pass_completion_valid (pass_completion_valid),
@@ -297,2 +304,3 @@
     .clk                   (core_clock),
+    .port_clear            (core_port_clear),
     .rst_n                 (core_rst_n_sync),
@@ -305,2 +313,3 @@
     .resume                (resume),
+    .cancel_sent           (cancel_sent),
     .pass_completion_valid (pass_completion_valid),
@@ -338,2 +347,3 @@
     .clk               (core_clock),
+    .port_clear        (core_port_clear),
     .rst_n             (core_rst_n_sync),
@@ -416,2 +426,3 @@
     .clk          (chan_clock),
+    .port_clear   (chan_port_clear),
     .rst_n        (chan_rst_n_sync),
--- a/rtl/mce_fmt_port.sv
+++ b/rtl/mce_fmt_port.sv
@@ -2,6 +2,7 @@
 
 module mce_fmt_port (
   input  logic        clk,
+  input  logic        port_clear,
   input  logic        rst_n,
   input  logic        flush,
   input  logic        fmt_rd_valid,
@@ -20,7 +21,7 @@
   input  logic [31:0] tx_data
 );
 
-  logic        port_rst_n;
+  logic        port_hold;
   logic        abort_q;
   logic [9:0]  word_count_q;
   logic [4:0]  quiet_count_q;
@@ -30,19 +31,16 @@
   logic        tx_accept;
   logic [32:0] write_beat;
 
-  // Hold the port registers in reset during a flush
+  // Clear the port registers in reset and flush
   //
-  // The flush comes from a synchronizer register and is forced low in scan
-  // mode, so this reset is glitch free and shifting never asserts it.
-  assign port_rst_n = rst_n & ~flush;
+  // Both the reset's port clear and the flush come from synchronizer
+  // registers and are low in scan mode. The port registers take them at a
+  // clock edge, so the ports change only as an edge does.
+  assign port_hold = port_clear | flush;
 
   // Raise abort in reset and flush
-  always_ff @(posedge clk or negedge port_rst_n) begin
-    if (!port_rst_n) begin
-      abort_q <= 1'b1;
-    end else begin
-      abort_q <= 1'b0;
-    end
+  always_ff @(posedge clk) begin
+    abort_q <= port_hold;
   end
 
   assign fmt_abort = abort_q;
@@ -52,7 +50,7 @@
     .WIDTH (32)
   ) u_read_skid (
     .clk       (clk),
-    .rst_n     (port_rst_n),
+    .clear     (port_hold),
     .in_valid  (fmt_rd_valid),
     .in_ready  (fmt_rd_ready),
     .in_data   (fmt_rd_data),
@@ -67,8 +65,10 @@
   // two, so the rewrite of a pass starts only once eight words have had time
   // to queue. A formatter that never stalls then gets a word in every clock
   // of the pass.
-  always_ff @(posedge clk or negedge port_rst_n) begin
-    if (!port_rst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quiet_count_q <= '0;
+    end else if (flush) begin
       quiet_count_q <= '0;
     end else if (tx_valid) begin
       quiet_count_q <= '0;
@@ -77,11 +77,11 @@
     end
   end
 
-  always_ff @(posedge clk or negedge port_rst_n) begin
-    if (!port_rst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       start_count_q <= '0;
       streaming_q   <= 1'b0;
-    end else if (&quiet_count_q) begin
+    end else if (flush | (&quiet_count_q)) begin
       start_count_q <= '0;
       streaming_q   <= 1'b0;
     end else if (tx_valid & ~streaming_q) begin
@@ -94,8 +94,10 @@
   assign tx_ready  = write_ready & streaming_q;
   assign tx_accept = tx_valid & tx_ready;
 
-  always_ff @(posedge clk or negedge port_rst_n) begin
-    if (!port_rst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_count_q <= '0;
+    end else if (flush) begin
       word_count_q <= '0;
     end else if (tx_accept) begin
       word_count_q <= word_count_q + 10'd1;
@@ -109,7 +111,7 @@
     .WIDTH (33)
   ) u_write_skid (
     .clk       (clk),
-    .rst_n     (port_rst_n),
+    .clear     (port_hold),
     .in_valid  (tx_valid & streaming_q),
     .in_ready  (write_ready),
     .in_data   (write_beat),
--- a/rtl/mce_ingress.sv
+++ b/rtl/mce_ingress.sv
@@ -4,2 +4,3 @@
   input  logic             clk,
+  input  logic             port_clear,
   input  logic             rst_n,
@@ -33,2 +34,3 @@
   output logic             resume,
+  input  logic             cancel_sent,
 
@@ -66,2 +68,5 @@
   logic [63:0] command;
+  logic        cancel_epoch_q;
+  logic        command_epoch;
+  logic        resume_fresh;
 
@@ -115,4 +120,7 @@
   // Open the port once the map is swept
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  //
+  // The sweep register drives bm_cmd_ready with the skid's ready register, so
+  // it clears with the port registers at an edge.
+  always_ff @(posedge clk) begin
+    if (port_clear) begin
       map_ready_q <= 1'b0;
@@ -131,13 +139,27 @@
 
+  // Count CANCEL transfers
+  //
+  // Each descriptor carries the count's low bit from its acceptance, so a
+  // RESUME accepted at or before a CANCEL's transfer is told from a later one
+  // however long it waits behind other descriptors. One bit is enough, since
+  // the next CANCEL needs a pass that only a later RESUME can start.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cancel_epoch_q <= 1'b0;
+    end else if (cancel_sent) begin
+      cancel_epoch_q <= ~cancel_epoch_q;
+    end
+  end
+
   mce_skid #(
-    .WIDTH (64)
+    .WIDTH (65)
   ) u_command_skid (
     .clk       (clk),
-    .rst_n     (rst_n),
+    .clear     (port_clear),
     .in_valid  (command_in_valid),
     .in_ready  (command_in_ready),
-    .in_data   (bm_cmd_data),
+    .in_data   ({cancel_epoch_q, bm_cmd_data}),
     .out_valid (command_valid),
     .out_ready (command_take),
-    .out_data  (command)
+    .out_data  ({command_epoch, command})
   );
@@ -189,2 +211,5 @@
 
+  // Take a RESUME only if no CANCEL has transferred since its acceptance
+  assign resume_fresh = command_epoch == (cancel_epoch_q ^ cancel_sent);
+
   // Write the configuration registers
@@ -195,3 +220,3 @@
     end else begin
-      resume_q <= local_go & is_config & (config_register == 4'd1);
+      resume_q <= local_go & is_config & (config_register == 4'd1) & resume_fresh;
       if (local_go & is_config & (config_register == 4'd0) & band_size_legal) begin
@@ -349,3 +374,3 @@
     .clk       (clk),
-    .rst_n     (rst_n),
+    .clear     (port_clear),
     .in_valid  (completion_in_valid),
--- a/rtl/mce_merge.sv
+++ b/rtl/mce_merge.sv
@@ -2,6 +2,7 @@
 
 module mce_merge (
   input  logic        clk,
+  input  logic        port_clear,
   input  logic        rst_n,
   input  logic        flush,
   input  logic        scan_en,
@@ -83,6 +84,7 @@
   logic        status_valid_q;
   logic        status_ok_q;
   logic        status_step_q;
+  logic        rewrite_written;
   logic        status_step_set;
   logic        status_step_next;
   logic        abort_done_q;
@@ -131,9 +133,11 @@
   //
   // The fetch skid stays ready while the clock is stopped, so beats that
   // arrive between passes complete their handshake and are dropped. Its low
-  // ready after reset keeps the clock running for the one edge that raises it.
+  // ready after reset keeps the clock running for the one edge that raises it,
+  // and the port clear runs it for the edges that clear both skids.
   assign busy         = state_q != IDLE;
   assign clock_enable = busy
+                      | port_clear
                       | pass_start
                       | fetch_valid
                       | ~bm_fetch_tready
@@ -153,7 +157,7 @@
     .WIDTH (33)
   ) u_fetch_skid (
     .clk       (gated_clk),
-    .rst_n     (rst_n),
+    .clear     (port_clear),
     .in_valid  (bm_fetch_tvalid),
     .in_ready  (bm_fetch_tready),
     .in_data   ({bm_fetch_tlast, bm_fetch_tdata}),
@@ -166,7 +170,7 @@
     .WIDTH (33)
   ) u_image_skid (
     .clk       (gated_clk),
-    .rst_n     (rst_n),
+    .clear     (port_clear),
     .in_valid  (image_valid),
     .in_ready  (image_ready),
     .in_data   ({image_last, image_data}),
@@ -479,12 +483,15 @@
   // formatter can have it, so while a legal status word waits the transmit FIFO
   // is empty as this side sees it. A band read taken one word early instead
   // ends on its last band word while the rewrite is still in the FIFO. Every
-  // pass writes whole sectors of 1,024 words, so from the last sector's CRC
-  // beat on the write pointer stands on a multiple of 1,024, and the FIFO holds
-  // a word exactly when the top bits of the two pointers differ. A word that
-  // waits in the status state with the tops apart sets the flag, which holds
-  // until the next pass starts, so a stall on the image port cannot hide it.
-  assign status_step_set  = (state_q == STATUS) & rx_valid & tx_top_apart;
+  // pass writes whole sectors of 1,024 words, so once the last rewrite word has
+  // left the word register the write pointer stands on a multiple of 1,024, and
+  // the FIFO holds a word exactly when the top bits of the two pointers differ.
+  // From that cycle on, also while a cached last sector waits for its CRC beat,
+  // a word that waits with the tops apart sets the flag. The flag holds until
+  // the next pass starts, so a stall on the image port cannot hide it.
+  assign rewrite_written  = (state_q == STATUS)
+                          | ((state_q == DATA) & at_crc_beat & (sectors_left_q == 17'd1) & ~word_valid_q);
+  assign status_step_set  = rewrite_written & rx_valid & tx_top_apart;
   assign status_step_next = status_step_set | (status_step_q & (state_q != DROP));
 
   // Report the end of the pass
--- a/rtl/mce_reset_sync.sv
+++ b/rtl/mce_reset_sync.sv
@@ -4,25 +4,34 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_mode,
-  output logic rst_n_sync
+  output logic rst_n_sync,
+  output logic port_clear
 );
 
   logic stage1_q;
   logic stage2_q;
+  logic stage3_q;
 
-  // Assert at once, release after two edges
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage1_q <= 1'b0;
-      stage2_q <= 1'b0;
-    end else begin
-      stage1_q <= 1'b1;
-      stage2_q <= stage1_q;
-    end
+  // Sample both edges of the reset
+  //
+  // The first two stages synchronize the port. The logic's reset is the OR of
+  // the second stage and a copy of it one edge later, so the logic enters
+  // reset at the third edge after the port falls and leaves it at the second
+  // after the port rises (one more edge when the change comes within the first
+  // edge's setup and hold window). The port registers clear through their data
+  // inputs from the second stage at the same edges, so a reset changes the
+  // ports only as an edge does, within their budgets. The two inputs of the OR
+  // change at one edge only for a reset shorter than two clock periods, far
+  // under the minimum. The clock must run while the reset is low.
+  always_ff @(posedge clk) begin
+    stage1_q <= rst_n;
+    stage2_q <= stage1_q;
+    stage3_q <= stage2_q;
   end
 
   // The port drives the reset in scan mode, so that a 0 shifted through the
-  // second stage never resets the domain.
-  assign rst_n_sync = scan_mode ? rst_n : stage2_q;
+  // stages never resets the domain, and the ports are never cleared.
+  assign rst_n_sync = scan_mode ? rst_n : (stage2_q | stage3_q);
+  assign port_clear = ~stage2_q & ~scan_mode;
 
 endmodule
--- a/rtl/mce_resets.sv
+++ b/rtl/mce_resets.sv
@@ -8,6 +8,8 @@
   input  logic chan_rst_n,
   output logic core_rst_n_sync,
   output logic chan_rst_n_sync,
+  output logic core_port_clear,
+  output logic chan_port_clear,
   output logic core_flush,
   output logic chan_flush
 );
@@ -20,14 +22,16 @@
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .scan_mode  (scan_mode),
-    .rst_n_sync (core_rst_n_sync)
+    .rst_n_sync (core_rst_n_sync),
+    .port_clear (core_port_clear)
   );
 
   mce_reset_sync u_chan_reset_sync (
     .clk        (chan_clk),
     .rst_n      (chan_rst_n),
     .scan_mode  (scan_mode),
-    .rst_n_sync (chan_rst_n_sync)
+    .rst_n_sync (chan_rst_n_sync),
+    .port_clear (chan_port_clear)
   );
 
   // Carry each reset to the other domain as a flush
--- a/rtl/mce_sequencer.sv
+++ b/rtl/mce_sequencer.sv
@@ -6,2 +6,3 @@
   input  logic             clk,
+  input  logic             port_clear,
   input  logic             rst_n,
@@ -15,2 +16,3 @@
   input  logic             resume,
+  output logic             cancel_sent,
   output logic             pass_completion_valid,
@@ -72,2 +74,3 @@
   logic        resume_wait_q;
+  logic        cancel_queued_q;
   logic [15:0] band_q;
@@ -198,4 +201,18 @@
   //
-  // A RESUME that arrives before the CANCEL has been handed to the request
-  // port belongs to no cancel and is ignored.
+  // The wait starts when the CANCEL enters the request skid, and only a
+  // RESUME accepted on bm_cmd after the CANCEL has transferred on bm_req ends
+  // it. The ingress drops a RESUME accepted at or before that edge, and one
+  // taken while the CANCEL still waits in the skid is ignored here.
+  assign cancel_sent = bm_req_valid & bm_req_ready & (bm_req_data[63:62] == REQUEST_CANCEL);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cancel_queued_q <= 1'b0;
+    end else if ((state_q == CANCEL) & request_in_ready) begin
+      cancel_queued_q <= 1'b1;
+    end else if (cancel_sent) begin
+      cancel_queued_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
@@ -205,3 +222,3 @@
       resume_wait_q <= 1'b1;
-    end else if (resume & (state_q != CANCEL)) begin
+    end else if (resume & ~cancel_queued_q & (state_q != CANCEL)) begin
       resume_wait_q <= 1'b0;
@@ -431,3 +448,3 @@
     .clk       (clk),
-    .rst_n     (rst_n),
+    .clear     (port_clear),
     .in_valid  (request_in_valid),
--- a/rtl/mce_skid.sv
+++ b/rtl/mce_skid.sv
@@ -4,7 +4,7 @@
   parameter int WIDTH = 64
 ) (
   input  logic             clk,
-  input  logic             rst_n,
+  input  logic             clear,
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
@@ -25,19 +25,22 @@
   assign accept    = in_valid & ready_q;
   assign main_free = ~main_valid_q | out_ready;
 
+  // Clear every register at an edge, so that a reset changes the port only as
+  // an edge does
+
   // Park a beat that the output cannot take
   assign spare_valid_next = main_free ? 1'b0 : (spare_valid_q | accept);
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (clear) begin
       spare_valid_q <= 1'b0;
     end else begin
       spare_valid_q <= spare_valid_next;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (clear) begin
       spare_data_q <= '0;
     end else if (accept & ~main_free) begin
       spare_data_q <= in_data;
@@ -45,25 +48,25 @@
   end
 
   // Refill the output register, parked beat first
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (clear) begin
       main_valid_q <= 1'b0;
     end else if (main_free) begin
       main_valid_q <= spare_valid_q | accept;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (clear) begin
       main_data_q <= '0;
     end else if (main_free) begin
       main_data_q <= spare_valid_q ? spare_data_q : in_data;
     end
   end
 
-  // Hold ready low in reset and while a beat is parked
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Hold ready low while cleared and while a beat is parked
+  always_ff @(posedge clk) begin
+    if (clear) begin
       ready_q <= 1'b0;
     end else begin
       ready_q <= ~spare_valid_next;
