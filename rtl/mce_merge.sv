// Merge datapath

module mce_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [15:0] pass_first_sector,
  input  logic [16:0] pass_sector_count,
  input  logic [5:0]  window_count,
  output logic [5:0]  window_index,
  input  logic [15:0] window_first,
  input  logic [15:0] window_last,
  output logic        crc_fail_valid,
  output logic [5:0]  crc_fail_index,
  output logic        status_valid,
  output logic        status_ok,
  output logic        abort_done,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  input  logic        bm_fetch_tvalid,
  output logic        bm_fetch_tready,
  input  logic [31:0] bm_fetch_tdata,
  input  logic        bm_fetch_tlast,
  output logic        bm_img_tvalid,
  input  logic        bm_img_tready,
  output logic [31:0] bm_img_tdata,
  output logic        bm_img_tlast
);

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    START,
    DATA,
    STATUS,
    ABORT
  } state_t;

  localparam logic [10:0] CRC_BEAT = 11'd1024;
  localparam logic [10:0] MID_BEAT = 11'd512;

  logic        gated_clk;
  logic        clock_enable;

  state_t      state_q;
  logic [15:0] sector_q;
  logic [16:0] sectors_left_q;
  logic [10:0] beat_q;
  logic [5:0]  window_index_q;
  logic [5:0]  sector_extent_q;
  logic        fetch_now_q;
  logic        fetch_next_q;
  logic        extent_end_q;
  logic        early_last_q;

  logic        word_valid_q;
  logic [31:0] word_q;
  logic        word_data_q;
  logic        word_fetched_q;
  logic        word_last_error_q;
  logic [5:0]  word_extent_q;

  logic [31:0] crc_q;
  logic [31:0] crc_step;
  logic        packet_open_q;
  logic        crc_fail_valid_q;
  logic [5:0]  crc_fail_index_q;
  logic        status_valid_q;
  logic        status_ok_q;
  logic        abort_done_q;

  logic        fetch_valid;
  logic        fetch_ready;
  logic [31:0] fetch_data;
  logic        fetch_last;
  logic        image_valid;
  logic        image_ready;
  logic [31:0] image_data;
  logic        image_last;

  logic        busy;
  logic        running;
  logic        at_crc_beat;
  logic        need_rx;
  logic        inputs_valid;
  logic        load_ready;
  logic        take;
  logic        take_status;
  logic        emit;
  logic        emit_data;
  logic        emit_crc;
  logic        abort_close;
  logic        crc_error;
  logic [31:0] crc_beat;
  logic        window_done;
  logic [15:0] probe_sector;
  logic        probe_inside;

  // Gate the clock while there is no work
  //
  // The fetch skid stays ready while the clock is stopped, so beats that
  // arrive between passes complete their handshake and are dropped. Its low
  // ready after reset keeps the clock running for the one edge that raises it.
  assign busy         = state_q != IDLE;
  assign clock_enable = busy
                      | pass_start
                      | fetch_valid
                      | ~bm_fetch_tready
                      | bm_img_tvalid
                      | status_valid_q
                      | abort_done_q;

  mce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Register the buffer streams
  mce_skid #(
    .WIDTH (33)
  ) u_fetch_skid (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (bm_fetch_tvalid),
    .in_ready  (bm_fetch_tready),
    .in_data   ({bm_fetch_tlast, bm_fetch_tdata}),
    .out_valid (fetch_valid),
    .out_ready (fetch_ready),
    .out_data  ({fetch_last, fetch_data})
  );

  mce_skid #(
    .WIDTH (33)
  ) u_image_skid (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .in_valid  (image_valid),
    .in_ready  (image_ready),
    .in_data   ({image_last, image_data}),
    .out_valid (bm_img_tvalid),
    .out_ready (bm_img_tready),
    .out_data  ({bm_img_tlast, bm_img_tdata})
  );

  // Look up the window ahead of each sector
  //
  // Both compares are registered every cycle and used only at the middle and
  // the end of a sector, hundreds of cycles after the sector and window
  // index they depend on last changed.
  assign window_done  = window_index_q >= window_count;
  assign probe_sector = sector_q + 16'd1;
  assign probe_inside = ~window_done & (window_first <= probe_sector) & (probe_sector <= window_last);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_next_q <= 1'b0;
      extent_end_q <= 1'b0;
    end else begin
      fetch_next_q <= probe_inside;
      extent_end_q <= sector_q == window_last;
    end
  end

  // Emit the registered word to both streams
  assign emit        = word_valid_q & ~flush & image_ready & (~word_data_q | tx_ready);
  assign emit_data   = emit & word_data_q;
  assign emit_crc    = emit & ~word_data_q;
  assign abort_close = (state_q == ABORT) & packet_open_q;
  assign crc_error   = word_fetched_q & ((word_q != ~crc_q) | word_last_error_q);
  assign crc_beat    = (crc_error | abort_close) ? crc_q : ~crc_q;

  assign tx_valid    = word_valid_q & word_data_q & image_ready & ~flush;
  assign tx_data     = word_q;
  assign image_valid = emit | abort_close;
  assign image_last  = ~(word_valid_q & word_data_q);
  assign image_data  = (word_valid_q & word_data_q) ? word_q : crc_beat;

  // Step the CRC once per data word
  mce_crc32 u_crc32 (
    .crc      (crc_q),
    .data     (word_q),
    .crc_next (crc_step)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q         <= '1;
      packet_open_q <= 1'b0;
    end else if (emit_data) begin
      crc_q         <= crc_step;
      packet_open_q <= 1'b1;
    end else if (emit_crc | (abort_close & image_ready)) begin
      crc_q         <= '1;
      packet_open_q <= 1'b0;
    end
  end

  // Report a failed fetched sector
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_fail_valid_q <= 1'b0;
      crc_fail_index_q <= '0;
    end else begin
      crc_fail_valid_q <= emit_crc & crc_error;
      if (emit_crc) begin
        crc_fail_index_q <= word_extent_q;
      end
    end
  end

  // Take the next beat of the sector
  //
  // A fetched data beat is taken together with the band word it replaces, so
  // the band's own words are dropped at the rate they arrive.
  assign running      = state_q == DATA;
  assign at_crc_beat  = beat_q == CRC_BEAT;
  assign need_rx      = ~at_crc_beat;
  assign inputs_valid = (~need_rx | rx_valid) & (~fetch_now_q | fetch_valid);
  assign load_ready   = ~word_valid_q | emit;
  assign take         = running & ~flush & load_ready & inputs_valid;
  assign take_status  = (state_q == STATUS) & ~flush & ~word_valid_q & rx_valid;

  always_comb begin
    case (state_q)
      IDLE: begin
        rx_ready    = 1'b1;
        fetch_ready = ~pass_start;
      end
      PROBE,
      START: begin
        rx_ready    = 1'b0;
        fetch_ready = 1'b0;
      end
      DATA: begin
        rx_ready    = ~flush & load_ready & need_rx & (~fetch_now_q | fetch_valid);
        fetch_ready = fetch_now_q ? (~flush & load_ready & (~need_rx | rx_valid)) : window_done;
      end
      STATUS: begin
        rx_ready    = ~flush & ~word_valid_q;
        fetch_ready = 1'b1;
      end
      default: begin
        rx_ready    = 1'b1;
        fetch_ready = 1'b1;
      end
    endcase
  end

  // Load the word register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (flush) begin
      word_valid_q <= 1'b0;
    end else if (take) begin
      word_valid_q <= 1'b1;
    end else if (emit) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q            <= '0;
      word_data_q       <= 1'b0;
      word_fetched_q    <= 1'b0;
      word_last_error_q <= 1'b0;
      word_extent_q     <= '0;
    end else if (take) begin
      word_q            <= fetch_now_q ? fetch_data : rx_data;
      word_data_q       <= ~at_crc_beat;
      word_fetched_q    <= fetch_now_q;
      word_last_error_q <= early_last_q | ~fetch_last;
      word_extent_q     <= sector_extent_q;
    end
  end

  // Flag a tlast before the CRC beat
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_last_q <= 1'b0;
    end else if (state_q == START) begin
      early_last_q <= 1'b0;
    end else if (take) begin
      early_last_q <= ~at_crc_beat & fetch_now_q & (early_last_q | fetch_last);
    end
  end

  // Count beats and sectors
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (state_q == START) begin
      beat_q <= '0;
    end else if (take) begin
      beat_q <= at_crc_beat ? 11'd0 : beat_q + 11'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_q       <= '0;
      sectors_left_q <= '0;
      fetch_now_q    <= 1'b0;
    end else if ((state_q == IDLE) & pass_start) begin
      sector_q       <= pass_first_sector - 16'd1;
      sectors_left_q <= pass_sector_count;
      fetch_now_q    <= 1'b0;
    end else if ((state_q == START) | (take & at_crc_beat)) begin
      sector_q       <= probe_sector;
      sectors_left_q <= sectors_left_q - {16'd0, take};
      fetch_now_q    <= fetch_next_q;
    end
  end

  // Move to the next window extent in mid-sector
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_index_q  <= '0;
      sector_extent_q <= '0;
    end else if ((state_q == IDLE) & pass_start) begin
      window_index_q  <= '0;
      sector_extent_q <= '0;
    end else if (take & (beat_q == MID_BEAT)) begin
      sector_extent_q <= window_index_q;
      if (fetch_now_q & extent_end_q) begin
        window_index_q <= window_index_q + 6'd1;
      end
    end
  end

  // Sequence the pass
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (pass_start) begin
            state_q <= flush ? ABORT : PROBE;
          end
        end
        PROBE: begin
          state_q <= flush ? ABORT : START;
        end
        START: begin
          state_q <= flush ? ABORT : DATA;
        end
        DATA: begin
          if (flush) begin
            state_q <= ABORT;
          end else if (take & at_crc_beat & (sectors_left_q == 17'd1)) begin
            state_q <= STATUS;
          end
        end
        STATUS: begin
          if (flush) begin
            state_q <= ABORT;
          end else if (take_status) begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (~packet_open_q | image_ready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Report the end of the pass
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid_q <= 1'b0;
      status_ok_q    <= 1'b0;
      abort_done_q   <= 1'b0;
    end else begin
      status_valid_q <= take_status;
      abort_done_q   <= (state_q == ABORT) & (~packet_open_q | image_ready);
      if (take_status) begin
        status_ok_q <= rx_data == 32'd0;
      end
    end
  end

  assign window_index   = window_index_q;
  assign crc_fail_valid = crc_fail_valid_q;
  assign crc_fail_index = crc_fail_index_q;
  assign status_valid   = status_valid_q;
  assign status_ok      = status_ok_q;
  assign abort_done     = abort_done_q;

endmodule
