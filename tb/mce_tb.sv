// Media-cache engine testbench
`timescale 1ns/1ps

module mce_tb;
  import mce_ref_pkg::*;

  // Engine ports
  logic core_clk = 0;
  logic chan_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic chan_rst_n = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic bm_cmd_valid = 0;
  wire bm_cmd_ready;
  logic [63:0] bm_cmd_data = 0;
  wire bm_cpl_valid;
  logic bm_cpl_ready = 0;
  wire [63:0] bm_cpl_data;
  wire bm_req_valid;
  logic bm_req_ready = 0;
  wire [63:0] bm_req_data;
  logic bm_fetch_tvalid = 0;
  wire bm_fetch_tready;
  logic [31:0] bm_fetch_tdata = 0;
  logic bm_fetch_tlast = 0;
  wire bm_img_tvalid;
  logic bm_img_tready = 0;
  wire [31:0] bm_img_tdata;
  wire bm_img_tlast;
  logic fmt_rd_valid = 0;
  wire fmt_rd_ready;
  logic [31:0] fmt_rd_data = 0;
  wire fmt_wr_valid;
  logic fmt_wr_ready = 0;
  wire [31:0] fmt_wr_data;
  wire fmt_wr_last;
  wire fmt_abort;

  mce dut (.*);

  // Run settings

  // Drive inputs a nanosecond after each edge, so that no clock path inside the engine can see them early
  localparam real DRIVE_DELAY = 1.0;
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.333;
  real chan_period = 10.0;
  real run_limit_us = 2000.0;
  bit clocks_running = 0;
  int command_gap_percent = 0;
  int completion_stall_percent = 0;
  int request_stall_percent = 0;
  int fetch_gap_percent = 0;
  int image_stall_percent = 0;
  int read_gap_percent = 0;
  int rewrite_stall_percent = 0;
  int fetch_fault_percent = 0;
  bit rewrite_bubble = 0;
  bit formatter_keeps_abort = 0;
  bit fetch_until_cancel = 0;
  bit random_inputs = 0;
  bit monitors_on = 0;
  int status_by_pass[int];
  int fault_by_pass[int];

  // Scoreboard and figures
  mce_ref_model model;
  int error_count = 0;
  int error_limit = 3;
  longint core_cycle = 0;
  longint chan_cycle = 0;
  realtime last_activity = 0;
  int visible_max = -1;
  int visible_count = 0;
  int contended_max = -1;
  int contended_count = 0;
  int sector_interval_max = -1;
  int sector_interval_count = 0;
  int sectors_written = 0;
  int image_sectors = 0;
  int fetch_sectors = 0;
  int cancel_count = 0;
  int abort_completions = 0;
  int reset_count = 0;
  int junk_taken = 0;
  bit [21:0] next_address = 22'h000100;
  int unsigned random_state = 32'h1234_5678;
  longint mark_cycle[int];
  longint mark_done[int];

  // Results and timing of the model cases
  bit [63:0] clean_result[bit [15:0]];
  longint clean_done_cycle[bit [15:0]];
  bit [63:0] lookup_header[bit [31:0]];
  bit [63:0] lookup_extent[bit [31:0]];
  longint band_read_cycle = 0;
  longint status_cycle = 0;
  int stall_run = 0;
  int stall_max = 0;
  int retirement_commits = 0;
  bit completion_hold_mid = 0;
  bit first_beat_due = 0;
  bit formatter_streams_until_cancel = 0;
  bit fetch_holds_at_cancel = 0;
  bit resume_at_cancel = 0;
  bit band_read_abort_check = 0;
  bit release_channel_on_clean = 0;

  // Random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_bit();
    return 1'(random_word() >> 7);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Report errors and stop after a few
  function automatic void bench_fail(string message);
    error_count++;
    $display("ERROR: %0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int total_errors();
    if (model == null) return error_count;
    return error_count + model.error_count;
  endfunction

  task automatic end_run();
    $display("%0.1f ns %s: %0d completions, %0d commits, %0d lookups (%0d hits), %0d evicted extents",
             $realtime, test_name, model.completion_count, model.commit_count, model.lookup_count,
             model.hit_count, model.eviction_count);
    $display("%0.1f ns %s: %0d passes, %0d busy, %0d aborted, %0d retirements in either order", $realtime, test_name,
             model.pass_count, model.busy_count, abort_completions, model.ambiguous_total);
    $display("%0.1f ns %s: %0d sectors rewritten, %0d image sectors, %0d fetched, %0d resets, %0d cancels, %0d stray words taken",
             $realtime, test_name, sectors_written, image_sectors, fetch_sectors, reset_count, cancel_count, junk_taken);
    if (visible_count > 0) $display("FIGURE commit_visible_cycles %0d", visible_max);
    else bench_fail("no isolated commit was measured");
    if (contended_count > 0) $display("FIGURE commit_contended_cycles %0d", contended_max);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks
  initial begin
    wait (clocks_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(chan_period * 0.37);
    forever #(chan_period / 2.0) chan_clk = ~chan_clk;
  end

  // Watchdog
  initial begin
    wait (clocks_running);
    #(run_limit_us * 1000.0);
    bench_fail($sformatf("watchdog: run still going after %0.0f us", run_limit_us));
    end_run();
  end

  always @(posedge core_clk) begin
    if (monitors_on && $realtime - last_activity > 300000.0) begin
      bench_fail("watchdog: no transfer on any port for 300 us");
      end_run();
    end
    if (total_errors() >= error_limit) begin
      $display("%0.1f ns %s: stopping after %0d errors", $realtime, test_name, total_errors());
      end_run();
    end
  end

  // Buffer-manager model

  typedef struct {
    bit [63:0] data;
    int gap;
    int mark;
  } command_t;

  typedef struct {
    longint accept_cycle;
    bit is_commit;
    bit isolated;
    int mark;
    int identity;
    bit retiring;
  } track_t;

  typedef struct {
    pass_record pass;
    bit [63:0] request;
  } fetch_job_t;

  command_t command_queue[$];
  int command_gap_left = 0;
  bit command_gap_armed = 0;
  track_t track[4][$];
  bit outstanding_tracks[int];
  int track_count = 0;
  int waiting_identity = -1;
  bit [63:0] completion_beats[$];
  bit completion_waiting = 0;
  bit [63:0] completion_hold = 0;
  int completion_epoch = 0;
  bit request_waiting = 0;
  bit [63:0] request_hold = 0;
  int request_epoch = 0;
  bit image_waiting = 0;
  bit [32:0] image_hold = 0;
  int image_epoch = 0;
  int core_reset_epoch = 0;
  int chan_reset_epoch = 0;
  int core_reset_edges = 0;
  int chan_reset_edges = 0;
  longint core_release_cycle = 0;
  bit core_was_reset = 1;
  bit resume_wanted = 0;
  bit command_restart = 0;
  bit fetch_restart = 0;
  int formatter_cancel_request = 0;
  int formatter_cancel_ack = 0;

  // Fetch driver state
  fetch_job_t fetch_jobs[$];
  pass_record fetch_pass = null;
  bit [63:0] fetch_request = 0;
  int fetch_sector = 0;
  int fetch_beat = 0;
  int fetch_mode = 0;
  int fetch_early = 0;
  bit [31:0] fetch_crc = CRC_START;
  bit fetch_open = 0;
  int fetch_ordinal = 0;
  int fetch_junk_left = 0;
  bit fetch_junk = 0;
  pass_record fetch_ordinal_pass = null;

  // Image checker state
  pass_record image_jobs[$];
  pass_record image_pass = null;
  int image_sector = 0;
  int image_beat = 0;
  bit [31:0] image_crc = CRC_START;

  // Firmware view of live data
  typedef struct {
    bit [15:0] band;
    int first;
    int last;
    bit [21:0] address;
  } live_t;

  bit firmware_on = 0;
  live_t live_extents[$];
  bit [21:0] truth[bit [31:0]];
  typedef struct {
    bit [15:0] band;
    int first;
    int last;
    longint order;
  } commit_history_t;
  commit_history_t commit_history[$];
  longint commit_order = 0;
  typedef struct {
    longint order;
    bit is_commit;
    bit known;
    bit [21:0] address;
    bit [15:0] band;
    bit [15:0] sector;
  } firmware_op_t;
  firmware_op_t firmware_ops[4][$];

  function automatic bit firmware_band(bit [15:0] band);
    return firmware_on && band[15:12] == 4'h9;
  endfunction

  // Tell whether a pass may hold a bank against commits
  function automatic bit bank_held(int bank);
    pass_record pass;
    pass = model.running;
    if (!absent(pass) && pass.bank == bank && (pass.last_index < 0 || pass.status_sent)) return 1;
    if (!absent(model.pending) && model.pending.bank == bank) return 1;
    return 0;
  endfunction

  // Trim extents by a newer commit
  function automatic void trim_pieces(ref live_t pieces[$], input bit [15:0] band, input int first, input int last);
    live_t kept[$];
    foreach (pieces[position]) begin
      live_t piece;
      piece = pieces[position];
      if (piece.band != band || piece.last < first || piece.first > last) begin
        kept.push_back(piece);
        continue;
      end
      if (piece.first < first) begin
        live_t lower;
        lower = piece;
        lower.last = first - 1;
        kept.push_back(lower);
      end
      if (piece.last > last) begin
        live_t upper;
        upper = piece;
        upper.first = last + 1;
        upper.address = piece.address + 22'(last + 1 - piece.first);
        kept.push_back(upper);
      end
    end
    pieces = kept;
  endfunction

  // Track a descriptor as it is accepted
  task automatic accept_command(bit [63:0] descriptor, int mark);
    bit [1:0] opcode;
    bit [15:0] band;
    bit [15:0] first;
    int length;
    bit crossing;
    opcode = descriptor[63:62];
    band = descriptor[61:46];
    first = descriptor[45:30];
    length = int'(descriptor[29:22]) + 1;
    crossing = int'(first[9:0]) + length - 1 > 1023;
    if (mark >= 0) mark_cycle[mark] = core_cycle;
    if (opcode == OPCODE_CLEAN && release_channel_on_clean) begin
      $display("%0.1f ns %s: channel reset released with the CLEAN of band 0x%04h", $realtime, test_name, band);
      chan_rst_n = 1;
      release_channel_on_clean = 0;
    end
    if (opcode == OPCODE_LOOKUP || (opcode == OPCODE_COMMIT && !crossing)) begin
      track_t item;
      item.accept_cycle = core_cycle;
      item.is_commit = opcode == OPCODE_COMMIT;
      item.isolated = model.bank_queue[band[1:0]].size() == 0 && !bank_held(band[1:0]);
      item.mark = mark;
      item.identity = track_count;
      item.retiring = !absent(model.running) && model.running.bank == band[1:0] && model.running.status_sent;
      if (outstanding_tracks.exists(waiting_identity)) item.isolated = 0;
      if (!item.isolated) waiting_identity = track_count;
      outstanding_tracks[track_count] = 1;
      track_count++;
      track[band[1:0]].push_back(item);
    end
    if (firmware_on && (opcode == OPCODE_LOOKUP || (opcode == OPCODE_COMMIT && !crossing))) begin
      firmware_op_t op;
      op.order = commit_order;
      op.is_commit = opcode == OPCODE_COMMIT;
      op.band = band;
      op.sector = first;
      op.known = firmware_band(band) && truth.exists({band, first});
      op.address = op.known ? truth[{band, first}] : 22'd0;
      firmware_ops[band[1:0]].push_back(op);
      if (op.is_commit && firmware_band(band)) begin
        commit_history_t entry;
        trim_pieces(live_extents, band, int'(first), int'(first) + length - 1);
        for (int sector = 0; sector < length; sector++) truth[{band, 16'(first + sector)}] = descriptor[21:0] + 22'(sector);
        entry.band = band;
        entry.first = int'(first);
        entry.last = int'(first) + length - 1;
        entry.order = commit_order;
        commit_history.push_back(entry);
        if (commit_history.size() > 256) void'(commit_history.pop_front());
      end
      if (op.is_commit) commit_order++;
    end
    model.accept(descriptor, $realtime);
  endtask

  // Apply the firmware rule to a completion of its bands
  task automatic firmware_completion(bit [63:0] beats[$]);
    bit [63:0] header;
    firmware_op_t op;
    header = beats[0];
    if (!(header[62:60] == KIND_LOOKUP || (header[62:60] == KIND_COMMIT && header[57:54] == 0))) return;
    if (firmware_ops[header[39:38]].size() == 0) return;
    op = firmware_ops[header[39:38]].pop_front();
    if (op.is_commit) begin
      for (int position = 1; position < beats.size(); position++) begin
        live_t pieces[$];
        live_t piece;
        piece.band = beats[position][61:46];
        piece.first = int'(beats[position][45:30]);
        piece.last = piece.first + int'(beats[position][29:22]);
        piece.address = beats[position][21:0];
        if (!firmware_band(piece.band)) continue;
        pieces.push_back(piece);
        foreach (commit_history[index]) begin
          if (commit_history[index].order > op.order)
            trim_pieces(pieces, commit_history[index].band, commit_history[index].first, commit_history[index].last);
        end
        foreach (pieces[kept]) live_extents.push_back(pieces[kept]);
      end

      // Forget the oldest live extents, and the newest data they hold, to bound the work
      while (live_extents.size() > 160) begin
        live_t oldest;
        oldest = live_extents.pop_front();
        for (int sector = oldest.first; sector <= oldest.last; sector++) begin
          if (truth.exists({oldest.band, 16'(sector)}) &&
              truth[{oldest.band, 16'(sector)}] == oldest.address + 22'(sector - oldest.first))
            truth.delete({oldest.band, 16'(sector)});
        end
      end
    end else if (op.known) begin
      if (header[57:54] == 1) begin
        bit [21:0] found;
        found = beats[1][21:0] + 22'(op.sector - beats[1][45:30]);
        if (found != op.address)
          bench_fail($sformatf("host read of band 0x%04h sector 0x%04h found address 0x%06h, newest data is at 0x%06h",
                               op.band, op.sector, found, op.address));
      end else begin
        bit held;
        held = !truth.exists({op.band, op.sector}) || truth[{op.band, op.sector}] != op.address;
        foreach (commit_history[index]) begin
          if (commit_history[index].order >= op.order && commit_history[index].band == op.band &&
              int'(op.sector) >= commit_history[index].first && int'(op.sector) <= commit_history[index].last) held = 1;
        end
        foreach (live_extents[position]) begin
          live_t piece;
          piece = live_extents[position];
          if (piece.band == op.band && int'(op.sector) >= piece.first && int'(op.sector) <= piece.last &&
              piece.address + 22'(int'(op.sector) - piece.first) == op.address) held = 1;
        end
        if (!held)
          bench_fail($sformatf("host read of band 0x%04h sector 0x%04h misses, and no evicted extent holds address 0x%06h",
                               op.band, op.sector, op.address));
      end
    end
  endtask

  // Check core-side ports in reset and under back-pressure
  task automatic core_checks();

    // Judge the ports from the second edge of a reset on, because the netlist form that the mutant runs use
    // clears the port registers only at the first edge
    if (!core_rst_n) begin
      core_reset_edges++;
      core_was_reset = 1;
      if (core_reset_edges >= 2 && (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid))
        bench_fail($sformatf("core reset: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b",
                             bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid, bm_img_tvalid));
    end else begin
      core_reset_edges = 0;
      if (core_was_reset) begin
        core_release_cycle = core_cycle;
        core_was_reset = 0;
      end
      if (bm_cmd_ready && core_cycle - core_release_cycle < 512)
        bench_fail($sformatf("bm_cmd_ready high %0d cycles after core reset, before the 512-cycle sweep",
                             core_cycle - core_release_cycle));
    end
    if (completion_waiting && completion_epoch == core_reset_epoch && (!bm_cpl_valid || bm_cpl_data != completion_hold))
      bench_fail("bm_cpl changed while valid and not ready");
    if (request_waiting && request_epoch == core_reset_epoch && (!bm_req_valid || bm_req_data != request_hold))
      bench_fail("bm_req changed while valid and not ready");
    if (image_waiting && image_epoch == core_reset_epoch &&
        (!bm_img_tvalid || {bm_img_tlast, bm_img_tdata} != image_hold))
      bench_fail("bm_img changed while valid and not ready");
    completion_waiting = bm_cpl_valid && !bm_cpl_ready;
    completion_hold = bm_cpl_data;
    completion_epoch = core_reset_epoch;
    request_waiting = bm_req_valid && !bm_req_ready;
    request_hold = bm_req_data;
    request_epoch = core_reset_epoch;
    image_waiting = bm_img_tvalid && !bm_img_tready;
    image_hold = {bm_img_tlast, bm_img_tdata};
    image_epoch = core_reset_epoch;
  endtask

  // Collect completions and measure commit visibility
  task automatic core_completions();
    if (!bm_cpl_ready) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < track[bank].size(); index++) track[bank][index].isolated = 0;
      end
    end
    if (!(bm_cpl_valid && bm_cpl_ready && core_rst_n)) return;
    last_activity = $realtime;
    if (first_beat_due && bm_cpl_data[63])
      bench_fail($sformatf("first completion beat after a core reset is extent beat %016h", bm_cpl_data));
    first_beat_due = 0;
    if (completion_beats.size() == 0) begin
      bit [63:0] header;
      header = bm_cpl_data;
      if (!header[63] && (header[62:60] == KIND_LOOKUP || (header[62:60] == KIND_COMMIT && header[57:54] == 0)) &&
          track[header[39:38]].size() > 0) begin
        track_t item;
        int cycles;
        item = track[header[39:38]].pop_front();
        outstanding_tracks.delete(item.identity);
        cycles = int'(core_cycle - item.accept_cycle);
        if (item.mark >= 0) mark_done[item.mark] = core_cycle;
        if (item.is_commit && item.retiring) begin
          retirement_commits++;
          if (item.isolated)
            bench_fail($sformatf("commit of band 0x%04h sector 0x%04h met a retirement but counts as isolated",
                                 header[53:38], header[37:22]));
        end
        if (item.is_commit && item.isolated) begin
          visible_count++;
          if (cycles > visible_max) visible_max = cycles;
          if (cycles > 5)
            bench_fail($sformatf("isolated commit of band 0x%04h sector 0x%04h completed after %0d cycles, bound 5",
                                 header[53:38], header[37:22], cycles));
        end else if (item.is_commit) begin
          contended_count++;
          if (cycles > contended_max) contended_max = cycles;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < track[bank].size(); index++) track[bank][index].isolated = 0;
    end
    completion_beats.push_back(bm_cpl_data);
    if (completion_beats[0][63] || completion_beats.size() == int'(completion_beats[0][59:58]) + 1) begin
      if (firmware_on) firmware_completion(completion_beats);
      if (!completion_beats[0][63] && completion_beats[0][62:60] == KIND_LOOKUP) begin
        lookup_header[completion_beats[0][53:22]] = completion_beats[0];
        lookup_extent[completion_beats[0][53:22]] = completion_beats.size() > 1 ? completion_beats[1] : 64'd0;
      end
      if (!completion_beats[0][63] && completion_beats[0][62:60] == KIND_CLEAN &&
          completion_beats[0][57:54] != CLEAN_BUSY) begin
        clean_result[completion_beats[0][53:38]] = completion_beats[0];
        clean_done_cycle[completion_beats[0][53:38]] = core_cycle;
      end
      if (!completion_beats[0][63] && completion_beats[0][62:60] == KIND_CLEAN) begin
        if (completion_beats[0][57:54] == CLEAN_ABORTED) abort_completions++;
        $display("%0.1f ns %s: CLEAN completion band 0x%04h status %0d window %0d retired %0d left %0d", $realtime,
                 test_name, completion_beats[0][53:38], completion_beats[0][57:54], completion_beats[0][21:16],
                 completion_beats[0][15:10], completion_beats[0][9:3]);
      end
      model.complete(completion_beats, $realtime);
      completion_beats.delete();
    end
  endtask

  // Stop every stream that a CANCEL ends
  task automatic cancel_streams();
    fetch_jobs.delete();
    fetch_pass = null;
    fetch_junk_left = 0;

    // Keep a beat on offer as a stray one until the engine takes it
    if (fetch_holds_at_cancel && bm_fetch_tvalid) begin
      fetch_junk = 1;
      $display("%0.1f ns %s: fetch beat %08h held across the CANCEL", $realtime, test_name, bm_fetch_tdata);
    end else begin
      fetch_junk = 0;
      bm_fetch_tvalid <= #(DRIVE_DELAY) 0;
    end
    formatter_cancel_request++;
    resume_wanted = 1;
  endtask

  // Answer requests
  task automatic handle_request(bit [63:0] request);
    pass_record pass;
    last_activity = $realtime;
    pass = model.request(request);
    case (request[63:62])
      REQUEST_BAND_READ: begin
        $display("%0.1f ns %s: BAND_READ band 0x%04h from 0x%04h, %0d sectors", $realtime, test_name,
                 request[61:46], request[45:30], request[16:0]);
        band_read_cycle = core_cycle;
        if (band_read_abort_check && fmt_abort)
          bench_fail($sformatf("BAND_READ of band 0x%04h while fmt_abort is high", request[61:46]));
        if (!absent(pass)) begin
          if (!absent(image_pass)) begin
            if (!(image_pass.aborted && image_beat == 0))
              bench_fail($sformatf("image of pass %0d left open at sector %0d beat %0d", image_pass.number,
                                   image_sector, image_beat));
            image_pass = null;
          end
          image_jobs.push_back(pass);
          formatter_jobs.push_back(pass);
        end
      end
      REQUEST_CACHE_FETCH: begin
        if (!absent(pass)) begin
          fetch_job_t job;
          job.pass = pass;
          job.request = request;
          fetch_jobs.push_back(job);
        end
      end
      REQUEST_CANCEL: begin
        $display("%0.1f ns %s: CANCEL", $realtime, test_name);
        cancel_count++;
        cancel_streams();
        if (resume_at_cancel) begin
          command_t item;
          item.data = config_descriptor(REGISTER_RESUME, 17'(random_word()));
          item.gap = 0;
          item.mark = -1;
          command_queue.push_back(item);
          resume_wanted = 0;
        end
        if (!absent(image_pass) && image_pass.aborted && image_beat == 0) image_pass = null;
      end
      default: ;
    endcase
  endtask

  task automatic core_requests();
    if (bm_req_valid && bm_req_ready && core_rst_n) handle_request(bm_req_data);
    bm_req_ready <= #(DRIVE_DELAY) !chance(request_stall_percent);
  endtask

  // Check the merged image
  task automatic check_image(bit [31:0] data, bit last);
    bit [15:0] sector;
    last_activity = $realtime;
    if (absent(image_pass) && image_jobs.size() > 0) begin
      image_pass = image_jobs.pop_front();
      image_sector = 0;
      image_beat = 0;
      image_crc = CRC_START;
    end
    if (absent(image_pass)) begin
      bench_fail($sformatf("image beat %08h last %b with no band read open", data, last));
      return;
    end
    if (!image_pass.resolved) begin
      bench_fail($sformatf("image beat of pass %0d before its window could be known", image_pass.number));
      return;
    end
    sector = image_pass.read_first + 16'(image_sector);
    if (image_beat < WORDS_PER_SECTOR) begin
      if (last) begin
        if (!image_pass.aborted || image_beat == 0)
          bench_fail($sformatf("image packet of sector 0x%04h ends after %0d beats", sector, image_beat));
        else if (data != ~crc_final(image_crc))
          bench_fail($sformatf("closing beat of aborted sector 0x%04h is %08h, expected %08h", sector, data,
                               ~crc_final(image_crc)));
        image_pass = null;
        return;
      end
      if (data != image_pass.merged_word(sector, image_beat))
        bench_fail($sformatf("image sector 0x%04h beat %0d is %08h, expected %08h (pass %0d)", sector, image_beat, data,
                             image_pass.merged_word(sector, image_beat), image_pass.number));
      image_crc = crc_word(image_crc, data);
      image_beat++;
    end else begin
      bit [31:0] expected;
      expected = crc_final(image_crc) ^ (image_pass.sector_failed(sector) ? 32'hFFFFFFFF : 32'h0);
      if (!last) bench_fail($sformatf("CRC beat of image sector 0x%04h lacks tlast", sector));
      if (data != expected && !(image_pass.aborted && data == ~crc_final(image_crc)))
        bench_fail($sformatf("CRC beat of image sector 0x%04h is %08h, expected %08h", sector, data, expected));
      image_beat = 0;
      image_crc = CRC_START;
      image_sector++;
      image_sectors++;
      if (image_sector == image_pass.read_count) image_pass = null;
    end
  endtask

  task automatic core_image();
    if (bm_img_tvalid && bm_img_tready && core_rst_n) check_image(bm_img_tdata, bm_img_tlast);
    bm_img_tready <= #(DRIVE_DELAY) !chance(image_stall_percent);
  endtask

  // Drive the cached sectors
  task automatic core_fetch();
    bit holding;
    holding = bm_fetch_tvalid && !(bm_fetch_tready && core_rst_n) && !fetch_restart;
    if (bm_fetch_tvalid && bm_fetch_tready && core_rst_n && !fetch_restart) begin
      last_activity = $realtime;
      if (fetch_junk) begin
        fetch_junk = 0;
        junk_taken++;
      end else if (!absent(fetch_pass)) begin
        if (fetch_beat < WORDS_PER_SECTOR) fetch_crc = crc_word(fetch_crc, bm_fetch_tdata);
        fetch_beat++;
        if (fetch_beat == WORDS_PER_SECTOR + 1) begin
          fetch_beat = 0;
          fetch_open = 0;
          fetch_sector++;
          fetch_sectors++;
          if (fetch_sector == int'(fetch_request[29:22]) + 1) fetch_pass = null;
        end
      end
    end
    fetch_restart = 0;

    // Withdraw a stray beat that nobody took once a fetch is due
    if (holding && fetch_junk && fetch_jobs.size() > 0) begin
      holding = 0;
      fetch_junk = 0;
      fetch_junk_left = 0;
    end
    if (holding) return;
    if (absent(fetch_pass) && fetch_jobs.size() > 0 && fetch_jobs[0].pass.resolved) begin
      fetch_job_t job;
      job = fetch_jobs.pop_front();
      if (fetch_ordinal_pass != job.pass) begin
        fetch_ordinal_pass = job.pass;
        fetch_ordinal = 0;
      end
      fetch_pass = job.pass;
      fetch_request = job.request;
      fetch_sector = 0;
      fetch_beat = 0;
      fetch_open = 0;
    end
    if (!absent(fetch_pass) && !chance(fetch_gap_percent)) begin
      bit [21:0] address;
      address = fetch_request[21:0] + 22'(fetch_sector);
      if (!fetch_open) begin
        bit [15:0] sector;
        sector = fetch_request[45:30] + 16'(fetch_sector);
        fetch_mode = 0;
        if (fault_by_pass.exists(fetch_pass.number) && (fault_by_pass[fetch_pass.number] >> 4) == fetch_ordinal)
          fetch_mode = fault_by_pass[fetch_pass.number] & 15;
        else if (chance(fetch_fault_percent)) fetch_mode = 1 + random_below(3);
        fetch_early = 1 + random_below(WORDS_PER_SECTOR - 1);
        if (fetch_mode != 0) begin
          model.fetch_failed(fetch_pass, sector);
          $display("%0.1f ns %s: fetched sector 0x%04h sent with fault %0d", $realtime, test_name, sector, fetch_mode);
        end
        fetch_crc = CRC_START;
        fetch_open = 1;
        fetch_ordinal++;
      end
      bm_fetch_tvalid <= #(DRIVE_DELAY) 1;
      if (fetch_beat < WORDS_PER_SECTOR) begin
        bm_fetch_tdata <= #(DRIVE_DELAY) cache_word(address, fetch_beat, fetch_pass.data_pass);
        bm_fetch_tlast <= #(DRIVE_DELAY) fetch_mode == 2 && fetch_beat == fetch_early;
      end else begin
        bm_fetch_tdata <= #(DRIVE_DELAY) crc_final(fetch_crc) ^ (fetch_mode == 1 ? 32'h0000_0100 : 32'h0);
        bm_fetch_tlast <= #(DRIVE_DELAY) fetch_mode != 3;
      end
    end else if (absent(fetch_pass) && fetch_junk_left > 0) begin
      fetch_junk = 1;
      fetch_junk_left--;
      bm_fetch_tvalid <= #(DRIVE_DELAY) 1;
      bm_fetch_tdata <= #(DRIVE_DELAY) 32'hBAD0_0000 | 16'(random_word());
      bm_fetch_tlast <= #(DRIVE_DELAY) random_bit();
    end else begin
      fetch_junk = 0;
      bm_fetch_tvalid <= #(DRIVE_DELAY) 0;
      bm_fetch_tdata <= #(DRIVE_DELAY) random_word();
      bm_fetch_tlast <= #(DRIVE_DELAY) 0;
    end
  endtask

  // Drive descriptors
  task automatic core_commands();
    if (bm_cmd_valid && bm_cmd_ready && core_rst_n && !command_restart) begin
      last_activity = $realtime;
      accept_command(bm_cmd_data, command_queue[0].mark);
      void'(command_queue.pop_front());
      command_gap_armed = 0;
    end
    if (resume_wanted && formatter_cancel_ack == formatter_cancel_request && absent(fetch_pass)) begin
      command_t item;
      item.data = config_descriptor(REGISTER_RESUME, 17'(random_word()));
      item.gap = 2;
      item.mark = -1;
      command_queue.push_back(item);
      resume_wanted = 0;
    end
    if (bm_cmd_valid && !(bm_cmd_ready && core_rst_n) && !command_restart) return;
    command_restart = 0;
    if (command_queue.size() == 0) begin
      bm_cmd_valid <= #(DRIVE_DELAY) 0;
      bm_cmd_data <= #(DRIVE_DELAY) {random_word(), random_word()};
      return;
    end
    if (!command_gap_armed) begin
      command_gap_left = command_queue[0].gap >= 0 ? command_queue[0].gap :
                         (chance(command_gap_percent) ? 1 + random_below(6) : 0);
      command_gap_armed = 1;
    end
    if (command_gap_left > 0) begin
      command_gap_left--;
      bm_cmd_valid <= #(DRIVE_DELAY) 0;
      bm_cmd_data <= #(DRIVE_DELAY) {random_word(), random_word()};
    end else begin
      bm_cmd_valid <= #(DRIVE_DELAY) 1;
      bm_cmd_data <= #(DRIVE_DELAY) command_queue[0].data;
    end
  endtask

  // Drive inputs at random before the first reset
  task automatic core_random_inputs();
    bm_cmd_valid <= #(DRIVE_DELAY) random_bit();
    bm_cmd_data <= #(DRIVE_DELAY) {random_word(), random_word()};
    bm_cpl_ready <= #(DRIVE_DELAY) random_bit();
    bm_req_ready <= #(DRIVE_DELAY) random_bit();
    bm_fetch_tvalid <= #(DRIVE_DELAY) random_bit();
    bm_fetch_tdata <= #(DRIVE_DELAY) random_word();
    bm_fetch_tlast <= #(DRIVE_DELAY) random_bit();
    bm_img_tready <= #(DRIVE_DELAY) random_bit();
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (random_inputs) begin
      core_random_inputs();
    end else if (monitors_on) begin

      // Take descriptors first, so that one accepted at the edge of a BAND_READ counts as before it
      core_checks();
      if (bm_cmd_valid && !bm_cmd_ready && core_rst_n) stall_run++;
      else stall_run = 0;
      if (stall_run > stall_max) stall_max = stall_run;
      core_commands();
      core_completions();
      core_requests();
      core_image();
      core_fetch();
      bm_cpl_ready <= #(DRIVE_DELAY) !chance(completion_stall_percent) &&
                      !(completion_hold_mid && completion_beats.size() > 0);
    end
  end

  // Formatter model

  pass_record formatter_jobs[$];
  pass_record format_pass = null;
  int read_sector = 0;
  int read_word = 0;
  int write_sector = 0;
  int write_word = 0;
  bit read_presenting = 0;
  bit read_is_status = 0;
  bit read_is_junk = 0;
  int read_junk_left = 0;
  bit [31:0] status_value = 0;
  longint last_write_cycle = 0;
  int bubble_sector = -1;
  bit write_waiting = 0;
  bit [32:0] write_hold = 0;
  int write_epoch = 0;
  int formatter_words_sent = 0;
  int junk_words_wanted = 0;

  function automatic bit formatter_idle();
    return absent(format_pass) && formatter_jobs.size() == 0 && !read_presenting;
  endfunction

  // Check the formatter ports in reset and flush
  task automatic chan_checks();
    if (!chan_rst_n) chan_reset_edges++;
    else chan_reset_edges = 0;
    if (chan_reset_edges >= 2 && (fmt_rd_ready || fmt_wr_valid || !fmt_abort))
      bench_fail($sformatf("channel reset: rd_ready %b wr_valid %b abort %b", fmt_rd_ready, fmt_wr_valid, fmt_abort));
    if (fmt_abort && (fmt_rd_ready || fmt_wr_valid))
      bench_fail($sformatf("fmt_abort high with rd_ready %b wr_valid %b", fmt_rd_ready, fmt_wr_valid));
    if (write_waiting && write_epoch == chan_reset_epoch + core_reset_epoch && !fmt_abort &&
        (!fmt_wr_valid || {fmt_wr_last, fmt_wr_data} != write_hold))
      bench_fail("fmt_wr changed while valid and not ready");
    write_waiting = fmt_wr_valid && !fmt_wr_ready;
    write_hold = {fmt_wr_last, fmt_wr_data};
    write_epoch = chan_reset_epoch + core_reset_epoch;
  endtask

  // Check one rewrite word
  task automatic take_rewrite(bit [31:0] data, bit last);
    bit [15:0] sector;
    bit [31:0] expected;
    last_activity = $realtime;
    if (absent(format_pass) || write_sector >= format_pass.read_count) begin
      bench_fail($sformatf("rewrite word %08h last %b with no rewrite open", data, last));
      return;
    end
    sector = format_pass.read_first + 16'(write_sector);
    expected = format_pass.merged_word(sector, write_word);
    if (data != expected)
      bench_fail($sformatf("rewrite sector 0x%04h word %0d is %08h, expected %08h (pass %0d)", sector, write_word, data,
                           expected, format_pass.number));
    if (last != (write_word == WORDS_PER_SECTOR - 1))
      bench_fail($sformatf("rewrite sector 0x%04h word %0d has fmt_wr_last %b", sector, write_word, last));
    write_word++;
    if (write_word == WORDS_PER_SECTOR) begin
      if (write_sector > 0) begin
        int interval;
        interval = int'(chan_cycle - last_write_cycle);
        sector_interval_count++;
        if (interval > WORDS_PER_SECTOR)
          $display("%0.1f ns %s: sector 0x%04h of pass %0d ended %0d channel cycles after the one before", $realtime,
                   test_name, sector, format_pass.number, interval);
        if (interval > sector_interval_max) sector_interval_max = interval;
      end
      last_write_cycle = chan_cycle;
      write_word = 0;
      write_sector++;
      sectors_written++;
    end
  endtask

  // End the band read and rewrite, and with them any word on offer
  task automatic formatter_drop(bit keep_junk);
    format_pass = null;
    formatter_jobs.delete();
    if (keep_junk && read_is_junk) return;
    read_presenting = 0;
    read_is_junk = 0;
    read_junk_left = 0;
    fmt_rd_valid <= #(DRIVE_DELAY) 0;
  endtask

  task automatic chan_random_inputs();
    fmt_rd_valid <= #(DRIVE_DELAY) random_bit();
    fmt_rd_data <= #(DRIVE_DELAY) random_word();
    fmt_wr_ready <= #(DRIVE_DELAY) random_bit();
  endtask

  always @(posedge chan_clk) begin
    chan_cycle <= chan_cycle + 1;
    if (random_inputs) begin
      chan_random_inputs();
    end else if (monitors_on) begin
      chan_checks();

      // Take rewrite and band-read transfers
      if (fmt_wr_valid && fmt_wr_ready && chan_rst_n) take_rewrite(fmt_wr_data, fmt_wr_last);
      if (fmt_rd_valid && fmt_rd_ready && chan_rst_n) begin
        last_activity = $realtime;
        if (read_is_junk) begin
          read_is_junk = 0;
          junk_taken++;
        end else if (read_is_status) begin
          model.status_word(format_pass, status_value);
          status_cycle = core_cycle;
          $display("%0.1f ns %s: status word %08h of pass %0d sent", $realtime, test_name, status_value,
                   format_pass.number);
          format_pass = null;
        end else begin
          formatter_words_sent++;
          read_word++;
          if (read_word == WORDS_PER_SECTOR) begin
            read_word = 0;
            read_sector++;
          end
        end
        read_presenting = 0;
      end

      // End transfers on reset, abort and cancel
      if ((!chan_rst_n || (fmt_abort && !formatter_keeps_abort)) && !formatter_streams_until_cancel) formatter_drop(1);
      if (formatter_cancel_ack != formatter_cancel_request) begin
        formatter_drop(0);
        formatter_cancel_ack = formatter_cancel_request;
      end

      // Offer a word from the reset on, so that one is there in the first cycle after it
      if (!chan_rst_n && !(formatter_streams_until_cancel && !absent(format_pass))) begin
        read_presenting = 1;
        read_is_junk = 1;
        read_is_status = 0;
        read_junk_left = 48;
        fmt_rd_valid <= #(DRIVE_DELAY) 1;
        fmt_rd_data <= #(DRIVE_DELAY) 32'hDEAD_0000 | 32'(16'(random_word()));
      end

      // Offer words that no band read asked for
      if (absent(format_pass) && !read_presenting && junk_words_wanted > 0) begin
        read_junk_left = junk_words_wanted;
        junk_words_wanted = 0;
      end

      // Start the next band read
      if (absent(format_pass) && !read_presenting && formatter_jobs.size() > 0 && formatter_jobs[0].resolved) begin
        format_pass = formatter_jobs.pop_front();
        read_sector = 0;
        read_word = 0;
        write_sector = 0;
        write_word = 0;
        formatter_words_sent = 0;
        bubble_sector = -1;
        status_value = status_by_pass.exists(format_pass.number) ? status_by_pass[format_pass.number] : 0;
      end

      // Present band words, the status word or junk
      if (!read_presenting) begin
        read_is_status = 0;
        read_is_junk = 0;
        if (!absent(format_pass) && read_sector < format_pass.read_count && !chance(read_gap_percent)) begin
          read_presenting = 1;
          fmt_rd_valid <= #(DRIVE_DELAY) 1;
          fmt_rd_data <= #(DRIVE_DELAY) band_word(format_pass.band, format_pass.read_first + 16'(read_sector), read_word,
                                   format_pass.data_pass);
        end else if (!absent(format_pass) && read_sector == format_pass.read_count &&
                     write_sector == format_pass.read_count && !chance(read_gap_percent)) begin
          read_presenting = 1;
          read_is_status = 1;
          fmt_rd_valid <= #(DRIVE_DELAY) 1;
          fmt_rd_data <= #(DRIVE_DELAY) status_value;
        end else if (absent(format_pass) && chan_rst_n && read_junk_left > 0) begin
          read_presenting = 1;
          read_is_junk = 1;
          read_junk_left--;
          fmt_rd_valid <= #(DRIVE_DELAY) 1;
          fmt_rd_data <= #(DRIVE_DELAY) 32'hDEAD_0000 | 16'(random_word());
        end else begin
          fmt_rd_valid <= #(DRIVE_DELAY) 0;
          fmt_rd_data <= #(DRIVE_DELAY) random_word();
        end
      end else if (read_is_junk && read_junk_left > 0 && formatter_jobs.size() == 0) begin
        read_junk_left--;
      end else if (read_is_junk) begin
        read_junk_left = 0;
        read_presenting = 0;
        read_is_junk = 0;
        fmt_rd_valid <= #(DRIVE_DELAY) 0;
      end

      // Drive rewrite ready with its stalls and bubbles
      if (rewrite_bubble && !absent(format_pass) && write_word == WORDS_PER_SECTOR / 2 && bubble_sector != write_sector) begin
        fmt_wr_ready <= #(DRIVE_DELAY) 0;
        bubble_sector = write_sector;
      end else begin
        fmt_wr_ready <= #(DRIVE_DELAY) !chance(rewrite_stall_percent);
      end
    end
  end

  // Stimulus helpers

  task automatic send(bit [63:0] data, int gap = -1, int mark = -1);
    command_t item;
    item.data = data;
    item.gap = gap;
    item.mark = mark;
    command_queue.push_back(item);
  endtask

  function automatic bit [21:0] take_address(int length);
    bit [21:0] address;
    address = next_address;
    next_address = next_address + 22'(length);
    return address;
  endfunction

  task automatic commit(bit [15:0] band, bit [15:0] first, int length, int gap = -1, int mark = -1);
    send(commit_descriptor(band, first, length, take_address(length)), gap, mark);
  endtask

  task automatic lookup(bit [15:0] band, bit [15:0] sector, int gap = -1, int mark = -1);
    send(lookup_descriptor(band, sector), gap, mark);
  endtask

  task automatic clean(bit [15:0] band, int gap = -1, int mark = -1);
    send(clean_descriptor(band), gap, mark);
  endtask

  task automatic configure(bit [3:0] register, bit [16:0] value, int gap = -1);
    send(config_descriptor(register, value), gap);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic string state_text();
    string running;
    string pending;
    string formatter;
    running = "none";
    pending = "none";
    formatter = "idle";
    if (!absent(model.running)) running = $sformatf("pass %0d band 0x%04h", model.running.number, model.running.band);
    if (!absent(model.pending)) pending = $sformatf("pass %0d", model.pending.number);
    if (!absent(format_pass)) formatter = $sformatf("pass %0d sector %0d", format_pass.number, read_sector);
    return $sformatf("queue %0d, outstanding %0d, running %s, pending %s, wait_resume %b, cancel_expected %b, formatter %s, fetch %s",
                     command_queue.size(), model.outstanding_count(), running, pending, model.wait_resume,
                     model.cancel_expected, formatter, absent(fetch_pass) ? "idle" : "busy");
  endfunction

  // Wait until every descriptor, pass and stream is done
  task automatic wait_quiet(real limit_us = 1000.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!(command_queue.size() == 0 && model.outstanding_count() == 0 && absent(model.running) &&
             absent(model.pending) && !model.wait_resume && !resume_wanted && absent(fetch_pass) &&
             fetch_jobs.size() == 0 && formatter_idle() && absent(image_pass) && image_jobs.size() == 0 &&
             completion_beats.size() == 0)) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        bench_fail({"not quiet in time: ", state_text()});
        end_run();
      end
    end
  endtask

  task automatic wait_sent(real limit_us = 200.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (command_queue.size() != 0) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        bench_fail({"descriptors not accepted in time: ", state_text()});
        end_run();
      end
    end
  endtask

  // Wait for the CANCEL after a reset and the RESUME that answers it
  task automatic wait_resumed(real limit_us = 100.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (model.wait_resume || resume_wanted) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        bench_fail({"no CANCEL and RESUME in time: ", state_text()});
        end_run();
      end
    end
  endtask

  // Wait until the running pass of a band has streamed a number of band words
  task automatic wait_reading(bit [15:0] band, int words, real limit_us = 400.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!(!absent(format_pass) && format_pass.band == band && formatter_words_sent >= words)) begin
      @(posedge chan_clk);
      if ($realtime > deadline) begin
        bench_fail($sformatf("band 0x%04h did not stream %0d words in time: %s", band, words, state_text()));
        end_run();
      end
    end
  endtask

  // Assert resets and drop the state they end
  task automatic start_reset(bit core, bit chan);
    reset_count++;
    if (core) begin
      core_rst_n = 0;
      core_reset_epoch++;
      first_beat_due = 1;
      model.reset_core();
      completion_beats.delete();
      for (int bank = 0; bank < 4; bank++) begin
        track[bank].delete();
        firmware_ops[bank].delete();
      end
      outstanding_tracks.delete();
      image_pass = null;
      image_jobs.delete();
      resume_wanted = 0;

      // Withdraw every RESUME, since one from before the reset would answer the CANCEL that follows it
      for (int index = command_queue.size() - 1; index >= 0; index--) begin
        if (command_queue[index].data[63:62] == OPCODE_CONFIG && command_queue[index].data[61:58] == REGISTER_RESUME)
          command_queue.delete(index);
      end

      // Offer a commit from the reset on, so that it is the first descriptor after the sweep
      begin
        command_t first;
        first.data = commit_descriptor(16'h7C01 + 16'(random_below(4)), 16'(random_below(900)), 64, take_address(64));
        first.gap = 0;
        first.mark = -1;
        command_queue.push_front(first);
        command_restart = 1;
        command_gap_armed = 0;
      end
      if (!fetch_until_cancel) begin
        fetch_jobs.delete();
        fetch_pass = null;
      end
      if (absent(fetch_pass)) fetch_junk_left = 64;
      live_extents.delete();
      truth.delete();
      commit_history.delete();
    end
    if (chan) begin
      chan_rst_n = 0;
      chan_reset_epoch++;
      if (!core) model.channel_reset();
    end
  endtask

  // Assert resets for their minimum length
  task automatic pulse_reset(bit core, bit chan, real length_ns = 150.0);
    $display("%0.1f ns %s: reset core %b channel %b for %0.1f ns", $realtime, test_name, core, chan, length_ns);
    start_reset(core, chan);
    monitors_on = 1;
    #(length_ns);
    if (core && !fmt_abort) bench_fail("fmt_abort low at the end of a core reset");
    if (core) core_rst_n = 1;
    if (chan) chan_rst_n = 1;
  endtask

  // Start from reset and resume
  task automatic start_up(bit random_start);
    if (random_start) begin
      core_rst_n = 1;
      chan_rst_n = 1;
      random_inputs = 1;
      #(1000.0 + real'(random_below(1000)) + real'(random_below(20)) * 0.7);
      random_inputs = 0;
      command_restart = 1;
      fetch_restart = 1;
    end else begin
      #(60.0 + real'(random_below(20)) * 0.7);
    end
    pulse_reset(1, 1);
    wait_resumed();
    $display("%0.1f ns %s: out of reset", $realtime, test_name);
  endtask

  // Send isolated commits that every run measures
  task automatic probe_commits();
    int saved;
    wait_quiet();
    saved = completion_stall_percent;
    completion_stall_percent = 0;
    wait_core(3);
    for (int index = 0; index < 8; index++) begin
      commit(16'h6A10 + 16'(index), 16'(index * 37), 1 + index * 9, 14);
    end
    commit(16'h6A20, 16'd700, 4, 14);
    commit(16'h6A24, 16'd700, 4, 1);
    wait_quiet();
    completion_stall_percent = saved;
  endtask

  // Keep commits and lookups flowing on a set of bands
  bit traffic_on = 0;
  int traffic_generation = 0;
  int traffic_spacing = 40;
  bit [15:0] traffic_bands[$];

  task automatic traffic(int generation);
    while (traffic_on && generation == traffic_generation) begin
      bit [15:0] band;
      int first;
      int length;
      band = traffic_bands[random_below(traffic_bands.size())];
      first = random_below(4096);
      length = 1 + random_below(48);
      if ((first % 1024) + length > 1024) length = 1024 - (first % 1024);
      if (command_queue.size() < 4) begin
        if (chance(60)) commit(band, 16'(first), length, random_below(traffic_spacing));
        else lookup(band, 16'(first + random_below(8)), random_below(traffic_spacing));
      end
      wait_core(1 + random_below(traffic_spacing));
    end
  endtask

  task automatic start_traffic();
    traffic_generation++;
    traffic_on = 1;
    fork
      traffic(traffic_generation);
    join_none
  endtask

  // Runs

  // Stream back-to-back sectors and measure both figures
  task automatic run_workload(int passes);
    bit [15:0] bands[3];
    bands[0] = 16'h1230;
    bands[1] = 16'h2461;
    bands[2] = 16'h3A92;
    configure(REGISTER_BAND_SIZE, 17'd1030);
    traffic_bands = '{16'h4102, 16'h5203, 16'h6302, 16'h7403, 16'h8500, 16'h8601};
    commit(bands[0], 16'd1018, 4);
    commit(bands[0], 16'd1025, 3);
    commit(bands[0], 16'd2060, 8);
    commit(bands[1], 16'd1019, 2);
    commit(bands[1], 16'd1024, 4);
    commit(bands[1], 16'd2050, 16);
    commit(bands[2], 16'd1016, 8);
    commit(bands[2], 16'd1026, 4);
    wait_quiet();
    start_traffic();
    clean(bands[0]);
    if (passes > 1) clean(bands[1]);
    wait_sent();
    if (passes > 2) begin
      while (absent(model.running) || model.running.band != bands[1]) wait_core(16);
      clean(bands[2]);
    end
    while (model.pass_count < passes || !absent(model.running) || !absent(model.pending)) wait_core(64);
    traffic_on = 0;
    wait_quiet();
    for (int index = 0; index < passes; index++) begin
      lookup(bands[index], 16'd1019);
      lookup(bands[index], 16'd1026);
      lookup(bands[index], 16'd1040);
    end
    wait_quiet();
  endtask

  // Mix random commits, lookups, configuration and cleans
  task automatic run_random(int steps, int passes);
    bit [15:0] firmware_pool[$];
    bit [15:0] clean_pool[4];
    bit [15:0] base;
    bit [15:0] group_band;
    int busy_tried;
    busy_tried = -1;
    firmware_on = 1;
    base = 16'h9000 | 16'(random_below(16'h0800));
    firmware_pool = '{base, base ^ 16'h0800, base ^ 16'h0020, base ^ 16'h0040, base ^ 16'h0820, base + 16'd1,
                      (base + 16'd1) ^ 16'h0800, base + 16'd2};
    for (int bank = 0; bank < 4; bank++) clean_pool[bank] = 16'hC000 | 16'(random_below(16'h0FFF) & 16'hFFFC) | 16'(bank);
    configure(REGISTER_BAND_SIZE, 17'd1028);

    // Commit and look up every group of one band and of bands that share its slots
    group_band = 16'hA000 | 16'(random_below(16'h0800));
    for (int group = 0; group < 64; group++) begin
      commit(group_band, 16'(group * 1024 + random_below(700)), 1 + random_below(256));
      commit(group_band ^ 16'h0800, 16'(group * 1024 + random_below(1000)), 1 + random_below(16));
    end
    for (int group = 0; group < 64; group++) begin
      lookup(group_band, 16'(group * 1024 + random_below(1024)));
      lookup(group_band ^ 16'h0800, 16'(group * 1024 + random_below(1024)));
      lookup(group_band ^ 16'h0020, 16'(group * 1024 + random_below(1024)));
    end
    wait_quiet();
    $display("%0.1f ns %s: every group of band 0x%04h committed and looked up", $realtime, test_name, group_band);

    for (int step = 0; step < steps || model.pass_count < passes; step++) begin
      int choice;
      bit [15:0] band;
      choice = random_below(100);
      while (command_queue.size() > 6) wait_core(1);
      if (choice < 38) begin
        int first;
        int length;
        band = firmware_pool[random_below(firmware_pool.size())];
        first = random_below(8) * 1024 + random_below(1024);
        length = chance(8) ? 256 : 1 + random_below(chance(50) ? 16 : 200);
        if (!chance(4) && (first % 1024) + length > 1024) first = first - ((first % 1024) + length - 1024);
        commit(band, 16'(first), length);
      end else if (choice < 62) begin
        if (live_extents.size() > 0 && chance(30)) begin
          live_t piece;
          piece = live_extents[random_below(live_extents.size())];
          lookup(piece.band, 16'(piece.first + random_below(piece.last - piece.first + 1)));
        end else begin
          band = firmware_pool[random_below(firmware_pool.size())];
          lookup(band, 16'(random_below(8) * 1024 + random_below(1024)));
        end
      end else if (choice < 70) begin
        if (live_extents.size() > 0 && absent(model.running) && absent(model.pending) && command_queue.size() == 0) begin
          int position;
          live_t piece;
          int length;
          position = random_below(live_extents.size());
          piece = live_extents[position];
          length = piece.last - piece.first + 1;
          if (length > 256) length = 256;
          send(commit_descriptor(piece.band, 16'(piece.first), length, piece.address));
        end
      end else if (choice < 84) begin
        int first;
        band = clean_pool[random_below(4)];
        first = 1019 + random_below(12);
        commit(band, 16'(first), 1 + random_below(chance(70) ? 3 : 8));
      end else if (choice < 88) begin
        band = clean_pool[random_below(4)];
        lookup(band, 16'(1019 + random_below(12)));
      end else if (choice < 93) begin
        band = clean_pool[random_below(4)];
        wait_sent();
        if (absent(model.running) && absent(model.pending) && !model.wait_resume) begin
          clean(band, 0);
          wait_sent();
          offer_junk();
        end else if (!absent(model.running) && model.running.band_read_seen && format_pass == model.running &&
                     read_sector + 2 < format_pass.read_count && busy_tried != model.running.number) begin
          if (!absent(model.pending)) busy_tried = model.running.number;
          clean(band, 0);
        end
      end else if (choice < 97) begin
        int pick;
        pick = random_below(6);
        if (pick == 0) configure(REGISTER_BAND_SIZE, 17'd0);
        else if (pick == 1) configure(REGISTER_BAND_SIZE, 17'd65537 + 17'(random_below(1000)));
        else if (pick == 2) configure(4'(2 + random_below(14)), 17'(random_word()));
        else if (pick == 3) configure(REGISTER_RESUME, 17'(random_word()));
        else configure(REGISTER_BAND_SIZE, 17'(1022 + random_below(9)));
      end else begin
        band = firmware_pool[random_below(firmware_pool.size())];
        commit(band, 16'(random_below(8) * 1024 + 1000 + random_below(24)), 30 + random_below(100));
      end
      if (step % 500 == 499) $display("%0.1f ns %s: %0d random steps, %0d passes", $realtime, test_name, step + 1,
                                      model.pass_count);
      wait_core(step < steps ? random_below(3) : 8 + random_below(24));
    end
    wait_quiet(2000.0);
    firmware_on = 0;
  endtask

  // Offer fetch beats and band words that no request asked for, while a scan runs
  task automatic offer_junk();
    if (absent(fetch_pass) && fetch_jobs.size() == 0) fetch_junk_left = 16;
    junk_words_wanted = 16;
  endtask

  // Abort passes with each reset at a sweep of phases
  task automatic run_reset_sweep(bit core, bit chan, int iterations, real step_ns);
    traffic_bands = '{16'h4102, 16'h5203, 16'h6301, 16'h7400};
    traffic_spacing = 60;
    configure(REGISTER_BAND_SIZE, 17'd3);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      bit [15:0] band;
      bit [15:0] other;
      band = 16'h0104 + 16'(iteration * 5);
      other = 16'h0E08 + 16'(iteration * 7);
      if (core) configure(REGISTER_BAND_SIZE, 17'd3);
      commit(band, 16'd0, 1);
      commit(band, 16'd2048, 4);
      commit(other, 16'd1, 1);
      wait_quiet();
      start_traffic();
      clean(band);
      wait_reading(band, 1024 + 200 + 41 * iteration);
      #(real'(iteration) * step_ns);
      pulse_reset(core, chan);
      traffic_on = 0;
      wait_resumed();
      if (core) configure(REGISTER_BAND_SIZE, 17'd3);
      if (core) commit(other, 16'd1, 1);
      clean(other);
      lookup(band, 16'd0);
      lookup(band, 16'd2049);
      wait_quiet();
      lookup(other, 16'd1);
      wait_quiet();
      $display("%0.1f ns %s: reset %0d of %0d done", $realtime, test_name, iteration + 1, iterations);
    end
  endtask

  // Reset the core while a pass retires under commits to its bank, at a sweep of delays after its status word
  task automatic run_reset_in_retirement(bit chan, int iterations);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      bit [15:0] band;
      bit [15:0] other;
      pass_record pass;
      band = 16'h0A04 + 16'(iteration * 4);
      other = 16'h0B09 + 16'(iteration * 7);
      configure(REGISTER_BAND_SIZE, 17'd1025);
      commit(band, 16'd1023, 1);
      commit(band, 16'd1024, 1);
      commit(band, 16'd2048, 2);
      wait_quiet();
      clean(band, 0);
      wait_sent();
      pass = model.running;
      while (!absent(pass) && !pass.status_sent) wait_core(1);
      for (int index = 0; index < iteration * 2; index++) begin
        if (command_queue.size() < 2) commit(band ^ 16'h0800, 16'(random_below(4) * 1024 + random_below(900)), 4, 0);
        wait_core(1);
      end
      pulse_reset(1, chan);
      wait_resumed();
      configure(REGISTER_BAND_SIZE, 17'd2);
      commit(other, 16'd1, 1);
      commit(band, 16'd0, 1);
      clean(other);
      clean(band);
      wait_quiet();
      lookup(band, 16'd0);
      lookup(other, 16'd1);
      wait_quiet();
      $display("%0.1f ns %s: reset %0d cycles into retirement done", $realtime, test_name, iteration * 2);
    end
  endtask

  // Reset the channel a few cycles after the status word, when the pass may complete or abort
  task automatic run_reset_after_status(int iterations);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      bit [15:0] band;
      pass_record pass;
      band = 16'h0C04 + 16'(iteration * 5);
      configure(REGISTER_BAND_SIZE, 17'd2);
      commit(band, 16'd0, 1);
      commit(band, 16'd1024, 2);
      wait_quiet();
      clean(band, 0);
      wait_sent();
      pass = model.running;
      while (!absent(pass) && !pass.status_sent) @(posedge chan_clk);
      repeat (iteration) @(posedge chan_clk);
      pulse_reset(0, 1);
      wait_quiet();
      lookup(band, 16'd0);
      lookup(band, 16'd1025);
      wait_quiet();
      $display("%0.1f ns %s: channel reset %0d cycles after the status word done", $realtime, test_name, iteration);
    end
  endtask

  // Hold every input of the engine idle
  task automatic idle_inputs();
    bm_cmd_valid = 0;
    bm_cpl_ready = 0;
    bm_req_ready = 0;
    bm_fetch_tvalid = 0;
    bm_fetch_tlast = 0;
    bm_img_tready = 0;
    fmt_rd_valid = 0;
    fmt_wr_ready = 0;
  endtask

  // Check the ports between scan clocks, in reset and after it
  task automatic check_scan_ports(bit in_reset, int clocks);
    string where;
    if (in_reset) where = $sformatf("scan mode, in reset, scan clock %0d", clocks);
    else where = $sformatf("scan mode, after reset, scan clock %0d", clocks);
    if (in_reset && (bm_cmd_ready || bm_fetch_tready || bm_cpl_valid || bm_req_valid || bm_img_tvalid))
      bench_fail($sformatf("%s: cmd_ready %b fetch_tready %b cpl_valid %b req_valid %b img_tvalid %b", where,
                           bm_cmd_ready, bm_fetch_tready, bm_cpl_valid, bm_req_valid, bm_img_tvalid));
    if (in_reset && (fmt_rd_ready || fmt_wr_valid || !fmt_abort))
      bench_fail($sformatf("%s: rd_ready %b wr_valid %b abort %b", where, fmt_rd_ready, fmt_wr_valid, fmt_abort));
    if (!in_reset && (bm_cmd_ready || bm_cpl_valid || bm_img_tvalid || fmt_wr_valid))
      bench_fail($sformatf("%s, before the sweep ends: cmd_ready %b cpl_valid %b img_tvalid %b wr_valid %b", where,
                           bm_cmd_ready, bm_cpl_valid, bm_img_tvalid, fmt_wr_valid));
    if (!in_reset && bm_req_valid && bm_req_data != {REQUEST_CANCEL, 62'd0})
      bench_fail($sformatf("%s: request %016h is not a CANCEL", where, bm_req_data));
  endtask

  // Reset both domains in scan mode while the merge holds a word, then resume in functional mode
  //
  // The resets end in scan mode, so no reset synchronizer or flush acts once scan_mode falls, and a register
  // that the reset missed keeps its value into the next pass. The macros are idle in scan mode, so the sweep
  // leaves the first slots of each bank as they were, and the descriptors up to the next functional reset
  // keep off slots 0 to 3.
  task automatic run_scan_reset();
    bit [15:0] band;
    bit [15:0] later;
    localparam int SCAN_CLOCKS_AFTER_RESET = 4;
    band = 16'h2E5D;
    later = 16'h451C;
    configure(REGISTER_BAND_SIZE, 17'd1027);
    commit(band, 16'd1021, 2);
    commit(band, 16'd1025, 1);
    wait_quiet();
    clean(band);
    wait_reading(band, 1024 + 300);

    // Stall the image port until the merge holds a word
    image_stall_percent = 100;
    completion_stall_percent = 100;
    request_stall_percent = 100;
    wait_core(24);
    $display("%0.1f ns %s: image stalled in sector %0d, entering scan mode", $realtime, test_name, read_sector);

    // Enter scan mode with the scan clock low, then reset both domains
    @(negedge core_clk);
    monitors_on = 0;
    #(2.0 * DRIVE_DELAY);
    idle_inputs();
    scan_mode = 1;
    #(DRIVE_DELAY);
    start_reset(1, 1);
    formatter_drop(0);
    for (int clocks = 1; clocks <= 5; clocks++) begin
      #20.0 scan_clk = 1;
      #20.0 scan_clk = 0;
      if (clocks >= 2) check_scan_ports(1, clocks);
    end

    // Release in scan mode and run a few scan clocks
    #10.0;
    core_rst_n = 1;
    chan_rst_n = 1;
    for (int clocks = 1; clocks <= SCAN_CLOCKS_AFTER_RESET; clocks++) begin
      #10.0 scan_clk = 1;
      #20.0 scan_clk = 0;
      #10.0 check_scan_ports(0, clocks);
    end

    // Leave scan mode while both functional clocks are low
    do @(negedge core_clk or negedge chan_clk); while (core_clk || chan_clk);
    scan_mode = 0;
    core_was_reset = 0;
    core_release_cycle = core_cycle - SCAN_CLOCKS_AFTER_RESET;
    image_stall_percent = 0;
    completion_stall_percent = 0;
    request_stall_percent = 0;
    monitors_on = 1;
    $display("%0.1f ns %s: reset in scan mode done, back in functional mode", $realtime, test_name);
    wait_resumed();

    // Run a pass with no reset in between, then reset to sweep every slot
    configure(REGISTER_BAND_SIZE, 17'd1028);
    commit(later, 16'd1020, 3);
    commit(later, 16'd1026, 1);
    wait_quiet();
    clean(later);
    wait_quiet();
    lookup(later, 16'd1021);
    lookup(later, 16'd1026);
    wait_quiet();
    pulse_reset(1, 1);
    wait_resumed();
    $display("%0.1f ns %s: pass after the reset in scan mode done", $realtime, test_name);
  endtask

  // Exercise back-pressure, CRC faults and a failed rewrite
  task automatic run_pressure();
    bit [15:0] bands[6];
    command_gap_percent = 30;
    completion_stall_percent = 40;
    request_stall_percent = 50;
    fetch_gap_percent = 30;
    image_stall_percent = 40;
    read_gap_percent = 20;
    rewrite_stall_percent = 25;
    traffic_bands = '{16'h4102, 16'h5203, 16'h6301, 16'h7400};
    traffic_spacing = 20;
    configure(REGISTER_BAND_SIZE, 17'd1025);
    for (int index = 0; index < 6; index++) begin
      bands[index] = 16'h2100 + 16'(index * 9);
      commit(bands[index], 16'd1022, 1);
      commit(bands[index], 16'd1024, 1);
    end
    wait_quiet();
    start_traffic();
    for (int index = 0; index < 6; index++) begin
      int number;
      number = model.pass_count;
      case (index)
        0: fault_by_pass[number] = (1 << 4) | 1;
        1: fault_by_pass[number] = (0 << 4) | 2;
        2: fault_by_pass[number] = (1 << 4) | 3;
        3: status_by_pass[number] = 32'h0000_0005;
        default: ;
      endcase
      clean(bands[index], 0);
      wait_sent();
      while (!absent(model.running) || !absent(model.pending)) wait_core(32);
      $display("%0.1f ns %s: pass on band 0x%04h done", $realtime, test_name, bands[index]);
    end
    traffic_on = 0;
    wait_quiet();
    for (int index = 0; index < 6; index++) begin
      lookup(bands[index], 16'd1022);
      lookup(bands[index], 16'd1024);
    end
    wait_quiet();
    command_gap_percent = 0;
    completion_stall_percent = 0;
    request_stall_percent = 0;
    fetch_gap_percent = 0;
    image_stall_percent = 0;
    read_gap_percent = 0;
    rewrite_stall_percent = 0;
  endtask

  // Fill the sort window and leave extents past the band size
  task automatic run_window();
    bit [15:0] full;
    bit [15:0] limited;
    int groups[$];
    int firsts[40];
    int lengths[40];
    bit [21:0] addresses[40];
    full = 16'h3C47;
    limited = 16'h5D6A;
    configure(REGISTER_BAND_SIZE, 17'd41000);
    for (int group = 0; group < 40; group++) groups.push_back(group);
    groups.shuffle();
    foreach (groups[position]) begin
      int group;
      group = groups[position];
      firsts[group] = group == 0 ? 1020 : group * 1024 + random_below(200);
      lengths[group] = group == 0 ? 2 : 1 + random_below(40);
      addresses[group] = 22'(random_word()) & 22'h1FFF00 | 22'(group);
      send(commit_descriptor(full, 16'(firsts[group]), lengths[group], addresses[group]));
    end
    wait_quiet();
    clean(full);
    wait_reading(full, 3 * 1024, 800.0);

    // Queue a CLEAN with a smaller band size behind the full pass, then abort that pass
    configure(REGISTER_BAND_SIZE, 17'd1030);
    commit(limited ^ 16'h1000, 16'd1027, 2);
    clean(limited ^ 16'h1000);
    wait_reading(full, 5 * 1024 + 300, 800.0);
    if (absent(model.pending)) bench_fail("CLEAN behind the full pass is not pending");
    pulse_reset(0, 1);
    wait_resumed();
    wait_quiet();
    for (int group = 0; group < 40; group++) lookup(full, 16'(group * 1024 + (group == 0 ? 1020 : 0)));
    lookup(limited ^ 16'h1000, 16'd1027);
    wait_quiet();
    $display("%0.1f ns %s: full window aborted, every extent kept, pending CLEAN run", $realtime, test_name);

    // Fill the window again with every address bit inverted
    configure(REGISTER_BAND_SIZE, 17'd41000);
    groups.shuffle();
    foreach (groups[position]) begin
      int group;
      group = groups[position];
      send(commit_descriptor(full, 16'(firsts[group]), lengths[group], ~addresses[group]));
    end
    wait_quiet();
    clean(full);
    wait_reading(full, 2 * 1024 + 100, 800.0);
    pulse_reset(0, 1);
    wait_resumed();
    wait_quiet();
    configure(REGISTER_BAND_SIZE, 17'd1030);

    commit(limited, 16'd1022, 2);
    commit(limited, 16'd1026, 6);
    commit(limited, 16'd5 * 1024 + 16'd3, 9);
    commit(limited, 16'd9 * 1024 + 16'd100, 200);
    commit(limited ^ 16'h0800, 16'd1025, 2);
    wait_quiet();
    clean(limited);
    clean(limited ^ 16'h0800);
    wait_quiet();
    lookup(limited, 16'd1022);
    lookup(limited, 16'd1027);
    lookup(limited, 16'd5 * 1024 + 16'd4);
    lookup(limited ^ 16'h0800, 16'd1025);
    wait_quiet();
  endtask

  // Check the orders that the interface fixes or leaves free
  task automatic run_order();
    bit [15:0] first_band;
    bit [15:0] pending_band;
    bit [15:0] busy_band;
    bit [15:0] quick_band;
    first_band = 16'h0ABC;
    pending_band = 16'h1235;
    busy_band = 16'h2346;
    quick_band = 16'h3457;
    configure(REGISTER_BAND_SIZE, 17'd6);
    commit(first_band, 16'd2, 3);
    commit(first_band, 16'd1029, 3);
    commit(pending_band, 16'd0, 4);
    commit(busy_band, 16'd4, 2);
    wait_quiet();
    clean(first_band);
    wait_reading(first_band, 1500);

    // Send CLEAN, CLEAN, COMMIT, LOOKUP back to back
    clean(pending_band, 0, 1);
    clean(busy_band, 0, 2);
    commit(quick_band, 16'd100, 10, 0, 3);
    lookup(quick_band, 16'd105, 0, 4);
    wait_sent();
    wait_core(12);
    if (mark_cycle[3] - mark_cycle[2] > 4)
      bench_fail($sformatf("COMMIT behind a busy CLEAN accepted %0d cycles after it", mark_cycle[3] - mark_cycle[2]));
    if (model.bank_queue[quick_band[1:0]].size() != 0)
      bench_fail("COMMIT and LOOKUP behind two CLEANs not completed within 12 cycles");
    $display("%0.1f ns %s: COMMIT accepted %0d cycles after the busy CLEAN", $realtime, test_name,
             mark_cycle[3] - mark_cycle[2]);

    // Change the band size behind the pending CLEAN, and send a stray RESUME
    configure(REGISTER_BAND_SIZE, 17'd3);
    configure(REGISTER_RESUME, 17'd0);

    // Commit into the band being cleaned
    commit(first_band, 16'd3, 2);
    commit(first_band, 16'd2048 + 16'd7, 1);

    // Look up one cycle after a commit of the same slot
    commit(quick_band, 16'd200, 4, 8);
    lookup(quick_band, 16'd201, 0);
    lookup(quick_band, 16'd203, 0);

    // Commit pairs two cycles apart
    commit(quick_band, 16'd300, 8, 8, 11);
    commit(quick_band, 16'd302, 2, 1, 12);
    commit(quick_band, 16'd1024 + 16'd5, 2, 8);
    commit(quick_band ^ 16'h0800, 16'd1024 + 16'd6, 2, 1);
    commit(quick_band, 16'd2048, 3, 8);
    commit(quick_band + 16'd4, 16'd2048, 3, 1);

    // Look up, then commit the same slot
    lookup(quick_band, 16'd302, 8);
    commit(quick_band, 16'd302, 1, 0);
    lookup(quick_band, 16'd302, 0);

    // Reserved register and out-of-range values
    configure(4'd5, 17'd7);
    configure(REGISTER_BAND_SIZE, 17'd0);
    configure(REGISTER_BAND_SIZE, 17'd65537);
    configure(REGISTER_BAND_SIZE, 17'd65536);
    configure(REGISTER_BAND_SIZE, 17'd2);
    wait_quiet();
    lookup(first_band, 16'd2);
    lookup(first_band, 16'd3);
    lookup(first_band, 16'd2055);
    lookup(pending_band, 16'd1);
    lookup(busy_band, 16'd4);
    wait_quiet();
    $display("%0.1f ns %s: pending CLEAN kept its band size", $realtime, test_name);
    if (mark_cycle[12] - mark_cycle[11] == 2)
      $display("FIGURE commit_pair_cycles %0d", mark_done[12] - mark_cycle[12]);
    else bench_fail($sformatf("commit pair accepted %0d cycles apart, not 2", mark_cycle[12] - mark_cycle[11]));

    // Race commits against the retirement of their slot
    for (int delay = 0; delay < 12; delay++) begin
      bit [15:0] band;
      pass_record pass;
      band = 16'h4000 + 16'(delay * 13);
      commit(band, 16'd0, 2);
      wait_quiet();
      clean(band, 0);
      wait_sent();
      pass = model.running;
      while (!absent(pass) && !pass.status_sent && !pass.completed) wait_core(1);
      wait_core(delay * 3);
      commit(band, 16'd1, 1, 0);
      wait_quiet();
      lookup(band, 16'd0);
      lookup(band, 16'd1);
      wait_quiet();
    end
    $display("%0.1f ns %s: commits raced against retirement", $realtime, test_name);
  endtask

  // Clean under saturating commits, with sequence tags that wrap
  task automatic run_saturate();
    bit [15:0] target;
    bit [15:0] second;
    bit [9:0] target_sequence;
    bit [15:0] bank_one[$];
    bit [15:0] bank_zero[$];
    bit [15:0] others[$];
    pass_record pass;
    target = 16'h5555;
    second = 16'h6664;
    bank_one = '{16'h1001, 16'h2005, 16'h3009, 16'h400D, 16'h5011};
    bank_zero = '{16'h1000, 16'h2004, 16'h3008, 16'h400C, 16'h5010};
    others = '{16'h1000, 16'h2002, 16'h3003, 16'h4004, 16'h500A, 16'h600B};
    configure(REGISTER_BAND_SIZE, 17'd4);
    commit(target, 16'd0, 3);
    wait_quiet();
    target_sequence = model.sequence_counter - 10'd1;

    // Age the extent by 1,018 commits
    for (int index = 0; index < 1018; index++) begin
      bit [15:0] band;
      band = chance(25) ? bank_one[random_below(bank_one.size())] : others[random_below(others.size())];
      while (command_queue.size() > 8) wait_core(1);
      commit(band, 16'(random_below(64) * 1024 + random_below(900)), 1 + random_below(100), 0);
    end
    wait_quiet();
    $display("%0.1f ns %s: extent aged by 1018 commits", $realtime, test_name);

    // Clean it while commits saturate its bank and the others
    clean(target, 0);
    for (int index = 0; index < 1300; index++) begin
      bit [15:0] band;
      band = chance(50) ? bank_one[random_below(bank_one.size())] : others[random_below(others.size())];
      while (command_queue.size() > 8) wait_core(1);
      if (model.sequence_counter + 10'(command_queue.size()) == target_sequence && !absent(model.running) &&
          model.running.band_read_seen)
        commit(target, 16'd0, 3, 0);
      else commit(band, 16'(random_below(64) * 1024 + random_below(900)), 1 + random_below(100), 0);
    end
    wait_quiet();
    lookup(target, 16'd0);
    lookup(target, 16'd2);
    wait_quiet();
    $display("%0.1f ns %s: aliased sequence tag kept", $realtime, test_name);

    // Clean under commits that saturate its own bank until the pass completes
    commit(second, 16'd1, 2);
    wait_quiet();
    clean(second, 0);
    commit(second, 16'd2, 1, 0);
    wait_sent();
    pass = model.running;
    for (int index = 0; !absent(pass) && !pass.completed; index++) begin
      while (command_queue.size() > 8) wait_core(1);
      commit(bank_zero[random_below(bank_zero.size())], 16'(random_below(64) * 1024 + random_below(900)),
             1 + random_below(100), 0);
      if (index == 20000) begin
        bench_fail("pass under saturating commits to its bank did not complete after 20000 commits");
        end_run();
      end
    end
    wait_quiet();
    lookup(second, 16'd1);
    lookup(second, 16'd2);
    wait_quiet();
  endtask

  // Find the latest pass of a band
  function automatic pass_record last_pass_of(bit [15:0] band);
    pass_record found;
    found = null;
    foreach (model.passes[index]) begin
      if (model.passes[index].band == band) found = model.passes[index];
    end
    return found;
  endfunction

  // Check the completion of a band's pass
  task automatic expect_clean(bit [15:0] band, int status, int retired);
    bit [63:0] header;
    if (!clean_result.exists(band)) begin
      bench_fail($sformatf("no CLEAN completion of band 0x%04h", band));
      return;
    end
    header = clean_result[band];
    if (int'(header[57:54]) != status || int'(header[15:10]) != retired)
      bench_fail($sformatf("CLEAN of band 0x%04h completed with status %0d and %0d retired, expected %0d and %0d",
                           band, header[57:54], header[15:10], status, retired));
  endtask

  // Check the result of a lookup
  task automatic expect_lookup(bit [15:0] band, bit [15:0] sector, int status, bit [21:0] address = 0);
    bit [63:0] header;
    bit [63:0] extent;
    if (!lookup_header.exists({band, sector})) begin
      bench_fail($sformatf("no LOOKUP completion of band 0x%04h sector 0x%04h", band, sector));
      return;
    end
    header = lookup_header[{band, sector}];
    extent = lookup_extent[{band, sector}];
    if (int'(header[57:54]) != status)
      bench_fail($sformatf("LOOKUP of band 0x%04h sector 0x%04h has status %0d, expected %0d", band, sector,
                           header[57:54], status));
    else if (status == 1 && extent[21:0] + 22'(sector - extent[45:30]) != address)
      bench_fail($sformatf("LOOKUP of band 0x%04h sector 0x%04h hits address 0x%06h, expected 0x%06h", band, sector,
                           extent[21:0] + 22'(sector - extent[45:30]), address));
  endtask

  // Commit a freed address again while the CLEAN of its band is outstanding
  //
  // This breaks the firmware's rule on purpose. The 1,024th commit after the scanned one carries its sequence
  // tag again, so at the same address the pass retires the new extent with the older data on the disk.
  task automatic run_address_reuse(bit same_address);
    bit [15:0] band;
    bit [15:0] others[$];
    bit [21:0] scanned_address;
    bit [21:0] moved_address;
    bit [21:0] last_address;
    bit [9:0] scanned_sequence;
    pass_record pass;
    band = same_address ? 16'h7A31 : 16'h7B35;
    others = '{16'h1000, 16'h2002, 16'h3003, 16'h4004, 16'h500A, 16'h600B};
    scanned_address = take_address(2);
    moved_address = take_address(2);
    last_address = same_address ? scanned_address : take_address(2);
    configure(REGISTER_BAND_SIZE, 17'd1024);
    send(commit_descriptor(band, 16'd1016, 2, scanned_address));
    wait_quiet();
    scanned_sequence = model.sequence_counter - 10'd1;

    // Clean the band and wait until its cache fetch is answered
    clean(band, 0);
    wait_sent();
    pass = model.running;
    while (!absent(pass) && !(pass.fetches.size() > 0 && fetch_jobs.size() == 0 && absent(fetch_pass))) wait_core(1);
    $display("%0.1f ns %s: cache fetch of address 0x%06h answered", $realtime, test_name, scanned_address);

    // Move the extent and age its sequence tag by 1,022 commits to other slots
    send(commit_descriptor(band, 16'd1016, 2, moved_address), 0);
    for (int index = 0; index < 1022; index++) begin
      while (command_queue.size() > 8) wait_core(1);
      commit(others[random_below(others.size())], 16'(random_below(64) * 1024 + random_below(900)),
             1 + random_below(100), 0);
    end
    wait_sent();
    if (model.sequence_counter != scanned_sequence)
      bench_fail($sformatf("next sequence tag is %0d, not the scanned %0d", model.sequence_counter, scanned_sequence));

    // Commit the range a third time and let the pass retire
    send(commit_descriptor(band, 16'd1016, 2, last_address), 0);
    wait_sent();
    while (model.bank_queue[band[1:0]].size() > 0) wait_core(1);
    if (absent(pass) || pass.status_sent) bench_fail("status word arrived before the third commit completed");
    $display("%0.1f ns %s: range committed again at 0x%06h with sequence tag %0d", $realtime, test_name, last_address,
             scanned_sequence);
    wait_quiet();
    expect_clean(band, CLEAN_DONE, same_address ? 1 : 0);
    lookup(band, 16'd1016);
    lookup(band, 16'd1017);
    wait_quiet();
    expect_lookup(band, 16'd1016, same_address ? 0 : 1, last_address);
    expect_lookup(band, 16'd1017, same_address ? 0 : 1, last_address + 22'd1);
    $display("%0.1f ns %s: address reuse at the %0s address done", $realtime, test_name,
             same_address ? string'("scanned") : string'("other"));
  endtask

  // Reset the core with a descriptor in the port register, a completion held on bm_cpl and a CLEAN pending
  task automatic run_reset_held_completion(bit extent_held);
    bit [15:0] running_band;
    bit [15:0] pending_band;
    bit [15:0] evict_band;
    string held;
    int fill;
    int cancels;
    held = extent_held ? "extent beat" : "header";
    fill = extent_held ? 5 : 4;
    running_band = extent_held ? 16'h0D10 : 16'h0D20;
    evict_band = running_band + 16'd1;
    pending_band = running_band + 16'd2;
    configure(REGISTER_BAND_SIZE, 17'd1025);
    commit(running_band, 16'd1022, 2);
    commit(pending_band, 16'd1024, 1);
    commit(evict_band, 16'd100, 8);
    wait_quiet();
    clean(running_band, 0);
    clean(pending_band, 0);
    wait_reading(running_band, 600);
    if (absent(model.pending)) bench_fail("second CLEAN is not pending before the core reset");

    // Hold the completion port, then fill bank 1 up to the port register
    //
    // A held extent beat leaves the completion's last beat in the port's spare register, so the bank has freed
    // that completion and takes one commit more.
    if (extent_held) completion_hold_mid = 1;
    else completion_stall_percent = 100;
    commit(evict_band, 16'd104, 2, 0);
    for (int group = 1; group <= fill; group++) commit(evict_band, 16'(group * 1024 + 7), 3, 0);
    wait_sent();
    wait_core(24);
    if (bm_cmd_ready) bench_fail("port register is free before the core reset");
    if (!bm_cpl_valid || bm_cpl_data[63] != extent_held)
      bench_fail($sformatf("bm_cpl holds %016h valid %b before the core reset, expected the evicting commit's %s",
                           bm_cpl_data, bm_cpl_valid, held));
    $display("%0.1f ns %s: %s of an evicting commit held, port register full, pass running, CLEAN pending",
             $realtime, test_name, held);

    // Reset, then look up every slot that the lost descriptors wrote
    cancels = cancel_count;
    completion_stall_percent = 0;
    completion_hold_mid = 0;
    pulse_reset(1, 0);
    wait_resumed();
    configure(REGISTER_BAND_SIZE, 17'd1025);
    lookup(evict_band, 16'd100);
    lookup(evict_band, 16'd104);
    for (int group = 1; group <= fill; group++) lookup(evict_band, 16'(group * 1024 + 8));
    lookup(running_band, 16'd1022);
    lookup(pending_band, 16'd1024);
    wait_quiet();
    expect_lookup(evict_band, 16'd100, 0);
    expect_lookup(evict_band, 16'd104, 0);
    for (int group = 1; group <= fill; group++) expect_lookup(evict_band, 16'(group * 1024 + 8), 0);
    expect_lookup(running_band, 16'd1022, 0);
    expect_lookup(pending_band, 16'd1024, 0);
    if (cancel_count != cancels + 1)
      bench_fail($sformatf("%0d CANCEL requests after the core reset, expected 1", cancel_count - cancels));
    if (clean_result.exists(pending_band)) bench_fail("the pending CLEAN completed across the core reset");
    $display("%0.1f ns %s: core reset with a held %s done", $realtime, test_name, held);
  endtask

  // Hold the channel in reset for 2,000 core cycles while a commit and a CLEAN arrive
  task automatic run_long_channel_reset(bit clean_at_release);
    bit [15:0] band;
    string when;
    int cancels;
    when = clean_at_release ? "at the release" : "during it";
    band = clean_at_release ? 16'h0E4B : 16'h0E47;
    configure(REGISTER_BAND_SIZE, 17'd2);
    wait_quiet();
    cancels = cancel_count;
    band_read_abort_check = 1;
    $display("%0.1f ns %s: channel reset for 2000 core cycles, CLEAN %s", $realtime, test_name,
             when);
    start_reset(0, 1);
    commit(band, 16'd1, 1);
    if (!clean_at_release) clean(band);
    wait_core(1990);
    if (chan_rst_n) bench_fail("channel reset ended early");

    // Release the reset in the cycle that takes the CLEAN
    if (clean_at_release) begin
      release_channel_on_clean = 1;
      clean(band, 0);
      wait_sent();
    end else begin
      chan_rst_n = 1;
    end
    wait_quiet();
    band_read_abort_check = 0;
    if (cancel_count != cancels) bench_fail("CANCEL after a channel reset that aborted nothing");
    expect_clean(band, CLEAN_DONE, 1);
    lookup(band, 16'd1);
    wait_quiet();
    expect_lookup(band, 16'd1, 0);
  endtask

  // Stream the aborted band until the CANCEL and resume at once, with a pass pending
  task automatic run_stream_until_cancel(bit hold_fetch);
    bit [15:0] band;
    bit [15:0] next;
    band = hold_fetch ? 16'h0F14 : 16'h0F24;
    next = band + 16'd1;
    configure(REGISTER_BAND_SIZE, 17'd3);
    commit(band, 16'd0, 2);
    commit(next, 16'd1, 1);
    wait_quiet();
    clean(band, 0);
    clean(next, 0);
    wait_reading(band, hold_fetch ? 500 : 2400);
    if (absent(model.pending)) bench_fail("second CLEAN is not pending before the channel reset");
    if (hold_fetch && absent(fetch_pass)) bench_fail("no fetch streams at the channel reset");
    formatter_streams_until_cancel = 1;
    fetch_holds_at_cancel = hold_fetch;
    resume_at_cancel = 1;
    pulse_reset(0, 1);
    wait_resumed();
    formatter_streams_until_cancel = 0;
    fetch_holds_at_cancel = 0;
    resume_at_cancel = 0;
    wait_quiet();
    expect_clean(band, CLEAN_ABORTED, 0);
    expect_clean(next, CLEAN_DONE, 1);
    lookup(band, 16'd1);
    lookup(next, 16'd1);
    wait_quiet();
    $display("%0.1f ns %s: band streamed until the CANCEL, %0s, next pass clean", $realtime, test_name,
             hold_fetch ? string'("fetch beat held") : string'("no fetch open"));
  endtask

  // Commit into a pending pass's bank around the cycle in which that pass becomes ready to scan
  //
  // Two CONFIG completions fill the completion port while bm_cpl_ready is low, so the running pass keeps its
  // completion and the pending pass starts a fixed number of cycles after bm_cpl_ready rises. The commit lands
  // just below the pending band's extent, so its BAND_READ shows which map state the scan read.
  task automatic run_commit_at_scan_start();
    int in_pass;
    int in_map;
    in_pass = 0;
    in_map = 0;
    for (int lead = -2; lead < 8; lead++) begin
      bit [15:0] first_band;
      bit [15:0] band;
      bit [21:0] address;
      pass_record pass;
      first_band = 16'h1100 + 16'((lead + 2) * 8);
      band = first_band + 16'd5;
      configure(REGISTER_BAND_SIZE, 17'd1025);
      commit(first_band, 16'd1024, 1);
      commit(band, 16'd1024, 1);
      wait_quiet();
      clean(first_band, 0);
      clean(band, 0);
      wait_sent();
      pass = model.running;
      completion_stall_percent = 100;
      configure(REGISTER_BAND_SIZE, 17'd1025, 0);
      configure(REGISTER_BAND_SIZE, 17'd1025, 0);
      while (!absent(pass) && !pass.status_sent) wait_core(1);
      wait_core(80);

      // Release the completion port and commit around the start of the pending pass
      address = take_address(1);
      if (lead < 0) begin
        send(commit_descriptor(band, 16'd1023, 1, address), 0);
        wait_core(-lead);
        completion_stall_percent = 0;
      end else begin
        completion_stall_percent = 0;
        send(commit_descriptor(band, 16'd1023, 1, address), lead);
      end
      wait_quiet();
      lookup(band, 16'd1023);
      wait_quiet();

      // Find the commit's extent in the map or in the pass
      pass = last_pass_of(band);
      if (lookup_header[{band, 16'd1023}][57:54] == 1) begin
        expect_lookup(band, 16'd1023, 1, address);
        in_map++;
      end else if (!absent(pass) && pass.resolved && pass.extent_of(16'd1023) >= 0 &&
                   pass.window.entries[pass.extent_of(16'd1023)].address == address) begin
        in_pass++;
      end else begin
        bench_fail($sformatf("commit %0d cycles after the completion port opened is neither in the map nor in the pass",
                             lead));
      end
    end
    $display("%0.1f ns %s: commits at the start of a pending pass: %0d in the map, %0d in the pass", $realtime,
             test_name, in_map, in_pass);
  endtask

  // Clean a band while commits to its bank arrive in every cycle
  //
  // The BAND_READ follows the CLEAN by at most 530 cycles: up to 8 to empty the port register, the request
  // register and E2 to E4, 512 slot reads, 3 through the scan pipeline and window, and 3 through SCAN_END,
  // BAND_READ and the request register. After it a request that follows a write-back holds the request register
  // for 3 cycles, since its read cannot share the SRAM with that write, and a waiting retirement takes every
  // second load. A descriptor then enters at least every 6 cycles, and bm_cmd_ready is low for at most 5.
  task automatic run_scan_under_commits();
    bit [15:0] band;
    bit [15:0] neighbours[$];
    longint start;
    int scan_cycles;
    int scan_stall;
    band = 16'h2A72;
    neighbours = '{16'h1006, 16'h200A, 16'h300E, 16'h5016};
    configure(REGISTER_BAND_SIZE, 17'd1025);
    commit(band, 16'd1023, 1);
    commit(band, 16'd1024, 1);
    wait_quiet();
    band_read_cycle = 0;
    scan_cycles = 0;
    scan_stall = 0;
    stall_max = 0;
    start = core_cycle;
    clean(band, 0, 20);

    // Keep a commit on offer in every cycle until the pass completes
    while ((band_read_cycle == 0 || !clean_result.exists(band)) && core_cycle - start < 4000) begin
      while (command_queue.size() < 3)
        commit(neighbours[random_below(neighbours.size())], 16'(random_below(64) * 1024), 1 + random_below(256), 0);
      wait_core(1);
      if (band_read_cycle != 0 && scan_cycles == 0) begin
        scan_cycles = int'(band_read_cycle - mark_cycle[20]);
        scan_stall = stall_max;
        stall_max = 0;
      end
    end
    if (band_read_cycle == 0 || !clean_result.exists(band))
      bench_fail("pass under commits to its bank did not complete within 4000 cycles");
    wait_quiet();
    $display("%0.1f ns %s: BAND_READ %0d cycles after the CLEAN, bm_cmd_ready low for %0d cycles in the scan and at most %0d after it",
             $realtime, test_name, scan_cycles, scan_stall, stall_max);
    if (scan_cycles > 530) bench_fail($sformatf("BAND_READ %0d cycles after the CLEAN, bound 530", scan_cycles));
    if (stall_max > 5) bench_fail($sformatf("bm_cmd_ready low for %0d cycles after the scan, bound 5", stall_max));
    expect_clean(band, CLEAN_DONE, 2);
  endtask

  // Commit and look up other slots of a bank from the status word of its pass on
  //
  // The completion follows the status word by at most 56 core cycles: 8 to cross the status word and take it in
  // the merge, 3 to enter retirement, 12 for each of the two extents (up to 6 behind the descriptor that holds
  // the request register and its write-back, 4 for E2 to E4 and the report, 2 to hand over the next), 5 to
  // drain the last one, and 16 for the completion port. There the pass waits for the completion that holds the
  // port and one turn of the bank, two beats each, while a fresh two-beat header of the bank may go first in
  // every third cycle.
  task automatic run_retirement_under_traffic();
    bit [15:0] band;
    bit [15:0] neighbours[$];
    pass_record pass;
    int commits;
    int latency;
    band = 16'h3B47;
    neighbours = '{16'h1003, 16'h2007, 16'h300B, 16'h400F};
    configure(REGISTER_BAND_SIZE, 17'd1025);
    commit(band, 16'd1023, 1);
    commit(band, 16'd1024, 1);
    foreach (neighbours[index]) commit(neighbours[index], 16'd5 * 1024, 256);
    wait_quiet();
    clean(band, 0);
    wait_sent();
    pass = model.running;
    while (!absent(pass) && !pass.status_sent) wait_core(1);

    // Send back-to-back commits and lookups until the pass completes
    commits = retirement_commits;
    while (!clean_result.exists(band) && core_cycle - status_cycle < 400) begin
      while (command_queue.size() < 3) begin
        bit [15:0] neighbour;
        neighbour = neighbours[random_below(neighbours.size())];
        if (chance(50)) commit(neighbour, 16'd5 * 1024, 1 + random_below(256), 0);
        else lookup(neighbour, 16'd5 * 1024 + 16'(random_below(8)), 0);
      end
      wait_core(1);
    end
    wait_quiet();
    if (!clean_result.exists(band)) begin
      bench_fail("no CLEAN completion within 400 cycles of the status word under commits to its bank");
      return;
    end
    latency = int'(clean_done_cycle[band] - status_cycle);
    $display("%0.1f ns %s: CLEAN completion %0d cycles after the status word, %0d commits met the retirement",
             $realtime, test_name, latency, retirement_commits - commits);
    if (latency > 56) bench_fail($sformatf("CLEAN completion %0d cycles after the status word, bound 56", latency));
    if (retirement_commits - commits < 4)
      bench_fail($sformatf("only %0d commits met the retirement", retirement_commits - commits));
    expect_clean(band, CLEAN_DONE, 2);
  endtask

  // Run a short pass and each reset at 60 MHz
  task automatic run_slow_channel();
    run_workload(1);
    run_reset_sweep(1, 0, 2, 7.3);
    run_reset_sweep(0, 1, 2, 7.3);
    run_reset_sweep(1, 1, 2, 7.3);
  endtask

  // Whole-band run

  bit band_watch = 0;
  pass_record band_pass = null;
  int band_ends = 0;
  longint band_first_end = 0;
  longint band_last_end = 0;
  int band_interval_max = -1;
  int band_merged = 0;
  int band_highest_extent = -1;

  // Time every sector end of the band's rewrite and count the window extents that it completes
  always @(posedge chan_clk) begin
    if (band_watch && monitors_on && chan_rst_n && fmt_wr_valid && fmt_wr_ready && fmt_wr_last) begin
      if (band_ends > 0) begin
        int interval;
        interval = int'(chan_cycle - band_last_end);
        if (interval > band_interval_max) band_interval_max = interval;
      end else begin
        band_first_end = chan_cycle;
      end
      band_last_end = chan_cycle;
      if (!absent(band_pass) && band_pass.resolved) begin
        int position;
        bit [15:0] sector;
        sector = band_pass.read_first + 16'(band_ends);
        position = band_pass.extent_of(sector);
        if (position >= 0 && sector == band_pass.window.last_sector(position)) begin
          band_merged++;
          if (position > band_highest_extent) band_highest_extent = position;
        end
      end
      band_ends++;
      if (band_ends % 4096 == 0)
        $display("%0.1f ns %s: %0d sectors rewritten, %0d window extents merged, worst interval %0d", $realtime,
                 test_name, band_ends, band_merged, band_interval_max);
    end
  end

  // Clean a whole band with an extent in every second group, under host commits and lookups
  //
  // The window keeps the 26 lowest of the 32 extents, so the merge moves through more than 16 window extents in
  // one pass. Commits into the band after its BAND_READ are not part of the pass, and those that overlap a
  // window extent keep that extent from retiring.
  task automatic run_band();
    bit [15:0] band;
    bit [15:0] neighbour;
    bit [63:0] header;
    int firsts[64];
    int lengths[64];
    int groups;
    int next_event;
    int commits_before;
    int lookups_before;
    int pass_commits;
    int pass_lookups;
    band = 16'h6B58;
    neighbour = band ^ 16'h0004;
    if (run_limit_us < 700000.0)
      bench_fail($sformatf("a whole band takes about 672,000 us, and +limit_us is %0.0f", run_limit_us));
    configure(REGISTER_BAND_SIZE, 17'd65536);
    groups = 0;
    for (int group = 0; group < 64; group += 2) begin
      firsts[group] = group * 1024 + (group == 0 ? 0 : random_below(768));
      lengths[group] = 1 + random_below(256);
      commit(band, 16'(firsts[group]), lengths[group]);
      groups++;
    end
    wait_quiet();
    $display("%0.1f ns %s: %0d extents committed in band 0x%04h", $realtime, test_name, groups, band);

    // Start the pass with traffic on every bank. The neighbour band differs in band bit 2, so it shares the bank
    // but none of the band's slots.
    traffic_bands = '{neighbour, 16'h1235, 16'h2346, 16'h3457, 16'h4101, 16'h5203};
    traffic_spacing = 200;
    band_watch = 1;
    start_traffic();
    clean(band, 0);
    wait_sent();
    band_pass = last_pass_of(band);
    while (!absent(band_pass) && !band_pass.band_read_seen && !band_pass.completed) wait_core(8);
    if (absent(band_pass) || !band_pass.band_read_seen) begin
      bench_fail($sformatf("no BAND_READ for band 0x%04h", band));
      end_run();
    end
    if (band_pass.read_first != 0 || band_pass.read_count != 65536)
      bench_fail($sformatf("BAND_READ of band 0x%04h from 0x%04h for %0d sectors, expected the whole band", band,
                           band_pass.read_first, band_pass.read_count));
    commits_before = model.commit_count;
    lookups_before = model.lookup_count;

    // Commit into the band and look it up every 2,048 sectors of the rewrite
    next_event = 1;
    while (!clean_result.exists(band)) begin
      wait_core(128);
      if (next_event < 32 && band_ends >= next_event * 2048) begin
        int group;
        case (next_event % 4)
          0: begin
            group = (2 * next_event + 1) % 64;
            commit(band, 16'(group * 1024 + random_below(1000)), 1 + random_below(24));
          end
          1: begin
            group = 2 * ((next_event * 3) % 26);
            lookup(band, 16'(firsts[group] + random_below(lengths[group])));
          end
          2: begin
            group = 52 + 2 * (next_event % 6);
            lookup(band, 16'(firsts[group] + random_below(lengths[group])));
          end
          default: begin
            group = 2 * ((next_event * 5) % 26);
            commit(band, 16'(firsts[group]), 1);
          end
        endcase
        next_event++;
      end
    end
    pass_commits = model.commit_count - commits_before;
    pass_lookups = model.lookup_count - lookups_before;
    traffic_on = 0;
    wait_quiet();

    // Check the pass as a whole
    header = clean_result[band];
    if (int'(header[57:54]) != CLEAN_DONE)
      bench_fail($sformatf("CLEAN of band 0x%04h completed with status %0d", band, header[57:54]));
    if (int'(header[21:16]) != SORT_DEPTH)
      bench_fail($sformatf("window of %0d extents, expected a full window of %0d", header[21:16], SORT_DEPTH));
    if (band_ends != 65536) bench_fail($sformatf("%0d sectors rewritten, expected 65536", band_ends));
    if (band_merged != int'(header[21:16]))
      bench_fail($sformatf("%0d window extents merged, %0d in the window", band_merged, header[21:16]));
    if (band_interval_max > 1024) bench_fail($sformatf("sector interval %0d exceeds 1024", band_interval_max));
    band_watch = 0;

    // Look up every group of the band
    for (int group = 0; group < 64; group++) begin
      if (group % 2 == 0) lookup(band, 16'(firsts[group]));
      else lookup(band, 16'(group * 1024 + 512));
    end
    wait_quiet();
    $display("%0.1f ns %s: %0d commits and %0d lookups accepted during the pass", $realtime, test_name, pass_commits,
             pass_lookups);
    $display("FIGURE band_sectors %0d", band_ends);
    if (band_ends > 1)
      $display("FIGURE band_sector_chan_cycles_mean %0.3f", real'(band_last_end - band_first_end) / real'(band_ends - 1));
    $display("FIGURE band_sector_chan_cycles_worst %0d", band_interval_max);
    $display("FIGURE band_groups %0d", groups);
    $display("FIGURE band_window_extents %0d", header[21:16]);
    $display("FIGURE band_extents_merged %0d", band_merged);
    $display("FIGURE band_last_window_index %0d", band_highest_extent);
    $display("FIGURE band_extents_retired %0d", header[15:10]);
    $display("FIGURE band_extents_left %0d", header[9:3]);
    $display("FIGURE band_passes %0d", model.pass_count);
  endtask

  // Offer one stray word on fmt_rd at a sweep of cycles after the CLEAN
  //
  // The interface drops every word that arrives while no band read is expected, the scan phase included. A word
  // offered in the last cycles of the scan is still in the receive path when the pass starts, and this case
  // fails on it, so it runs outside the sign-off set as a listed miss.
  task automatic run_late_stray_word();
    for (int offset = 500; offset <= 530; offset += 2) begin
      bit [15:0] band;
      band = 16'h4400 + 16'(offset * 4);
      configure(REGISTER_BAND_SIZE, 17'd1025);
      commit(band, 16'd1023, 1);
      wait_quiet();
      clean(band, 0, 31);
      wait_sent();
      while (core_cycle < mark_cycle[31] + longint'(offset)) @(posedge core_clk);
      junk_words_wanted = 1;
      wait_quiet();
      $display("%0.1f ns %s: stray word %0d cycles after the CLEAN done", $realtime, test_name, offset);
    end
  endtask

  // Clean a band behind a commit that waits in its bank's request register
  //
  // Four one-beat completions fill the completion port and the bank's queue while bm_cpl_ready is low, so the
  // commit behind them waits in the request register, and the CLEAN that follows it passes into the pending
  // register at once. The commit was accepted before the CLEAN, so the scan must wait for it, and the pass
  // must rewrite and retire it. The fillers are committed twice, so that the held ones evict nothing.
  task automatic run_clean_behind_waiting_commit();
    bit [15:0] band;
    bit [15:0] fillers[$];
    band = 16'h3C52;
    fillers = '{16'h6D22, 16'h6D26, 16'h6D2A, 16'h6D2E};
    configure(REGISTER_BAND_SIZE, 17'd1025);
    foreach (fillers[index]) commit(fillers[index], 16'd50 * 1024, 1);
    wait_quiet();

    // Hold the completion port, fill it, then commit and clean
    completion_stall_percent = 100;
    foreach (fillers[index]) commit(fillers[index], 16'd50 * 1024, 1, 0);
    commit(band, 16'd1023, 1, 0);
    clean(band, 0);
    wait_sent();
    wait_core(64);
    if (!bm_cmd_ready) bench_fail("the CLEAN did not pass the commit that waits in its bank");
    if (clean_result.exists(band)) bench_fail("the pass completed while the completion port was held");
    $display("%0.1f ns %s: CLEAN pending behind a commit that waits in bank %0d", $realtime, test_name, band[1:0]);

    // Open the port and check that the pass took the commit
    completion_stall_percent = 0;
    wait_quiet();
    expect_clean(band, CLEAN_DONE, 1);
    lookup(band, 16'd1023);
    wait_quiet();
    expect_lookup(band, 16'd1023, 0);
    $display("%0.1f ns %s: clean behind a waiting commit done", $realtime, test_name);
  endtask

  initial begin
    real period;
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    void'(random_word());
    model = new();
    if (test_name == "chan60") chan_period = 1000.0 / 60.0;
    case (test_name)
      "workload": run_limit_us = 1500.0;
      "random": run_limit_us = 4000.0;
      "window": run_limit_us = 1500.0;
      default: run_limit_us = 3000.0;
    endcase
    if ($value$plusargs("limit_us=%f", limit)) run_limit_us = limit;
    $display("%0.1f ns %s: seed %0d, core_clk %0.3f ns, chan_clk %0.3f ns", $realtime, test_name, seed, core_period,
             chan_period);
    clocks_running = 1;
    case (test_name)
      "workload": begin
        start_up(0);
        run_workload(3);
        if (sector_interval_count == 0) bench_fail("no sector interval measured");
        else $display("FIGURE sector_chan_cycles %0d", sector_interval_max);
        if (sector_interval_max > 1024) bench_fail($sformatf("sector interval %0d exceeds 1024", sector_interval_max));
      end
      "bubble": begin
        start_up(0);
        rewrite_bubble = 1;
        run_workload(1);
        if (sector_interval_count == 0) bench_fail("no sector interval measured");
        else $display("FIGURE bubble_sector_chan_cycles %0d", sector_interval_max);
        if (sector_interval_max <= 1024)
          bench_fail($sformatf("a bubble in every sector still reads %0d, not above 1024", sector_interval_max));
      end
      "chan60": begin
        start_up(0);
        run_slow_channel();
        if (sector_interval_count > 0) $display("FIGURE sector_chan_cycles_60mhz %0d", sector_interval_max);
      end
      "random": begin
        if (seed % 2 == 0) begin
          command_gap_percent = 20;
          completion_stall_percent = 30;
          request_stall_percent = 30;
          fetch_gap_percent = 20;
          image_stall_percent = 30;
          read_gap_percent = 10;
          rewrite_stall_percent = 20;
          fetch_fault_percent = 4;
        end
        start_up(0);
        run_random(3000, 5);
      end
      "reset_core": begin
        fetch_until_cancel = 1;
        formatter_keeps_abort = 1;
        start_up(1);
        run_reset_sweep(1, 0, 24, 1.7);
        completion_stall_percent = 20;
        image_stall_percent = 40;
        fetch_gap_percent = 20;
        run_reset_sweep(1, 0, 6, 3.1);
        completion_stall_percent = 0;
        image_stall_percent = 0;
        fetch_gap_percent = 0;
        run_reset_in_retirement(0, 12);
        run_reset_held_completion(0);
        run_reset_held_completion(1);
      end
      "reset_chan": begin
        fetch_until_cancel = 1;
        start_up(1);
        run_reset_sweep(0, 1, 24, 1.7);
        run_reset_after_status(8);
        run_long_channel_reset(0);
        run_long_channel_reset(1);
        run_stream_until_cancel(0);
        run_stream_until_cancel(1);
      end
      "reset_both": begin
        start_up(1);
        run_reset_sweep(1, 1, 24, 1.7);
        run_reset_in_retirement(1, 8);
        run_scan_reset();
      end
      "pressure": begin
        start_up(0);
        run_pressure();
      end
      "window": begin
        start_up(0);
        run_window();
      end
      "order": begin
        start_up(0);
        run_order();
        run_commit_at_scan_start();
        run_scan_under_commits();
        run_retirement_under_traffic();
        run_clean_behind_waiting_commit();
      end
      "saturate": begin
        start_up(0);
        run_saturate();
        run_address_reuse(1);
        run_address_reuse(0);
      end
      "band": begin
        start_up(0);
        run_band();
      end
      "stray": begin
        start_up(0);
        run_late_stray_word();
      end
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    probe_commits();
    wait_quiet();
    model.final_check();
    end_run();
  end

endmodule
