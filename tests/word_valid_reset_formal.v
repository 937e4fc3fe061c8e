// Merge word register reset, formal harness

module word_valid_reset_formal #(
  parameter RESET_RULES = 1
) (
  input        chan_toggle,
  input        core_rst_n,
  input        chan_rst_n,
  input        scan_mode,
  input        pass_start,
  input        request_transfer,
  input [1:0]  request_kind,
  input [15:0] pass_first_sector,
  input [16:0] pass_sector_count,
  input [5:0]  window_count,
  input [15:0] window_first,
  input [15:0] window_last,
  input        rx_valid,
  input [31:0] rx_data,
  input [10:0] rx_level,
  input        tx_ready,
  input        bm_fetch_tvalid,
  input [31:0] bm_fetch_tdata,
  input        bm_fetch_tlast,
  input        bm_img_tready
);

  // A step is one period of the global clock. core_clk has 12 steps, and each half period of
  // chan_clk lasts 7 to 12 steps, chosen anew every time. core_clk first rises at step 11.
  (* gclk *) reg formal_clock;

  reg       started = 1'b0;
  reg [3:0] core_step = 4'd1;
  reg       chan_clk = 1'b0;
  reg [3:0] chan_age = 4'd0;

  wire core_clk  = core_step < 4'd6;
  wire core_rise = core_step == 4'd0;
  wire chan_flip = (chan_age >= 4'd6 && chan_toggle) || chan_age == 4'd11;

  // Make both clocks
  always @(posedge formal_clock) begin
    started   <= 1'b1;
    core_step <= core_step == 4'd11 ? 4'd0 : core_step + 4'd1;
    if (chan_flip) begin
      chan_clk <= ~chan_clk;
      chan_age <= 4'd0;
    end else begin
      chan_age <= chan_age + 4'd1;
    end
  end

  // Start in a core reset from any state, as after power-up or a shift, and keep scan mode low
  //
  // The interface requires both resets after scan mode, so a shift ends in the start state here.
  // Without the reset rules scan mode may rise at any time, with the resets free.
  always @* begin
    if (!started) begin
      assume (!core_rst_n);
    end
    if (RESET_RULES) begin
      assume (!scan_mode);
    end
  end

  // The two merges
  wire         core_rst_n_sync;
  wire [84:0]  design_outputs;
  wire [84:0]  mutant_outputs;
  wire [511:0] design_state;
  wire [511:0] mutant_state;
  wire         design_latch;
  wire         mutant_latch;
  wire         design_word_valid;
  wire         mutant_word_valid;

  word_valid_reset_probe u_probe (
    .core_clk          (core_clk),
    .chan_clk          (chan_clk),
    .core_rst_n        (core_rst_n),
    .chan_rst_n        (chan_rst_n),
    .scan_mode         (scan_mode),
    .pass_start        (pass_start),
    .request_transfer  (request_transfer),
    .request_kind      (request_kind),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_first      (window_first),
    .window_last       (window_last),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_level          (rx_level),
    .tx_ready          (tx_ready),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tready     (bm_img_tready),
    .core_rst_n_sync   (core_rst_n_sync),
    .design_outputs    (design_outputs),
    .mutant_outputs    (mutant_outputs),
    .design_state      (design_state),
    .mutant_state      (mutant_state),
    .design_latch      (design_latch),
    .mutant_latch      (mutant_latch),
    .design_word_valid (design_word_valid),
    .mutant_word_valid (mutant_word_valid)
  );

  // Follow each core reset to its first core_clk edge
  //
  // The word registers may differ from the step in which the synchronized reset falls until
  // the first core_clk edge after it, which clears the mutant's through the flush. The latches
  // may differ until core_clk has first been low.
  reg reset_sync_last = 1'b0;
  reg settled_last = 1'b0;
  reg latch_settled = 1'b0;

  wire reset_fell = reset_sync_last && !core_rst_n_sync;
  wire settled    = !reset_fell && (settled_last || (started && core_rise && !reset_sync_last));

  always @(posedge formal_clock) begin
    reset_sync_last <= core_rst_n_sync;
    settled_last    <= settled;
    if (!core_clk) begin
      latch_settled <= 1'b1;
    end
  end

  // Prove equal outputs, with equal state as the induction's help under the reset rules
  always @* begin
    assert (design_outputs == mutant_outputs);
    if (RESET_RULES) begin
      assert (design_state == mutant_state);
      assert (!latch_settled || design_latch == mutant_latch);
      assert (!settled || design_word_valid == mutant_word_valid);
      assert (settled || !core_rst_n_sync);
    end
  end

  // Show that the word registers differ in a reset under the rules
  always @* begin
    cover (started && core_rst_n && design_word_valid != mutant_word_valid);
  end

endmodule
