// Merge word register reset, the two merges with their watched state

module word_valid_reset_probe (
  input  logic         core_clk,
  input  logic         chan_clk,
  input  logic         core_rst_n,
  input  logic         chan_rst_n,
  input  logic         scan_mode,
  input  logic         pass_start,
  input  logic         request_transfer,
  input  logic [1:0]   request_kind,
  input  logic [15:0]  pass_first_sector,
  input  logic [16:0]  pass_sector_count,
  input  logic [5:0]   window_count,
  input  logic [15:0]  window_first,
  input  logic [15:0]  window_last,
  input  logic         rx_valid,
  input  logic [31:0]  rx_data,
  input  logic [10:0]  rx_level,
  input  logic         tx_ready,
  input  logic         bm_fetch_tvalid,
  input  logic [31:0]  bm_fetch_tdata,
  input  logic         bm_fetch_tlast,
  input  logic         bm_img_tready,
  output logic         core_rst_n_sync,
  output logic [84:0]  design_outputs,
  output logic [84:0]  mutant_outputs,
  output logic [511:0] design_state,
  output logic [511:0] mutant_state,
  output logic         design_latch,
  output logic         mutant_latch,
  output logic         design_word_valid,
  output logic         mutant_word_valid
);

  // Resets and flushes of the design
  logic chan_rst_n_sync;
  logic core_flush;
  logic chan_flush;

  mce_resets u_resets (
    .core_clk        (core_clk),
    .chan_clk        (chan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .chan_rst_n      (chan_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .chan_rst_n_sync (chan_rst_n_sync),
    .core_flush      (core_flush),
    .chan_flush      (chan_flush)
  );

  // The merge as designed and as the mutant has it, on the same inputs
  logic [5:0]  design_window_index;
  logic        design_crc_fail_valid;
  logic [5:0]  design_crc_fail_index;
  logic        design_status_valid;
  logic        design_status_ok;
  logic        design_abort_done;
  logic        design_rx_ready;
  logic        design_tx_valid;
  logic [31:0] design_tx_data;
  logic        design_bm_fetch_tready;
  logic        design_bm_img_tvalid;
  logic [31:0] design_bm_img_tdata;
  logic        design_bm_img_tlast;

  logic [5:0]  mutant_window_index;
  logic        mutant_crc_fail_valid;
  logic [5:0]  mutant_crc_fail_index;
  logic        mutant_status_valid;
  logic        mutant_status_ok;
  logic        mutant_abort_done;
  logic        mutant_rx_ready;
  logic        mutant_tx_valid;
  logic [31:0] mutant_tx_data;
  logic        mutant_bm_fetch_tready;
  logic        mutant_bm_img_tvalid;
  logic [31:0] mutant_bm_img_tdata;
  logic        mutant_bm_img_tlast;

  mce_merge u_design (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .flush             (core_flush),
    .scan_en           (1'b0),
    .pass_start        (pass_start),
    .request_transfer  (request_transfer),
    .request_kind      (request_kind),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_index      (design_window_index),
    .window_first      (window_first),
    .window_last       (window_last),
    .crc_fail_valid    (design_crc_fail_valid),
    .crc_fail_index    (design_crc_fail_index),
    .status_valid      (design_status_valid),
    .status_ok         (design_status_ok),
    .abort_done        (design_abort_done),
    .rx_valid          (rx_valid),
    .rx_ready          (design_rx_ready),
    .rx_data           (rx_data),
    .rx_level          (rx_level),
    .tx_valid          (design_tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (design_tx_data),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tready   (design_bm_fetch_tready),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tvalid     (design_bm_img_tvalid),
    .bm_img_tready     (bm_img_tready),
    .bm_img_tdata      (design_bm_img_tdata),
    .bm_img_tlast      (design_bm_img_tlast)
  );

  mce_merge_without_word_reset u_mutant (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .flush             (core_flush),
    .scan_en           (1'b0),
    .pass_start        (pass_start),
    .request_transfer  (request_transfer),
    .request_kind      (request_kind),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_index      (mutant_window_index),
    .window_first      (window_first),
    .window_last       (window_last),
    .crc_fail_valid    (mutant_crc_fail_valid),
    .crc_fail_index    (mutant_crc_fail_index),
    .status_valid      (mutant_status_valid),
    .status_ok         (mutant_status_ok),
    .abort_done        (mutant_abort_done),
    .rx_valid          (rx_valid),
    .rx_ready          (mutant_rx_ready),
    .rx_data           (rx_data),
    .rx_level          (rx_level),
    .tx_valid          (mutant_tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (mutant_tx_data),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tready   (mutant_bm_fetch_tready),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tvalid     (mutant_bm_img_tvalid),
    .bm_img_tready     (bm_img_tready),
    .bm_img_tdata      (mutant_bm_img_tdata),
    .bm_img_tlast      (mutant_bm_img_tlast)
  );

  // Gather the outputs
  assign design_outputs = {design_window_index, design_crc_fail_valid, design_crc_fail_index, design_status_valid,
                           design_status_ok, design_abort_done, design_rx_ready, design_tx_valid, design_tx_data,
                           design_bm_fetch_tready, design_bm_img_tvalid, design_bm_img_tdata, design_bm_img_tlast};
  assign mutant_outputs = {mutant_window_index, mutant_crc_fail_valid, mutant_crc_fail_index, mutant_status_valid,
                           mutant_status_ok, mutant_abort_done, mutant_rx_ready, mutant_tx_valid, mutant_tx_data,
                           mutant_bm_fetch_tready, mutant_bm_img_tvalid, mutant_bm_img_tdata, mutant_bm_img_tlast};

  // Gather every register but the word register, and the clock gate latches
  assign design_state = {u_design.state_q, u_design.sector_q, u_design.sectors_left_q, u_design.beat_q,
                       u_design.window_index_q, u_design.sector_extent_q, u_design.fetch_now_q,
                       u_design.fetch_next_q, u_design.extent_end_q, u_design.early_last_q,
                       u_design.word_q, u_design.word_data_q, u_design.word_fetched_q,
                       u_design.word_last_error_q, u_design.word_extent_q, u_design.crc_q,
                       u_design.packet_open_q, u_design.crc_fail_valid_q,
                       u_design.crc_fail_index_q, u_design.status_valid_q, u_design.status_ok_q,
                       u_design.abort_done_q, u_design.band_read_sent_q, u_design.drop_wait_q,
                       u_design.drop_counted_q, u_design.drop_count_q, u_design.fetch_sent_q,
                       u_design.u_fetch_skid.ready_q, u_design.u_fetch_skid.main_valid_q,
                       u_design.u_fetch_skid.main_data_q, u_design.u_fetch_skid.spare_valid_q,
                       u_design.u_fetch_skid.spare_data_q, u_design.u_image_skid.ready_q,
                       u_design.u_image_skid.main_valid_q, u_design.u_image_skid.main_data_q,
                       u_design.u_image_skid.spare_valid_q, u_design.u_image_skid.spare_data_q};
  assign mutant_state = {u_mutant.state_q, u_mutant.sector_q, u_mutant.sectors_left_q, u_mutant.beat_q,
                       u_mutant.window_index_q, u_mutant.sector_extent_q, u_mutant.fetch_now_q,
                       u_mutant.fetch_next_q, u_mutant.extent_end_q, u_mutant.early_last_q,
                       u_mutant.word_q, u_mutant.word_data_q, u_mutant.word_fetched_q,
                       u_mutant.word_last_error_q, u_mutant.word_extent_q, u_mutant.crc_q,
                       u_mutant.packet_open_q, u_mutant.crc_fail_valid_q,
                       u_mutant.crc_fail_index_q, u_mutant.status_valid_q, u_mutant.status_ok_q,
                       u_mutant.abort_done_q, u_mutant.band_read_sent_q, u_mutant.drop_wait_q,
                       u_mutant.drop_counted_q, u_mutant.drop_count_q, u_mutant.fetch_sent_q,
                       u_mutant.u_fetch_skid.ready_q, u_mutant.u_fetch_skid.main_valid_q,
                       u_mutant.u_fetch_skid.main_data_q, u_mutant.u_fetch_skid.spare_valid_q,
                       u_mutant.u_fetch_skid.spare_data_q, u_mutant.u_image_skid.ready_q,
                       u_mutant.u_image_skid.main_valid_q, u_mutant.u_image_skid.main_data_q,
                       u_mutant.u_image_skid.spare_valid_q, u_mutant.u_image_skid.spare_data_q};

  assign design_latch      = u_design.u_clock_gate.u_gate.enable_latch;
  assign mutant_latch      = u_mutant.u_clock_gate.u_gate.enable_latch;
  assign design_word_valid = u_design.word_valid_q;
  assign mutant_word_valid = u_mutant.word_valid_q;

endmodule
