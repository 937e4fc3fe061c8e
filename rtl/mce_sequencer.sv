// Cleaning sequencer

module mce_sequencer #(
  parameter int SORT_DEPTH = 26
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             clean_valid,
  input  logic [15:0]      clean_band,
  input  logic [16:0]      clean_band_size,
  output logic             clean_pending,
  input  logic             resume,
  output logic             pass_completion_valid,
  output logic [63:0]      pass_completion,
  input  logic             pass_completion_take,

  output logic [3:0]       map_scan_start,
  input  logic [3:0]       map_scan_valid,
  input  logic [3:0][63:0] map_scan_entry,
  output logic [3:0]       retire_valid,
  output logic [8:0]       retire_slot,
  output logic [63:0]      retire_entry,
  input  logic [3:0]       retire_accept,
  input  logic [3:0]       retire_done,
  input  logic [3:0]       retire_hit,

  output logic             bm_req_valid,
  input  logic             bm_req_ready,
  output logic [63:0]      bm_req_data,

  output logic             pass_start,
  output logic [15:0]      pass_first_sector,
  output logic [16:0]      pass_sector_count,
  output logic [5:0]       window_count,
  input  logic [5:0]       window_index,
  output logic [15:0]      window_first,
  output logic [15:0]      window_last,
  input  logic             crc_fail_valid,
  input  logic [5:0]       crc_fail_index,
  input  logic             status_valid,
  input  logic             status_ok,
  input  logic             abort_done
);

  typedef enum logic [3:0] {
    CANCEL,
    IDLE,
    SCAN,
    SCAN_END,
    BAND_READ,
    FETCH,
    REWRITE,
    RETIRE,
    COMPLETE
  } state_t;

  localparam logic [1:0] REQUEST_BAND_READ   = 2'd0;
  localparam logic [1:0] REQUEST_CACHE_FETCH = 2'd1;
  localparam logic [1:0] REQUEST_CANCEL      = 2'd2;

  state_t      state_q;
  logic        start;

  // Pending and running pass
  logic        pending_valid_q;
  logic [15:0] pending_band_q;
  logic [16:0] pending_band_size_q;
  logic        resume_wait_q;
  logic [15:0] band_q;
  logic [16:0] band_size_q;
  logic [1:0]  bank;

  // Scan pipeline
  logic [3:0]  scan_start_q;
  logic        scan_valid_q;
  logic [63:0] scan_entry_q;
  logic [8:0]  scan_slot_q;
  logic [10:0] scan_tag;
  logic        band_match;
  logic        inside_band;
  logic        insert_valid_q;
  logic [15:0] insert_first_q;
  logic [9:0]  insert_last_q;
  logic [21:0] insert_address_q;
  logic [9:0]  insert_sequence_q;
  logic        beyond_q;
  logic        scan_done_q;
  logic        overflow;
  logic [6:0]  left_q;

  // Window
  logic [5:0]  count;
  logic [15:0] head_first;
  logic [5:0]  pointer_q;
  logic [15:0] read_first;
  logic [9:0]  read_last;
  logic [21:0] read_address;
  logic [9:0]  read_sequence;
  logic [5:0]  read_group;
  logic [7:0]  fetch_span;
  logic [SORT_DEPTH-1:0] crc_failed_q;
  logic        crc_failed_here;
  logic        crc_error_q;

  // Requests and merge results
  logic        request_in_valid;
  logic        request_in_ready;
  logic [63:0] request_in_data;
  logic        request_push;
  logic [15:0] first_sector_q;
  logic [16:0] sector_count_q;
  logic        band_read_sent_q;
  logic        aborted_q;
  logic        status_seen_q;
  logic        status_good_q;

  // Retirement
  logic [3:0]  retire_valid_q;
  logic [8:0]  retire_slot_q;
  logic [63:0] retire_entry_q;
  logic [5:0]  retire_sent_q;
  logic [5:0]  retire_received_q;
  logic [5:0]  retired_q;
  logic [3:0]  pass_status;

  assign bank  = band_q[1:0];
  assign start = (state_q == IDLE) & pending_valid_q & ~resume_wait_q & ~flush;

  // Hold a second CLEAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q     <= 1'b0;
      pending_band_q      <= '0;
      pending_band_size_q <= '0;
    end else if (clean_valid) begin
      pending_valid_q     <= 1'b1;
      pending_band_q      <= clean_band;
      pending_band_size_q <= clean_band_size;
    end else if (start) begin
      pending_valid_q     <= 1'b0;
    end
  end

  // Free the register in the cycle that starts its pass, so that a CLEAN
  // right behind it waits instead of being refused as busy.
  assign clean_pending = pending_valid_q & ~start;

  // Wait for RESUME after each CANCEL
  //
  // A RESUME that arrives before the CANCEL has been handed to the request
  // port belongs to no cancel and is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resume_wait_q <= 1'b1;
    end else if ((state_q == CANCEL) & request_in_ready) begin
      resume_wait_q <= 1'b1;
    end else if (resume & (state_q != CANCEL)) begin
      resume_wait_q <= 1'b0;
    end
  end

  // Sequence the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= CANCEL;
    end else begin
      case (state_q)
        CANCEL: begin
          if (request_in_ready) begin
            state_q <= aborted_q ? COMPLETE : IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state_q <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done_q) begin
            state_q <= SCAN_END;
          end
        end
        SCAN_END: begin
          if (aborted_q | flush) begin
            state_q <= CANCEL;
          end else if (count == 6'd0) begin
            state_q <= COMPLETE;
          end else begin
            state_q <= BAND_READ;
          end
        end
        BAND_READ: begin
          if (flush) begin
            state_q <= CANCEL;
          end else if (request_in_ready) begin
            state_q <= FETCH;
          end
        end
        FETCH: begin
          if (aborted_q) begin
            state_q <= CANCEL;
          end else if (request_in_ready & (pointer_q == count - 6'd1)) begin
            state_q <= REWRITE;
          end
        end
        REWRITE: begin
          if (aborted_q) begin
            state_q <= CANCEL;
          end else if (status_seen_q) begin
            state_q <= status_good_q ? RETIRE : COMPLETE;
          end
        end
        RETIRE: begin
          if ((retire_valid_q == 4'd0) & (pointer_q == count) & (retire_received_q == retire_sent_q)) begin
            state_q <= COMPLETE;
          end
        end
        default: begin
          if (pass_completion_take) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the band of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q       <= '0;
      band_size_q  <= '0;
      scan_start_q <= '0;
    end else begin
      scan_start_q <= {4{start}} & (4'b0001 << pending_band_q[1:0]);
      if (start) begin
        band_q      <= pending_band_q;
        band_size_q <= pending_band_size_q;
      end
    end
  end

  assign map_scan_start = scan_start_q;

  // Register the scanned entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid_q <= 1'b0;
      scan_entry_q <= '0;
      scan_slot_q  <= '0;
    end else begin
      scan_valid_q <= (state_q == SCAN) & map_scan_valid[bank];
      if (map_scan_valid[bank]) begin
        scan_entry_q <= map_scan_entry[bank];
      end
      if (start) begin
        scan_slot_q <= '0;
      end else if (scan_valid_q) begin
        scan_slot_q <= scan_slot_q + 9'd1;
      end
    end
  end

  // Filter the scanned entries
  assign scan_tag   = scan_entry_q[62:52];
  assign band_match = scan_entry_q[63]
                    & (scan_tag[10:6] == band_q[15:11])
                    & ((scan_slot_q ^ {scan_tag[5:0], 3'b000}) == band_q[10:2]);
  assign inside_band     = {1'b0, scan_tag[5:0], scan_entry_q[41:32]} < band_size_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid_q    <= 1'b0;
      insert_first_q    <= '0;
      insert_last_q     <= '0;
      insert_address_q  <= '0;
      insert_sequence_q <= '0;
      beyond_q          <= 1'b0;
      scan_done_q       <= 1'b0;
    end else begin
      insert_valid_q <= scan_valid_q & band_match & inside_band;
      beyond_q       <= scan_valid_q & band_match & ~inside_band;
      scan_done_q    <= scan_valid_q & (&scan_slot_q);
      if (scan_valid_q) begin
        insert_first_q    <= {scan_tag[5:0], scan_entry_q[51:42]};
        insert_last_q     <= scan_entry_q[41:32];
        insert_address_q  <= scan_entry_q[31:10];
        insert_sequence_q <= scan_entry_q[9:0];
      end
    end
  end

  // Sort the extents of the band
  mce_sort_window #(
    .SORT_DEPTH (SORT_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (start),
    .insert_valid    (insert_valid_q),
    .insert_first    (insert_first_q),
    .insert_last     (insert_last_q),
    .insert_address  (insert_address_q),
    .insert_sequence (insert_sequence_q),
    .overflow        (overflow),
    .count           (count),
    .head_first      (head_first),
    .lookup_index    (window_index),
    .lookup_first    (window_first),
    .lookup_last     (window_last),
    .read_index      (pointer_q),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_address    (read_address),
    .read_sequence   (read_sequence)
  );

  assign window_count = count;

  // Count the extents left in the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
    end else if (start) begin
      left_q <= '0;
    end else if (beyond_q | overflow) begin
      left_q <= left_q + 7'd1;
    end
  end

  // Fix the band read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sector_q <= '0;
      sector_count_q <= '0;
    end else if (state_q == SCAN_END) begin
      first_sector_q <= head_first;
      sector_count_q <= band_size_q - {1'b0, head_first};
    end
  end

  assign pass_first_sector = first_sector_q;
  assign pass_sector_count = sector_count_q;

  // Send the requests
  //
  // The pass starts in the cycle that hands the band read to the request
  // port, so the merge expects data before any can arrive, and never while
  // the channel side is flushing.
  assign read_group = read_first[15:10];
  assign fetch_span = read_last[7:0] - read_first[7:0];

  always_comb begin
    case (state_q)
      CANCEL:    request_in_data = {REQUEST_CANCEL, 62'd0};
      BAND_READ: request_in_data = {REQUEST_BAND_READ, band_q, first_sector_q, 8'd0, 5'd0, sector_count_q};
      default:   request_in_data = {REQUEST_CACHE_FETCH, band_q, read_first, fetch_span, read_address};
    endcase
  end

  assign request_in_valid = (state_q == CANCEL)
                          | ((state_q == BAND_READ) & ~flush)
                          | ((state_q == FETCH) & ~aborted_q);
  assign request_push     = request_in_valid & request_in_ready;
  assign pass_start       = (state_q == BAND_READ) & request_push;

  mce_skid #(
    .WIDTH (64)
  ) u_request_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_in_valid),
    .in_ready  (request_in_ready),
    .in_data   (request_in_data),
    .out_valid (bm_req_valid),
    .out_ready (bm_req_ready),
    .out_data  (bm_req_data)
  );

  // Step through the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if ((state_q == BAND_READ) | ((state_q == REWRITE) & status_seen_q)) begin
      pointer_q <= '0;
    end else if (((state_q == FETCH) & request_push)
               | ((state_q == RETIRE) & (retire_valid_q == 4'd0) & (pointer_q != count))) begin
      pointer_q <= pointer_q + 6'd1;
    end
  end

  // Record the merge results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_read_sent_q <= 1'b0;
      aborted_q        <= 1'b0;
      status_seen_q    <= 1'b0;
      status_good_q    <= 1'b0;
    end else if (start) begin
      band_read_sent_q <= 1'b0;
      aborted_q        <= 1'b0;
      status_seen_q    <= 1'b0;
      status_good_q    <= 1'b0;
    end else begin
      if (pass_start) begin
        band_read_sent_q <= 1'b1;
      end
      case (state_q)
        SCAN,
        SCAN_END,
        BAND_READ: begin
          if (flush) begin
            aborted_q <= 1'b1;
          end
        end
        FETCH,
        REWRITE: begin
          if (abort_done) begin
            aborted_q <= 1'b1;
          end
          if (status_valid) begin
            status_seen_q <= 1'b1;
            status_good_q <= status_ok;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Mark failed fetches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_failed_q <= '0;
      crc_error_q  <= 1'b0;
    end else if (start) begin
      crc_failed_q <= '0;
      crc_error_q  <= 1'b0;
    end else if (crc_fail_valid) begin
      crc_error_q <= 1'b1;
      for (int i = 0; i < SORT_DEPTH; i++) begin
        if (crc_fail_index == 6'(i)) begin
          crc_failed_q[i] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    crc_failed_here = 1'b0;
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (pointer_q == 6'(i)) begin
        crc_failed_here = crc_failed_q[i];
      end
    end
  end

  // Retire the window extents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid_q <= '0;
      retire_slot_q  <= '0;
      retire_entry_q <= '0;
      retire_sent_q  <= '0;
    end else if (start) begin
      retire_sent_q  <= '0;
    end else if (retire_valid_q != 4'd0) begin
      if (retire_accept[bank]) begin
        retire_valid_q <= '0;
      end
    end else if ((state_q == RETIRE) & (pointer_q != count) & ~crc_failed_here) begin
      retire_valid_q <= 4'b0001 << bank;
      retire_slot_q  <= band_q[10:2] ^ {read_group, 3'b000};
      retire_entry_q <= {1'b1, band_q[15:11], read_group, read_first[9:0], read_last, read_address, read_sequence};
      retire_sent_q  <= retire_sent_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_received_q <= '0;
      retired_q         <= '0;
    end else if (start) begin
      retire_received_q <= '0;
      retired_q         <= '0;
    end else if (retire_done[bank]) begin
      retire_received_q <= retire_received_q + 6'd1;
      if (retire_hit[bank]) begin
        retired_q <= retired_q + 6'd1;
      end
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_slot  = retire_slot_q;
  assign retire_entry = retire_entry_q;

  // Complete the pass
  always_comb begin
    if (aborted_q) begin
      pass_status = 4'd1;
    end else if (status_seen_q & ~status_good_q) begin
      pass_status = 4'd4;
    end else if (crc_error_q) begin
      pass_status = 4'd3;
    end else begin
      pass_status = 4'd0;
    end
  end

  assign pass_completion_valid = state_q == COMPLETE;
  assign pass_completion       = {1'b0, 3'd2, 2'd0, pass_status, band_q,
                                  band_read_sent_q ? first_sector_q : 16'd0,
                                  count, retired_q, left_q, 3'd0};

endmodule
