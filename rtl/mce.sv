// Media-cache engine

module mce #(
  parameter int SORT_DEPTH = 26
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        chan_clk,
  input  logic        chan_rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bm_cmd_valid,
  output logic        bm_cmd_ready,
  input  logic [63:0] bm_cmd_data,
  output logic        bm_cpl_valid,
  input  logic        bm_cpl_ready,
  output logic [63:0] bm_cpl_data,
  output logic        bm_req_valid,
  input  logic        bm_req_ready,
  output logic [63:0] bm_req_data,
  input  logic        bm_fetch_tvalid,
  output logic        bm_fetch_tready,
  input  logic [31:0] bm_fetch_tdata,
  input  logic        bm_fetch_tlast,
  output logic        bm_img_tvalid,
  input  logic        bm_img_tready,
  output logic [31:0] bm_img_tdata,
  output logic        bm_img_tlast,

  input  logic        fmt_rd_valid,
  output logic        fmt_rd_ready,
  input  logic [31:0] fmt_rd_data,
  output logic        fmt_wr_valid,
  input  logic        fmt_wr_ready,
  output logic [31:0] fmt_wr_data,
  output logic        fmt_wr_last,
  output logic        fmt_abort
);

  logic                core_clock;
  logic                chan_clock;
  logic                core_rst_n_sync;
  logic                chan_rst_n_sync;
  logic                core_flush;
  logic                chan_flush;

  logic [3:0]          sweep_done;
  logic [3:0]          dispatch_ready;
  logic [3:0]          dispatch_valid;
  logic                dispatch_lookup;
  logic [8:0]          dispatch_slot;
  logic [63:0]         dispatch_entry;
  logic [3:0]          completion_valid;
  logic [3:0]          completion_fresh;
  logic [3:0]          completion_last;
  logic [3:0][63:0]    completion_beat;
  logic [3:0]          completion_take;

  logic [3:0]          map_scan_start;
  logic [3:0]          map_scan_valid;
  logic [3:0][63:0]    map_scan_entry;
  logic [3:0]          retire_valid;
  logic [8:0]          retire_slot;
  logic [63:0]         retire_entry;
  logic [3:0]          retire_accept;
  logic [3:0]          retire_done;
  logic [3:0]          retire_hit;

  logic                clean_valid;
  logic [15:0]         clean_band;
  logic [16:0]         clean_band_size;
  logic                clean_pending;
  logic                resume;
  logic                pass_completion_valid;
  logic [63:0]         pass_completion;
  logic                pass_completion_take;

  logic                pass_start;
  logic [15:0]         pass_first_sector;
  logic [16:0]         pass_sector_count;
  logic [5:0]          window_count;
  logic [5:0]          window_index;
  logic [15:0]         window_first;
  logic [15:0]         window_last;
  logic                crc_fail_valid;
  logic [5:0]          crc_fail_index;
  logic                status_valid;
  logic                status_ok;
  logic                abort_done;

  logic                core_rx_valid;
  logic                core_rx_ready;
  logic [31:0]         core_rx_data;
  logic                core_tx_valid;
  logic                core_tx_ready;
  logic [31:0]         core_tx_data;
  logic                chan_rx_valid;
  logic                chan_rx_ready;
  logic [31:0]         chan_rx_data;
  logic                chan_tx_valid;
  logic                chan_tx_ready;
  logic [31:0]         chan_tx_data;

  // Tie off the scan outputs
  //
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // Select the scan clock while shifting
  mce_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clock)
  );

  mce_clock_mux u_chan_clock_mux (
    .func_clk  (chan_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (chan_clock)
  );

  // Synchronize resets and flushes
  mce_resets u_resets (
    .core_clk        (core_clock),
    .chan_clk        (chan_clock),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .chan_rst_n      (chan_rst_n),
    .core_rst_n_sync (core_rst_n_sync),
    .chan_rst_n_sync (chan_rst_n_sync),
    .core_flush      (core_flush),
    .chan_flush      (chan_flush)
  );

  // Command ingress
  mce_ingress u_ingress (
    .clk                   (core_clock),
    .rst_n                 (core_rst_n_sync),
    .bm_cmd_valid          (bm_cmd_valid),
    .bm_cmd_ready          (bm_cmd_ready),
    .bm_cmd_data           (bm_cmd_data),
    .bm_cpl_valid          (bm_cpl_valid),
    .bm_cpl_ready          (bm_cpl_ready),
    .bm_cpl_data           (bm_cpl_data),
    .sweep_done            (sweep_done),
    .dispatch_ready        (dispatch_ready),
    .dispatch_valid        (dispatch_valid),
    .dispatch_lookup       (dispatch_lookup),
    .dispatch_slot         (dispatch_slot),
    .dispatch_entry        (dispatch_entry),
    .completion_valid      (completion_valid),
    .completion_fresh      (completion_fresh),
    .completion_last       (completion_last),
    .completion_beat       (completion_beat),
    .completion_take       (completion_take),
    .clean_valid           (clean_valid),
    .clean_band            (clean_band),
    .clean_band_size       (clean_band_size),
    .clean_pending         (clean_pending),
    .resume                (resume),
    .pass_completion_valid (pass_completion_valid),
    .pass_completion       (pass_completion),
    .pass_completion_take  (pass_completion_take)
  );

  // Extent map banks
  mce_map_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done[0]),
    .dispatch_ready     (dispatch_ready[0]),
    .dispatch_valid     (dispatch_valid[0]),
    .dispatch_lookup    (dispatch_lookup),
    .dispatch_slot      (dispatch_slot),
    .dispatch_entry     (dispatch_entry),
    .retire_valid       (retire_valid[0]),
    .retire_slot        (retire_slot),
    .retire_entry       (retire_entry),
    .retire_accept      (retire_accept[0]),
    .retire_done        (retire_done[0]),
    .retire_hit         (retire_hit[0]),
    .map_scan_start     (map_scan_start[0]),
    .map_scan_valid     (map_scan_valid[0]),
    .map_scan_entry     (map_scan_entry[0]),
    .completion_valid   (completion_valid[0]),
    .completion_fresh   (completion_fresh[0]),
    .completion_last    (completion_last[0]),
    .completion_beat    (completion_beat[0]),
    .completion_take    (completion_take[0])
  );

  mce_map_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done[1]),
    .dispatch_ready     (dispatch_ready[1]),
    .dispatch_valid     (dispatch_valid[1]),
    .dispatch_lookup    (dispatch_lookup),
    .dispatch_slot      (dispatch_slot),
    .dispatch_entry     (dispatch_entry),
    .retire_valid       (retire_valid[1]),
    .retire_slot        (retire_slot),
    .retire_entry       (retire_entry),
    .retire_accept      (retire_accept[1]),
    .retire_done        (retire_done[1]),
    .retire_hit         (retire_hit[1]),
    .map_scan_start     (map_scan_start[1]),
    .map_scan_valid     (map_scan_valid[1]),
    .map_scan_entry     (map_scan_entry[1]),
    .completion_valid   (completion_valid[1]),
    .completion_fresh   (completion_fresh[1]),
    .completion_last    (completion_last[1]),
    .completion_beat    (completion_beat[1]),
    .completion_take    (completion_take[1])
  );

  mce_map_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done[2]),
    .dispatch_ready     (dispatch_ready[2]),
    .dispatch_valid     (dispatch_valid[2]),
    .dispatch_lookup    (dispatch_lookup),
    .dispatch_slot      (dispatch_slot),
    .dispatch_entry     (dispatch_entry),
    .retire_valid       (retire_valid[2]),
    .retire_slot        (retire_slot),
    .retire_entry       (retire_entry),
    .retire_accept      (retire_accept[2]),
    .retire_done        (retire_done[2]),
    .retire_hit         (retire_hit[2]),
    .map_scan_start     (map_scan_start[2]),
    .map_scan_valid     (map_scan_valid[2]),
    .map_scan_entry     (map_scan_entry[2]),
    .completion_valid   (completion_valid[2]),
    .completion_fresh   (completion_fresh[2]),
    .completion_last    (completion_last[2]),
    .completion_beat    (completion_beat[2]),
    .completion_take    (completion_take[2])
  );

  mce_map_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk                (core_clock),
    .rst_n              (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done[3]),
    .dispatch_ready     (dispatch_ready[3]),
    .dispatch_valid     (dispatch_valid[3]),
    .dispatch_lookup    (dispatch_lookup),
    .dispatch_slot      (dispatch_slot),
    .dispatch_entry     (dispatch_entry),
    .retire_valid       (retire_valid[3]),
    .retire_slot        (retire_slot),
    .retire_entry       (retire_entry),
    .retire_accept      (retire_accept[3]),
    .retire_done        (retire_done[3]),
    .retire_hit         (retire_hit[3]),
    .map_scan_start     (map_scan_start[3]),
    .map_scan_valid     (map_scan_valid[3]),
    .map_scan_entry     (map_scan_entry[3]),
    .completion_valid   (completion_valid[3]),
    .completion_fresh   (completion_fresh[3]),
    .completion_last    (completion_last[3]),
    .completion_beat    (completion_beat[3]),
    .completion_take    (completion_take[3])
  );

  // Cleaning sequencer
  mce_sequencer #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_sequencer (
    .clk                   (core_clock),
    .rst_n                 (core_rst_n_sync),
    .flush                 (core_flush),
    .clean_valid           (clean_valid),
    .clean_band            (clean_band),
    .clean_band_size       (clean_band_size),
    .clean_pending         (clean_pending),
    .resume                (resume),
    .pass_completion_valid (pass_completion_valid),
    .pass_completion       (pass_completion),
    .pass_completion_take  (pass_completion_take),
    .map_scan_start        (map_scan_start),
    .map_scan_valid        (map_scan_valid),
    .map_scan_entry        (map_scan_entry),
    .retire_valid          (retire_valid),
    .retire_slot           (retire_slot),
    .retire_entry          (retire_entry),
    .retire_accept         (retire_accept),
    .retire_done           (retire_done),
    .retire_hit            (retire_hit),
    .bm_req_valid          (bm_req_valid),
    .bm_req_ready          (bm_req_ready),
    .bm_req_data           (bm_req_data),
    .pass_start            (pass_start),
    .pass_first_sector     (pass_first_sector),
    .pass_sector_count     (pass_sector_count),
    .window_count          (window_count),
    .window_index          (window_index),
    .window_first          (window_first),
    .window_last           (window_last),
    .crc_fail_valid        (crc_fail_valid),
    .crc_fail_index        (crc_fail_index),
    .status_valid          (status_valid),
    .status_ok             (status_ok),
    .abort_done            (abort_done)
  );

  // Merge datapath
  mce_merge u_merge (
    .clk               (core_clock),
    .rst_n             (core_rst_n_sync),
    .flush             (core_flush),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_index      (window_index),
    .window_first      (window_first),
    .window_last       (window_last),
    .crc_fail_valid    (crc_fail_valid),
    .crc_fail_index    (crc_fail_index),
    .status_valid      (status_valid),
    .status_ok         (status_ok),
    .abort_done        (abort_done),
    .rx_valid          (core_rx_valid),
    .rx_ready          (core_rx_ready),
    .rx_data           (core_rx_data),
    .tx_valid          (core_tx_valid),
    .tx_ready          (core_tx_ready),
    .tx_data           (core_tx_data),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tready   (bm_fetch_tready),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tvalid     (bm_img_tvalid),
    .bm_img_tready     (bm_img_tready),
    .bm_img_tdata      (bm_img_tdata),
    .bm_img_tlast      (bm_img_tlast)
  );

  // Clock crossing
  mce_cdc_fifo u_rx_fifo (
    .scan_mode   (scan_mode),
    .write_clk   (chan_clock),
    .write_rst_n (chan_rst_n_sync),
    .write_flush (chan_flush),
    .write_valid (chan_rx_valid),
    .write_ready (chan_rx_ready),
    .write_data  (chan_rx_data),
    .read_clk    (core_clock),
    .read_rst_n  (core_rst_n_sync),
    .read_flush  (core_flush),
    .read_valid  (core_rx_valid),
    .read_ready  (core_rx_ready),
    .read_data   (core_rx_data)
  );

  mce_cdc_fifo u_tx_fifo (
    .scan_mode   (scan_mode),
    .write_clk   (core_clock),
    .write_rst_n (core_rst_n_sync),
    .write_flush (core_flush),
    .write_valid (core_tx_valid),
    .write_ready (core_tx_ready),
    .write_data  (core_tx_data),
    .read_clk    (chan_clock),
    .read_rst_n  (chan_rst_n_sync),
    .read_flush  (chan_flush),
    .read_valid  (chan_tx_valid),
    .read_ready  (chan_tx_ready),
    .read_data   (chan_tx_data)
  );

  // Formatter port
  mce_fmt_port u_fmt_port (
    .clk          (chan_clock),
    .rst_n        (chan_rst_n_sync),
    .flush        (chan_flush),
    .fmt_rd_valid (fmt_rd_valid),
    .fmt_rd_ready (fmt_rd_ready),
    .fmt_rd_data  (fmt_rd_data),
    .fmt_wr_valid (fmt_wr_valid),
    .fmt_wr_ready (fmt_wr_ready),
    .fmt_wr_data  (fmt_wr_data),
    .fmt_wr_last  (fmt_wr_last),
    .fmt_abort    (fmt_abort),
    .rx_valid     (chan_rx_valid),
    .rx_ready     (chan_rx_ready),
    .rx_data      (chan_rx_data),
    .tx_valid     (chan_tx_valid),
    .tx_ready     (chan_tx_ready),
    .tx_data      (chan_tx_data)
  );

`ifndef SYNTHESIS
  // Check the receive path at each band read
  //
  // The sequencer hands a BAND_READ to the request port without waiting for
  // the receive FIFO to drain, and relies on the scan of 512 slots to drain
  // what an aborted pass left. A word still between fmt_rd and the merge
  // here would be merged as band data. Synthesis skips this block.
  always @(posedge core_clock) begin
    if (core_rst_n_sync & pass_start) begin
      assert (~chan_rx_valid & ~core_rx_valid & (u_rx_fifo.write_gray_q == u_rx_fifo.read_gray_q)
              & (u_rx_fifo.credit_q == 3'd0))
        else $error("mce: BAND_READ of band %h sector %h sent while the receive FIFO holds a word",
                    bm_req_data[61:46], bm_req_data[45:30]);
    end
  end

  // Check that each scan sees the descriptors accepted before its CLEAN
  //
  // A bank starts its scan once its request register and pipeline are empty,
  // without waiting for the port register. A descriptor left in the port
  // register then must have been accepted after the pass's CLEAN, where the
  // order is free. Every descriptor of the bank accepted before the CLEAN
  // must have passed E4 before the scan reads slot 0.
  logic [31:0] check_accepted [4];
  logic [31:0] check_written [4];
  logic [33:0] check_clean_marks [2];
  logic [1:0]  check_clean_count;
  logic [33:0] check_pending_mark;
  logic [33:0] check_running_mark;
  logic [1:0]  check_command_bank;
  logic        check_command_to_bank;
  logic [3:0]  check_scan_starting;
  logic [3:0]  check_writing;
  logic [33:0] check_clean_mark_next;

  assign check_command_bank    = bm_cmd_data[47:46];
  assign check_command_to_bank = (bm_cmd_data[63:62] == 2'd1)
                               | ((bm_cmd_data[63:62] == 2'd0) & ~(({1'b0, bm_cmd_data[39:30]} + {3'd0, bm_cmd_data[29:22]}) > 11'd1023));
  assign check_clean_mark_next = {check_command_bank, check_accepted[check_command_bank]};

  assign check_scan_starting = {
    u_bank3.scan_run_q & (u_bank3.counter_q == 9'd0),
    u_bank2.scan_run_q & (u_bank2.counter_q == 9'd0),
    u_bank1.scan_run_q & (u_bank1.counter_q == 9'd0),
    u_bank0.scan_run_q & (u_bank0.counter_q == 9'd0)
  };
  assign check_writing = {
    u_bank3.update_valid_q & ~u_bank3.update_retire_q,
    u_bank2.update_valid_q & ~u_bank2.update_retire_q,
    u_bank1.update_valid_q & ~u_bank1.update_retire_q,
    u_bank0.update_valid_q & ~u_bank0.update_retire_q
  };

  // Count descriptors and marks, and follow each CLEAN to its pass
  always @(posedge core_clock or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      check_accepted     <= '{default: '0};
      check_written      <= '{default: '0};
      check_clean_marks  <= '{default: '0};
      check_clean_count  <= '0;
      check_pending_mark <= '0;
      check_running_mark <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (bm_cmd_valid & bm_cmd_ready & check_command_to_bank & (check_command_bank == 2'(index))) begin
          check_accepted[index] <= check_accepted[index] + 32'd1;
        end
        if (check_writing[index]) begin
          check_written[index] <= check_written[index] + 32'd1;
        end
      end
      if (u_ingress.is_clean & u_ingress.command_take) begin
        if (u_ingress.clean_go) begin
          check_pending_mark <= check_clean_marks[0];
        end
        check_clean_marks[0] <= check_clean_marks[1];
        if (bm_cmd_valid & bm_cmd_ready & (bm_cmd_data[63:62] == 2'd2)) begin
          check_clean_marks[check_clean_count - 2'd1] <= check_clean_mark_next;
        end else begin
          check_clean_count <= check_clean_count - 2'd1;
        end
      end else if (bm_cmd_valid & bm_cmd_ready & (bm_cmd_data[63:62] == 2'd2)) begin
        check_clean_marks[check_clean_count[0]] <= check_clean_mark_next;
        check_clean_count <= check_clean_count + 2'd1;
      end
      if (u_sequencer.start) begin
        check_running_mark <= check_pending_mark;
      end
    end
  end

  always @(posedge core_clock) begin
    if (core_rst_n_sync & (check_scan_starting != 4'd0)) begin
      assert (check_scan_starting == (4'b0001 << check_running_mark[33:32]))
        else $error("mce: scan starts in banks %b, but the pass's CLEAN is of bank %0d",
                    check_scan_starting, check_running_mark[33:32]);
      assert ($signed(check_written[check_running_mark[33:32]] - check_running_mark[31:0]) >= 0)
        else $error("mce: scan of bank %0d starts with %0d of its descriptors accepted before the CLEAN not written back",
                    check_running_mark[33:32],
                    $signed(check_running_mark[31:0] - check_written[check_running_mark[33:32]]));
    end
  end
`endif

endmodule
