// Drop count reach, receive path with its watched terms

module drop_count_probe (
  input  logic        core_clk,
  input  logic        chan_clk,
  input  logic        rst_n,
  input  logic        fmt_rd_valid,
  output logic        fmt_rd_ready,
  input  logic [31:0] fmt_rd_data,
  input  logic        fmt_wr_ready,
  input  logic        pass_start,
  input  logic        request_valid,
  input  logic [1:0]  request_kind,
  input  logic [15:0] pass_first_sector,
  input  logic [16:0] pass_sector_count,
  input  logic [5:0]  window_count,
  input  logic [15:0] window_first,
  input  logic [15:0] window_last,
  input  logic        tx_ready,
  input  logic        bm_fetch_tvalid,
  input  logic [31:0] bm_fetch_tdata,
  input  logic        bm_fetch_tlast,
  input  logic        bm_img_tready,
  output logic        decrement,
  output logic        pop_at_load
);

  localparam logic [2:0] MERGE_DROP = 3'd6;

  // Receive path: formatter port, receive FIFO and merge
  logic        chan_rx_valid;
  logic        chan_rx_ready;
  logic [31:0] chan_rx_data;
  logic        core_rx_valid;
  logic        core_rx_ready;
  logic [31:0] core_rx_data;
  logic [10:0] core_rx_level;

  mce_fmt_port u_fmt_port (
    .clk          (chan_clk),
    .rst_n        (rst_n),
    .flush        (1'b0),
    .fmt_rd_valid (fmt_rd_valid),
    .fmt_rd_ready (fmt_rd_ready),
    .fmt_rd_data  (fmt_rd_data),
    .fmt_wr_valid (),
    .fmt_wr_ready (fmt_wr_ready),
    .fmt_wr_data  (),
    .fmt_wr_last  (),
    .fmt_abort    (),
    .rx_valid     (chan_rx_valid),
    .rx_ready     (chan_rx_ready),
    .rx_data      (chan_rx_data),
    .tx_valid     (1'b0),
    .tx_ready     (),
    .tx_data      (32'd0)
  );

  mce_cdc_fifo u_rx_fifo (
    .scan_mode   (1'b0),
    .write_clk   (chan_clk),
    .write_rst_n (rst_n),
    .write_flush (1'b0),
    .write_valid (chan_rx_valid),
    .write_ready (chan_rx_ready),
    .write_data  (chan_rx_data),
    .read_clk    (core_clk),
    .read_rst_n  (rst_n),
    .read_flush  (1'b0),
    .read_valid  (core_rx_valid),
    .read_ready  (core_rx_ready),
    .read_data   (core_rx_data),
    .read_level  (core_rx_level)
  );

  mce_merge u_merge (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .flush             (1'b0),
    .scan_en           (1'b0),
    .pass_start        (pass_start),
    .request_transfer  (request_valid),
    .request_kind      (request_kind),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_index      (),
    .window_first      (window_first),
    .window_last       (window_last),
    .crc_fail_valid    (),
    .crc_fail_index    (),
    .status_valid      (),
    .status_ok         (),
    .abort_done        (),
    .rx_valid          (core_rx_valid),
    .rx_ready          (core_rx_ready),
    .rx_data           (core_rx_data),
    .rx_level          (core_rx_level),
    .tx_valid          (),
    .tx_ready          (tx_ready),
    .tx_data           (),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tready   (),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tvalid     (),
    .bm_img_tready     (bm_img_tready),
    .bm_img_tdata      (),
    .bm_img_tlast      ()
  );

  // Watch the drop count
  assign decrement   = (u_merge.state_q == MERGE_DROP) & u_merge.band_read_sent_q & u_merge.drop_counted_q
                     & u_merge.rx_pop;
  assign pop_at_load = u_merge.drop_load & u_merge.rx_pop & (core_rx_level == 11'd1);

endmodule
