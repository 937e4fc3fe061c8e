// Extent map bank

module mce_map_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  output logic        sweep_done,

  output logic        dispatch_ready,
  input  logic        dispatch_valid,
  input  logic        dispatch_lookup,
  input  logic [8:0]  dispatch_slot,
  input  logic [63:0] dispatch_entry,

  input  logic        retire_valid,
  input  logic [8:0]  retire_slot,
  input  logic [63:0] retire_entry,
  output logic        retire_accept,
  output logic        retire_done,
  output logic        retire_hit,

  input  logic        map_scan_start,
  output logic        map_scan_valid,
  output logic [63:0] map_scan_entry,

  output logic        completion_valid,
  output logic        completion_fresh,
  output logic        completion_last,
  output logic [63:0] completion_beat,
  input  logic        completion_take
);

  typedef struct packed {
    logic        lookup;
    logic [1:0]  count;
    logic [1:0]  status;
    logic [15:0] band;
    logic [15:0] sector;
    logic [9:0]  sequence_tag;
  } header_t;

  typedef struct packed {
    header_t     header;
    logic [61:0] extent0;
    logic [45:0] extent1;
  } completion_t;

  logic        gated_clk;
  logic        clock_enable;

  // Sweep and scan control
  logic        sweep_active_q;
  logic        scan_wait_q;
  logic        scan_run_q;
  logic [8:0]  counter_q;
  logic        retire_turn_q;
  logic        retire_accept_q;
  logic        retire_done_q;
  logic        retire_hit_q;
  logic        hold;
  logic        dispatch_load;
  logic        retire_load;

  // Request register (E1)
  logic        request_valid_q;
  logic        request_lookup_q;
  logic        request_retire_q;
  logic        request_waited_q;
  logic [8:0]  request_slot_q;
  logic [63:0] request_entry_q;

  // Access stage (E2 to E3)
  logic        access_valid_q;
  logic        access_lookup_q;
  logic        access_retire_q;
  logic        access_fresh_q;
  logic [8:0]  access_slot_q;
  logic [63:0] access_entry_q;

  // Update stage (E3 to E4)
  logic        update_valid_q;
  logic        update_lookup_q;
  logic        update_retire_q;
  logic        update_fresh_q;
  logic [8:0]  update_slot_q;
  logic [63:0] update_entry_q;
  logic [9:0]  update_last_next_q;
  logic [15:0] update_band_q;
  logic [63:0] read_entry_q;

  // Scan reads in flight
  logic        scan_read_q;
  logic        scan_entry_q;

  // Completion queue
  completion_t completion_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  completion_count_q;
  logic [1:0]  head_beat_q;
  completion_t completion_head;

  logic        slot_busy;
  logic        update_writes;
  logic        completion_room;
  logic [2:0]  completions_held;
  logic        issue;
  logic        update_match;
  logic        write_back;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  logic        old_valid;
  logic [10:0] old_tag;
  logic [9:0]  old_first;
  logic [9:0]  old_last;
  logic [21:0] old_address;
  logic [9:0]  old_sequence;
  logic [10:0] new_tag;
  logic [9:0]  new_first;
  logic [9:0]  new_last;
  logic [9:0]  new_sequence;
  logic [5:0]  group;
  logic        same_extent;
  logic        starts_before;
  logic        ends_after;
  logic        disjoint;
  logic        keep_whole;
  logic        keep_lower;
  logic        keep_upper;
  logic [15:0] old_band;
  logic [7:0]  old_span;
  logic [7:0]  lower_span;
  logic [7:0]  upper_span;
  logic [7:0]  upper_offset;
  logic [21:0] upper_address;
  logic [61:0] whole_extent;
  logic [61:0] lower_extent;
  logic [45:0] upper_extent;
  completion_t update_completion;

  logic        bypass;
  logic        head_last;
  logic        completes;
  logic        keep;
  logic        pop;
  logic [63:0] head_data;

  function automatic logic [63:0] header_beat(header_t header);
    header_beat = {1'b0, 2'b00, header.lookup, header.count, 2'b00, header.status,
                   header.band, header.sector, header.sequence_tag, 12'd0};
  endfunction

  // Gate the pipeline clock
  assign clock_enable = dispatch_valid
                      | retire_load
                      | request_valid_q
                      | access_valid_q
                      | update_valid_q
                      | (completion_count_q != 2'd0)
                      | scan_run_q
                      | scan_read_q
                      | scan_entry_q;

  mce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Sweep and scan the slots
  //
  // The counter wraps to zero at the end of each sweep and each scan, so
  // every scan starts at slot 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      scan_wait_q    <= 1'b0;
      scan_run_q     <= 1'b0;
      counter_q      <= '0;
    end else begin
      if (sweep_active_q | scan_run_q) begin
        counter_q <= counter_q + 9'd1;
      end
      if (sweep_active_q & (&counter_q)) begin
        sweep_active_q <= 1'b0;
      end
      if (map_scan_start) begin
        scan_wait_q <= 1'b1;
      end else if (scan_wait_q & ~request_valid_q & ~access_valid_q & ~update_valid_q) begin
        scan_wait_q <= 1'b0;
      end
      if (scan_wait_q & ~request_valid_q & ~access_valid_q & ~update_valid_q) begin
        scan_run_q <= 1'b1;
      end else if (scan_run_q & (&counter_q)) begin
        scan_run_q <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweep_active_q;

  // Share the request register
  //
  // The ingress offers a descriptor without looking at this bank's ready, so
  // no path crosses the die twice in one cycle. A waiting retirement gets
  // every second load, so saturating commits to the bank cannot starve the
  // end of a pass. The ingress keeps its priority in the same cycle, so a
  // retirement never delays a descriptor that found the register free.
  assign hold           = sweep_active_q | scan_wait_q | scan_run_q;
  assign dispatch_ready = ~request_valid_q & ~hold & ~retire_turn_q;
  assign dispatch_load  = dispatch_valid & dispatch_ready;
  assign retire_load    = retire_valid & ~request_valid_q & ~hold & (retire_turn_q | ~dispatch_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_turn_q   <= 1'b0;
      retire_accept_q <= 1'b0;
    end else begin
      retire_accept_q <= retire_load;
      if (retire_load) begin
        retire_turn_q <= 1'b0;
      end else if (dispatch_load & retire_valid) begin
        retire_turn_q <= 1'b1;
      end
    end
  end

  assign retire_accept = retire_accept_q;

  // Wait for the slot and the macro
  //
  // A request enters the register one cycle after the one ahead of it issued
  // at the earliest, so that one is then in the update stage and the access
  // stage needs no compare.
  assign slot_busy        = update_valid_q & (update_slot_q == request_slot_q);
  assign update_writes    = update_valid_q & ~update_lookup_q;
  assign completions_held = {1'b0, completion_count_q}
                          + {2'b00, access_valid_q & ~access_retire_q}
                          + {2'b00, update_valid_q & ~update_retire_q};
  assign completion_room  = completions_held < 3'd2;
  assign issue            = request_valid_q & ~slot_busy & ~update_writes & (request_retire_q | completion_room);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q  <= 1'b0;
      request_lookup_q <= 1'b0;
      request_retire_q <= 1'b0;
      request_waited_q <= 1'b0;
      request_slot_q   <= '0;
      request_entry_q  <= '0;
    end else if (dispatch_load | retire_load) begin
      request_valid_q  <= 1'b1;
      request_lookup_q <= dispatch_load & dispatch_lookup;
      request_retire_q <= ~dispatch_load;
      request_waited_q <= 1'b0;
      request_slot_q   <= dispatch_load ? dispatch_slot : retire_slot;
      request_entry_q  <= dispatch_load ? dispatch_entry : retire_entry;
    end else if (issue) begin
      request_valid_q  <= 1'b0;
    end else if (request_valid_q) begin
      request_waited_q <= 1'b1;
    end
  end

  // Issue the read (E2)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q  <= 1'b0;
      access_lookup_q <= 1'b0;
      access_retire_q <= 1'b0;
      access_fresh_q  <= 1'b0;
      access_slot_q   <= '0;
      access_entry_q  <= '0;
    end else begin
      access_valid_q <= issue;
      if (issue) begin
        access_lookup_q <= request_lookup_q;
        access_retire_q <= request_retire_q;
        access_fresh_q  <= ~request_waited_q & ~request_retire_q;
        access_slot_q   <= request_slot_q;
        access_entry_q  <= request_entry_q;
      end
    end
  end

  // Carry the request beside the read (E3)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q     <= 1'b0;
      update_lookup_q    <= 1'b0;
      update_retire_q    <= 1'b0;
      update_fresh_q     <= 1'b0;
      update_slot_q      <= '0;
      update_entry_q     <= '0;
      update_last_next_q <= '0;
      update_band_q      <= '0;
    end else begin
      update_valid_q <= access_valid_q;
      if (access_valid_q) begin
        update_lookup_q    <= access_lookup_q;
        update_retire_q    <= access_retire_q;
        update_fresh_q     <= access_fresh_q;
        update_slot_q      <= access_slot_q;
        update_entry_q     <= access_entry_q;
        update_last_next_q <= access_entry_q[41:32] + 10'd1;
        update_band_q      <= {access_entry_q[62:58],
                               access_slot_q ^ {access_entry_q[57:52], 3'b000},
                               BANK};
      end
    end
  end

  // Register the read data at once (E3)
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry_q <= '0;
    end else begin
      read_entry_q <= sram_read_data;
    end
  end

  // Track scan reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_read_q  <= 1'b0;
      scan_entry_q <= 1'b0;
    end else begin
      scan_read_q  <= scan_run_q;
      scan_entry_q <= scan_read_q;
    end
  end

  assign map_scan_valid = scan_entry_q;
  assign map_scan_entry = read_entry_q;

  // Drive the macro
  //
  // The update stage is empty while the sweep runs, so its entry is still the
  // reset value, zero, and serves as the invalid entry that the sweep writes.
  assign update_match    = read_entry_q == update_entry_q;
  assign write_back      = update_valid_q & ~update_lookup_q & (~update_retire_q | update_match);
  assign sram_enable     = sweep_active_q | scan_run_q | issue | write_back;
  assign sram_write      = sweep_active_q | write_back;
  assign sram_address    = (sweep_active_q | scan_run_q) ? counter_q
                         : update_writes ? update_slot_q
                         : request_slot_q;
  assign sram_write_data = update_retire_q ? 64'd0 : update_entry_q;

  mce_sram_sp u_sram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Report retirement (E4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_done_q <= 1'b0;
      retire_hit_q  <= 1'b0;
    end else begin
      retire_done_q <= update_valid_q & update_retire_q;
      retire_hit_q  <= update_valid_q & update_retire_q & update_match;
    end
  end

  assign retire_done = retire_done_q;
  assign retire_hit  = retire_hit_q;

  // Split the old and new entries
  assign old_valid    = read_entry_q[63];
  assign old_tag      = read_entry_q[62:52];
  assign old_first    = read_entry_q[51:42];
  assign old_last     = read_entry_q[41:32];
  assign old_address  = read_entry_q[31:10];
  assign old_sequence = read_entry_q[9:0];
  assign new_tag      = update_entry_q[62:52];
  assign new_first    = update_entry_q[51:42];
  assign new_last     = update_entry_q[41:32];
  assign new_sequence = update_entry_q[9:0];
  assign group        = new_tag[5:0];

  // Compare the ranges
  //
  // A lookup carries its sector as both first and last, so the overlap test
  // is also the lookup's hit test.
  assign same_extent   = old_valid & (old_tag == new_tag);
  assign starts_before = old_first < new_first;
  assign ends_after    = old_last > new_last;
  assign disjoint      = (old_last < new_first) | (old_first > new_last);
  assign keep_whole    = old_valid & (~same_extent | disjoint);
  assign keep_lower    = same_extent & ~disjoint & starts_before;
  assign keep_upper    = same_extent & ~disjoint & ends_after;

  // Build the evicted extents
  assign old_band      = {old_tag[10:6], update_slot_q ^ {old_tag[5:0], 3'b000}, BANK};
  //
  // Every extent spans at most 256 sectors, so each length and the offset of
  // the upper part fit in the low eight bits of their differences.
  assign old_span      = old_last[7:0] - old_first[7:0];
  assign lower_span    = new_first[7:0] - old_first[7:0] - 8'd1;
  assign upper_span    = old_last[7:0] - update_last_next_q[7:0];
  assign upper_offset  = update_last_next_q[7:0] - old_first[7:0];
  assign upper_address = old_address + {14'd0, upper_offset};

  assign whole_extent  = {old_band, old_tag[5:0], old_first, old_span, old_address};
  assign lower_extent  = {update_band_q, group, old_first, lower_span, old_address};
  assign upper_extent  = {group, update_last_next_q, upper_span, upper_address};

  // Assemble the completion
  always_comb begin
    update_completion.header.lookup = update_lookup_q;
    update_completion.header.band   = update_band_q;
    update_completion.header.sector = {group, new_first};
    update_completion.extent1       = upper_extent;
    if (update_lookup_q) begin
      update_completion.header.count        = {1'b0, same_extent};
      update_completion.header.status       = same_extent ? (disjoint ? 2'd2 : 2'd1) : 2'd0;
      update_completion.header.sequence_tag = same_extent ? old_sequence : 10'd0;
      update_completion.extent0             = whole_extent;
    end else begin
      update_completion.header.count        = keep_whole ? 2'd1 : {1'b0, keep_lower} + {1'b0, keep_upper};
      update_completion.header.status       = 2'd0;
      update_completion.header.sequence_tag = new_sequence;
      if (keep_whole) begin
        update_completion.extent0 = whole_extent;
      end else if (keep_lower) begin
        update_completion.extent0 = lower_extent;
      end else begin
        update_completion.extent0 = {update_band_q, upper_extent};
      end
    end
  end

  // Offer the next beat
  assign completion_head = completion_q[read_pointer_q];
  assign bypass          = update_valid_q & ~update_retire_q & (completion_count_q == 2'd0);
  assign head_last       = head_beat_q == completion_head.header.count;

  always_comb begin
    case (head_beat_q)
      2'd0:    head_data = header_beat(completion_head.header);
      2'd1:    head_data = {2'b10, completion_head.extent0};
      default: head_data = {2'b10, completion_head.header.band, completion_head.extent1};
    endcase
  end

  assign completion_valid = bypass | (completion_count_q != 2'd0);
  assign completion_fresh = bypass & update_fresh_q;
  assign completion_last  = bypass ? (update_completion.header.count == 2'd0) : head_last;
  assign completion_beat  = bypass ? header_beat(update_completion.header) : head_data;

  // Queue every completion at E4
  //
  // The record is written on a local enable whether or not its header left
  // at once, and the take from the ingress only moves the pointers. A
  // completion whose single beat left at E4 is written but not kept.
  assign completes = update_valid_q & ~update_retire_q;
  assign keep      = completes & ~(bypass & completion_take & (update_completion.header.count == 2'd0));
  assign pop       = completion_take & ~bypass & head_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_q[0] <= '0;
      completion_q[1] <= '0;
    end else if (completes) begin
      completion_q[write_pointer_q] <= update_completion;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q    <= 1'b0;
      read_pointer_q     <= 1'b0;
      completion_count_q <= '0;
      head_beat_q        <= '0;
    end else begin
      write_pointer_q    <= write_pointer_q ^ keep;
      read_pointer_q     <= read_pointer_q ^ pop;
      completion_count_q <= completion_count_q + {1'b0, keep} - {1'b0, pop};
      if (pop) begin
        head_beat_q <= 2'd0;
      end else if (completion_take & (keep | (completion_count_q != 2'd0))) begin
        head_beat_q <= head_beat_q + 2'd1;
      end
    end
  end

endmodule
