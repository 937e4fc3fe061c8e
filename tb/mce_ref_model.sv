// Media-cache engine reference model
`timescale 1ns/1ps

package mce_ref_pkg;

  // Opcodes, kinds and requests
  localparam bit [1:0] OPCODE_COMMIT = 2'd0;
  localparam bit [1:0] OPCODE_LOOKUP = 2'd1;
  localparam bit [1:0] OPCODE_CLEAN = 2'd2;
  localparam bit [1:0] OPCODE_CONFIG = 2'd3;
  localparam bit [2:0] KIND_COMMIT = 3'd0;
  localparam bit [2:0] KIND_LOOKUP = 3'd1;
  localparam bit [2:0] KIND_CLEAN = 3'd2;
  localparam bit [2:0] KIND_CONFIG = 3'd3;
  localparam bit [1:0] REQUEST_BAND_READ = 2'd0;
  localparam bit [1:0] REQUEST_CACHE_FETCH = 2'd1;
  localparam bit [1:0] REQUEST_CANCEL = 2'd2;
  localparam bit [3:0] REGISTER_BAND_SIZE = 4'd0;
  localparam bit [3:0] REGISTER_RESUME = 4'd1;

  // Clean completion status
  localparam int CLEAN_DONE = 0;
  localparam int CLEAN_ABORTED = 1;
  localparam int CLEAN_BUSY = 2;
  localparam int CLEAN_CRC_ERRORS = 3;
  localparam int CLEAN_REWRITE_FAILED = 4;

  // Sizes
  localparam int SORT_DEPTH = 26;
  localparam int WORDS_PER_SECTOR = 1024;
  localparam int BAND_SIZE_AFTER_RESET = 65536;

  typedef struct packed {
    logic valid;
    logic [10:0] tag;
    logic [9:0] first;
    logic [9:0] last;
    logic [21:0] address;
    logic [9:0] sequence_tag;
  } entry_t;

  // Descriptor builders
  function automatic bit [63:0] commit_descriptor(bit [15:0] band, bit [15:0] first, int length,
                                                  bit [21:0] address);
    bit [7:0] length_less_one;
    length_less_one = 8'(length - 1);
    return {OPCODE_COMMIT, band, first, length_less_one, address};
  endfunction

  function automatic bit [63:0] lookup_descriptor(bit [15:0] band, bit [15:0] sector);
    return {OPCODE_LOOKUP, band, sector, 30'd0};
  endfunction

  function automatic bit [63:0] clean_descriptor(bit [15:0] band);
    return {OPCODE_CLEAN, band, 46'd0};
  endfunction

  function automatic bit [63:0] config_descriptor(bit [3:0] register, bit [16:0] value);
    return {OPCODE_CONFIG, register, 41'd0, value};
  endfunction

  // Map geometry
  function automatic bit [1:0] bank_of(bit [15:0] band);
    return band[1:0];
  endfunction

  function automatic bit [8:0] slot_of(bit [15:0] band, bit [5:0] group);
    return band[10:2] ^ {group, 3'b000};
  endfunction

  function automatic bit [10:0] tag_of(bit [15:0] band, bit [5:0] group);
    return {band[15:11], group};
  endfunction

  function automatic bit [15:0] band_of(bit [1:0] bank, bit [8:0] slot, bit [10:0] tag);
    bit [8:0] middle;
    middle = slot ^ {tag[5:0], 3'b000};
    return {tag[10:6], middle, bank};
  endfunction

  // Beat builders
  function automatic bit [63:0] header_beat(bit [2:0] kind, int count, int status, bit [15:0] band,
                                            bit [15:0] sector, bit [21:0] low);
    bit [1:0] count_field;
    bit [3:0] status_field;
    count_field = 2'(count);
    status_field = 4'(status);
    return {1'b0, kind, count_field, status_field, band, sector, low};
  endfunction

  function automatic bit [63:0] extent_beat(bit [15:0] band, bit [15:0] first, bit [15:0] last,
                                            bit [21:0] address);
    bit [15:0] span;
    span = last - first;
    return {2'b10, band, first, span[7:0], address};
  endfunction

  function automatic bit [63:0] entry_extent_beat(bit [1:0] bank, bit [8:0] slot, entry_t entry);
    bit [15:0] band;
    band = band_of(bank, slot, entry.tag);
    return extent_beat(band, {entry.tag[5:0], entry.first}, {entry.tag[5:0], entry.last},
                       entry.address);
  endfunction

  function automatic bit [63:0] band_read_request(bit [15:0] band, bit [15:0] first, int count);
    bit [16:0] count_field;
    count_field = 17'(count);
    return {REQUEST_BAND_READ, band, first, 8'd0, 5'd0, count_field};
  endfunction

  function automatic bit [63:0] cache_fetch_request(bit [15:0] band, bit [15:0] first, bit [15:0] last,
                                                    bit [21:0] address);
    bit [15:0] span;
    span = last - first;
    return {REQUEST_CACHE_FETCH, band, first, span[7:0], address};
  endfunction

  // CRC-32 of IEEE 802.3, one byte at a time
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    bit [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[0]) value = (value >> 1) ^ 32'hEDB88320;
      else value = value >> 1;
    end
    return value;
  endfunction

  // Fold one word into a running CRC, least significant byte first
  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [31:0] word);
    bit [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      value = crc_byte(value, word[8*byte_index +: 8]);
    end
    return value;
  endfunction

  localparam bit [31:0] CRC_START = 32'hFFFFFFFF;

  function automatic bit [31:0] crc_final(bit [31:0] crc);
    return ~crc;
  endfunction

  // Mix a value into a data word
  function automatic bit [31:0] mix(bit [31:0] value);
    bit [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  // Data patterns of the band and of the media cache
  function automatic bit [31:0] band_word(bit [15:0] band, bit [15:0] sector, int word, int pass);
    return mix({band, sector} ^ mix(32'(word) ^ (32'(pass) << 12) ^ 32'h5A000000));
  endfunction

  function automatic bit [31:0] cache_word(bit [21:0] address, int word, int pass);
    return mix({10'h2C5, address} ^ mix(32'(word) ^ (32'(pass) << 12) ^ 32'h3C000000));
  endfunction

  // CRC of a whole media-cache sector
  function automatic bit [31:0] cache_sector_crc(bit [21:0] address, int pass);
    bit [31:0] crc;
    crc = CRC_START;
    for (int word = 0; word < WORDS_PER_SECTOR; word++) crc = crc_word(crc, cache_word(address, word, pass));
    return crc_final(crc);
  endfunction

  // Accepted commit or lookup of one bank
  class bank_op;
    int kind;
    bit [15:0] band;
    bit [15:0] sector;
    int length;
    bit [21:0] address;
    bit [9:0] sequence_tag;
    realtime accept_time;
    int index;
  endclass

  // Band's extents in one state of its bank
  class window_snapshot;
    entry_t entries[$];
    bit [8:0] slots[$];
    int left;
    int index;

    function int size();
      return entries.size();
    endfunction

    function bit [15:0] first_sector(int position);
      return {entries[position].tag[5:0], entries[position].first};
    endfunction

    function bit [15:0] last_sector(int position);
      return {entries[position].tag[5:0], entries[position].last};
    endfunction

    function bit same_extents(window_snapshot other);
      if (other.entries.size() != entries.size()) return 0;
      foreach (entries[position]) begin
        if (entries[position] != other.entries[position]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Compare a handle with null on its own, because the simulator gets that comparison wrong inside a longer
  // expression in a class method
  function automatic bit no_window(window_snapshot handle);
    if (handle == null) return 1;
    return 0;
  endfunction

  // One cleaning pass from its CLEAN to its completion
  class pass_record;
    int number;
    bit [15:0] band;
    bit [1:0] bank;
    int band_size;
    int first_index;
    int last_index;
    window_snapshot candidates[$];
    window_snapshot window;
    int left_options[$];
    bit resolved;
    bit band_read_seen;
    bit [63:0] band_read;
    bit [15:0] read_first;
    int read_count;
    bit [63:0] fetches[$];
    int data_pass;
    bit [15:0] failed_sectors[$];
    bit status_sent;
    bit [31:0] status_value;
    bit aborted;
    bit completed;
    realtime completion_time;
    int retired_seen;
    int ambiguous;
    bit started;
    bit [63:0] completion_header;
    bit judgement_due;
    bit completion_seen;
    bit abort_maybe;

    function new(int number, bit [15:0] band, int band_size, int first_index);
      this.number = number;
      this.band = band;
      this.bank = band[1:0];
      this.band_size = band_size;
      this.first_index = first_index;
      this.last_index = -1;
      this.resolved = 0;
      this.data_pass = -1;
    endfunction

    // Find the window extent that holds a sector
    function int extent_of(bit [15:0] sector);
      if (no_window(window)) return -1;
      for (int position = 0; position < window.size(); position++) begin
        if (sector >= window.first_sector(position) && sector <= window.last_sector(position)) return position;
      end
      return -1;
    endfunction

    function bit sector_failed(bit [15:0] sector);
      foreach (failed_sectors[position]) begin
        if (failed_sectors[position] == sector) return 1;
      end
      return 0;
    endfunction

    // Give the merged word of a sector of the band read
    function bit [31:0] merged_word(bit [15:0] sector, int word);
      int position;
      bit [21:0] address;
      position = extent_of(sector);
      if (position < 0) return band_word(band, sector, word, data_pass);
      address = window.entries[position].address + 22'(sector - window.first_sector(position));
      return cache_word(address, word, data_pass);
    endfunction

    function bit extent_failed(int position);
      for (int sector = window.first_sector(position); sector <= window.last_sector(position); sector++) begin
        if (sector_failed(16'(sector))) return 1;
      end
      return 0;
    endfunction
  endclass

  function automatic bit absent(pass_record handle);
    if (handle == null) return 1;
    return 0;
  endfunction

  // Expected completion outside the bank order
  class free_completion;
    bit [63:0] header;
    string what;
  endclass

  // Transaction-level model of the engine and its scoreboard
  class mce_ref_model;
    entry_t map[4][512];
    pass_record retire_owner[4][512];
    bit [9:0] sequence_counter;
    int band_size;
    bank_op bank_queue[4][$];
    int accepted_count[4];
    int processed_count[4];
    free_completion free_queue[$];
    pass_record passes[$];
    pass_record running;
    pass_record pending;
    bit wait_resume;
    bit cancel_expected;
    bit cancel_optional;
    int pass_count;
    int data_pass_count;
    int error_count;
    int completion_count;
    int commit_count;
    int lookup_count;
    int hit_count;
    int eviction_count;
    int busy_count;
    int ambiguous_total;

    function new();
      pass_count = 0;
      data_pass_count = 0;
      error_count = 0;
      reset_core();
    endfunction

    function void fail(string message);
      error_count++;
      $display("ERROR: %0.1f ns model: %s", $realtime, message);
    endfunction

    // Empty the map and forget everything in flight
    function void reset_core();
      foreach (map[bank, slot]) begin
        map[bank][slot] = '0;
        retire_owner[bank][slot] = null;
      end
      sequence_counter = 0;
      band_size = BAND_SIZE_AFTER_RESET;
      for (int bank = 0; bank < 4; bank++) begin
        bank_queue[bank].delete();
        accepted_count[bank] = 0;
        processed_count[bank] = 0;
      end
      free_queue.delete();
      passes.delete();
      running = null;
      pending = null;
      wait_resume = 1;
      cancel_expected = 1;
      cancel_optional = 0;
    endfunction

    function int outstanding_count();
      int outstanding;
      outstanding = free_queue.size();
      for (int bank = 0; bank < 4; bank++) outstanding += bank_queue[bank].size();
      return outstanding;
    endfunction

    function void expect_free(bit [63:0] header, string what);
      free_completion item;
      item = new();
      item.header = header;
      item.what = what;
      free_queue.push_back(item);
    endfunction

    // Take a descriptor accepted on bm_cmd
    function void accept(bit [63:0] descriptor, realtime now);
      bit [1:0] opcode;
      bank_op op;
      bit [15:0] band;
      bit [15:0] sector;
      int length;
      opcode = descriptor[63:62];
      band = descriptor[61:46];
      sector = descriptor[45:30];
      length = int'(descriptor[29:22]) + 1;
      case (opcode)
        OPCODE_COMMIT: begin
          if (int'(sector[9:0]) + length - 1 > 1023) begin
            expect_free(header_beat(KIND_COMMIT, 0, 1, band, sector, 22'd0), "crossing commit");
          end else begin
            op = new();
            op.kind = OPCODE_COMMIT;
            op.band = band;
            op.sector = sector;
            op.length = length;
            op.address = descriptor[21:0];
            op.sequence_tag = sequence_counter;
            sequence_counter++;
            push_op(op, now);
          end
          commit_count++;
        end
        OPCODE_LOOKUP: begin
          op = new();
          op.kind = OPCODE_LOOKUP;
          op.band = band;
          op.sector = sector;
          push_op(op, now);
          lookup_count++;
        end
        OPCODE_CLEAN: accept_clean(band);
        OPCODE_CONFIG: accept_config(descriptor[61:58], descriptor[16:0]);
      endcase
    endfunction

    function void push_op(bank_op op, realtime now);
      bit [1:0] bank;
      bank = op.band[1:0];
      op.accept_time = now;
      op.index = accepted_count[bank];
      accepted_count[bank]++;
      bank_queue[bank].push_back(op);
    endfunction

    function void accept_config(bit [3:0] register, bit [16:0] value);
      int status;
      status = 0;
      if (register == REGISTER_BAND_SIZE) begin
        if (value == 0 || value > 17'd65536) status = 2;
        else band_size = int'(value);
      end else if (register == REGISTER_RESUME) begin
        if (wait_resume && !cancel_expected) begin
          wait_resume = 0;
          if (absent(running) && !absent(pending)) begin
            running = pending;
            pending = null;
            start_pass(running);
          end
        end
      end else begin
        status = 1;
      end
      expect_free(header_beat(KIND_CONFIG, 0, status, 16'd0, 16'd0, {register, 1'b0, value}), "config");
    endfunction

    function void accept_clean(bit [15:0] band);
      pass_record pass;
      if (!absent(pending)) begin
        expect_free(header_beat(KIND_CLEAN, 0, CLEAN_BUSY, band, 16'd0, 22'd0), "busy clean");
        busy_count++;
        return;
      end
      pass = new(pass_count, band, band_size, accepted_count[band[1:0]]);
      pass_count++;
      passes.push_back(pass);
      if (absent(running) && !wait_resume) begin
        running = pass;
        start_pass(pass);
      end else begin
        pending = pass;
      end
      $display("%0.1f ns model: CLEAN of band 0x%04h is pass %0d, %s", $realtime, band, pass.number,
               pending == pass ? "pending" : "running");
    endfunction

    function void start_pass(pass_record pass);
      pass.started = 1;
      record_candidates(pass.bank);
    endfunction

    // Give the effective entry of a slot for a scan that follows every finished pass
    function entry_t scan_entry(int bank, int slot);
      entry_t entry;
      entry = map[bank][slot];
      if (!absent(retire_owner[bank][slot]) && retire_owner[bank][slot].completed) entry = '0;
      return entry;
    endfunction

    // Collect a band's window from the current state of its bank
    function window_snapshot take_window(pass_record pass);
      window_snapshot snapshot;
      entry_t found[$];
      bit [8:0] found_slots[$];
      int order[$];
      snapshot = new();
      snapshot.left = 0;
      for (int group = 0; group < 64; group++) begin
        bit [8:0] slot;
        entry_t entry;
        slot = slot_of(pass.band, 6'(group));
        entry = scan_entry(pass.bank, slot);
        if (entry.valid && entry.tag == tag_of(pass.band, 6'(group))) begin
          if (int'({entry.tag[5:0], entry.last}) < pass.band_size) begin
            found.push_back(entry);
            found_slots.push_back(slot);
          end else begin
            snapshot.left++;
          end
        end
      end
      for (int position = 0; position < found.size(); position++) begin
        int place;
        place = order.size();
        while (place > 0 && {found[order[place - 1]].tag[5:0], found[order[place - 1]].first} >
                            {found[position].tag[5:0], found[position].first}) place--;
        order.insert(place, position);
      end
      foreach (order[position]) begin
        if (position < SORT_DEPTH) begin
          snapshot.entries.push_back(found[order[position]]);
          snapshot.slots.push_back(found_slots[order[position]]);
        end else begin
          snapshot.left++;
        end
      end
      return snapshot;
    endfunction

    // Record the window of every pass whose scan may see the bank's current state
    function void record_candidates(int bank);
      foreach (passes[number]) begin
        pass_record pass;
        pass = passes[number];
        if (pass.bank != bank || !pass.started || pass.resolved) continue;
        if (processed_count[bank] < pass.first_index) continue;
        if (pass.last_index >= 0 && processed_count[bank] > pass.last_index) continue;
        if (pass.candidates.size() > 0 &&
            pass.candidates[pass.candidates.size() - 1].index == processed_count[bank]) continue;
        begin
          window_snapshot snapshot;
          snapshot = take_window(pass);
          snapshot.index = processed_count[bank];
          pass.candidates.push_back(snapshot);
        end
      end
      foreach (passes[number]) try_resolve(passes[number]);
    endfunction

    // Check a candidate against the requests seen so far
    function bit candidate_fits(pass_record pass, window_snapshot snapshot);
      if (pass.completion_seen && !pass.band_read_seen && !pass.aborted && snapshot.size() != 0) return 0;
      if (pass.band_read_seen) begin
        if (snapshot.size() == 0) return 0;
        if (pass.band_read != band_read_request(pass.band, snapshot.first_sector(0),
                                                pass.band_size - int'(snapshot.first_sector(0)))) return 0;
      end
      if (pass.fetches.size() > snapshot.size()) return 0;
      foreach (pass.fetches[position]) begin
        if (pass.fetches[position] != cache_fetch_request(pass.band, snapshot.first_sector(position),
                                                          snapshot.last_sector(position),
                                                          snapshot.entries[position].address)) return 0;
      end
      return 1;
    endfunction

    // Settle the window once the scan's range of states is known
    function void try_resolve(pass_record pass);
      window_snapshot fitting[$];
      if (pass.resolved || !pass.started) return;
      if (pass.last_index < 0 || processed_count[pass.bank] < pass.last_index) return;
      foreach (pass.candidates[position]) begin
        if (candidate_fits(pass, pass.candidates[position])) fitting.push_back(pass.candidates[position]);
      end
      if (fitting.size() == 0) begin
        fail($sformatf("pass %0d band 0x%04h: requests match no map state between its CLEAN and its first request (%0d states, read 0x%016h, %0d fetches)",
                       pass.number, pass.band, pass.candidates.size(), pass.band_read, pass.fetches.size()));
        pass.resolved = 1;
        if (pass.candidates.size() > 0) pass.window = pass.candidates[0];
        else pass.window = new();
        pass.left_options.push_back(pass.window.left);
        return;
      end
      foreach (fitting[position]) begin
        if (!fitting[position].same_extents(fitting[0])) return;
      end
      pass.window = fitting[0];
      pass.left_options.delete();
      foreach (fitting[position]) pass.left_options.push_back(fitting[position].left);
      pass.resolved = 1;
      if (pass.judgement_due) judge_pass(pass);
    endfunction

    // Bound the states that a scan may have seen by the commits accepted so far
    function void scan_bound(pass_record pass);
      if (absent(pass) || !pass.started || pass.last_index >= 0) return;
      pass.last_index = accepted_count[pass.bank];
      record_candidates(pass.bank);
    endfunction

    // Take a request transferred on bm_req
    function pass_record request(bit [63:0] beat);
      pass_record pass;
      pass = running;
      case (beat[63:62])
        REQUEST_BAND_READ: begin
          if (absent(pass) || pass.band_read_seen || pass.aborted) begin
            fail($sformatf("BAND_READ 0x%016h with no pass waiting for one", beat));
            return null;
          end
          scan_bound(pass);
          pass.band_read_seen = 1;
          pass.band_read = beat;
          pass.read_first = beat[45:30];
          pass.read_count = int'(beat[16:0]);
          pass.data_pass = data_pass_count;
          data_pass_count++;
          if (beat[61:46] != pass.band) fail($sformatf("BAND_READ 0x%016h for band 0x%04h", beat, pass.band));
          if (pass.read_count == 0 || beat[29:17] != 0)
            fail($sformatf("BAND_READ 0x%016h has a bad count or nonzero reserved bits", beat));
          try_resolve(pass);
          return pass;
        end
        REQUEST_CACHE_FETCH: begin
          if (absent(pass) || !pass.band_read_seen || pass.aborted) begin
            fail($sformatf("CACHE_FETCH 0x%016h with no band read open", beat));
            return null;
          end
          pass.fetches.push_back(beat);
          if (pass.resolved) begin
            int position;
            position = pass.fetches.size() - 1;
            if (position >= pass.window.size()) begin
              fail($sformatf("pass %0d: CACHE_FETCH 0x%016h beyond the %0d window extents", pass.number, beat,
                             pass.window.size()));
            end else if (beat != cache_fetch_request(pass.band, pass.window.first_sector(position),
                                                        pass.window.last_sector(position),
                                                        pass.window.entries[position].address)) begin
              fail($sformatf("pass %0d: CACHE_FETCH %0d is 0x%016h, expected 0x%016h", pass.number, position,
                             beat, cache_fetch_request(pass.band, pass.window.first_sector(position),
                                                          pass.window.last_sector(position),
                                                          pass.window.entries[position].address)));
            end
          end else begin
            try_resolve(pass);
          end
          return pass;
        end
        REQUEST_CANCEL: begin
          if (beat[61:0] != 0) fail($sformatf("CANCEL 0x%016h has nonzero fields", beat));
          if (!cancel_expected && !cancel_optional) fail("CANCEL after no core reset and no abort");
          cancel_expected = 0;
          cancel_optional = 0;
          wait_resume = 1;
          return null;
        end
        default: begin
          fail($sformatf("request 0x%016h has an unknown kind", beat));
          return null;
        end
      endcase
    endfunction

    // Note a fetched sector sent with a bad CRC or framing
    function void fetch_failed(pass_record pass, bit [15:0] sector);
      pass.failed_sectors.push_back(sector);
    endfunction

    // Open the retirement of every eligible extent once the status word is sent
    function void status_word(pass_record pass, bit [31:0] value);
      pass.status_sent = 1;
      pass.status_value = value;
      if (value != 0 || pass.aborted || no_window(pass.window)) return;
      for (int position = 0; position < pass.window.size(); position++) begin
        bit [8:0] slot;
        slot = pass.window.slots[position];
        if (pass.extent_failed(position)) continue;
        if (map[pass.bank][slot] == pass.window.entries[position]) retire_owner[pass.bank][slot] = pass;
      end
    endfunction

    // Abort a running pass on a channel reset, unless its status word may already have arrived
    function void channel_reset();
      if (absent(running) || running.aborted) return;
      if (running.status_sent) begin
        running.abort_maybe = 1;
        cancel_optional = 1;
        return;
      end
      running.aborted = 1;
      cancel_expected = 1;
      wait_resume = 1;
    endfunction

    // Clear a slot whose retirement has landed
    function void retire(int bank, int slot);
      pass_record owner;
      owner = retire_owner[bank][slot];
      map[bank][slot] = '0;
      retire_owner[bank][slot] = null;
      owner.retired_seen++;
    endfunction

    // Give the extent beats that a commit evicts from an old entry
    function void evictions(int bank, int slot, entry_t old, bank_op op, ref bit [63:0] beats[$]);
      bit [5:0] group;
      int first;
      int last;
      int old_first;
      int old_last;
      bit [15:0] old_band;
      beats.delete();
      if (!old.valid) return;
      group = op.sector[15:10];
      old_band = band_of(2'(bank), 9'(slot), old.tag);
      old_first = int'(old.first);
      old_last = int'(old.last);
      first = int'(op.sector[9:0]);
      last = first + op.length - 1;
      if (old.tag != tag_of(op.band, group) || old_last < first || old_first > last) begin
        beats.push_back(entry_extent_beat(2'(bank), 9'(slot), old));
        return;
      end
      if (old_first < first) begin
        beats.push_back(extent_beat(old_band, {old.tag[5:0], old.first}, {old.tag[5:0], 10'(first - 1)},
                                    old.address));
      end
      if (old_last > last) begin
        beats.push_back(extent_beat(old_band, {old.tag[5:0], 10'(last + 1)}, {old.tag[5:0], old.last},
                                    old.address + 22'(last + 1 - old_first)));
      end
    endfunction

    function void commit_beats(int bank, int slot, entry_t old, bank_op op, ref bit [63:0] beats[$]);
      bit [63:0] evicted[$];
      evictions(bank, slot, old, op, evicted);
      beats.delete();
      beats.push_back(header_beat(KIND_COMMIT, evicted.size(), 0, op.band, op.sector, {op.sequence_tag, 12'd0}));
      foreach (evicted[position]) beats.push_back(evicted[position]);
    endfunction

    function void lookup_beats(int bank, int slot, entry_t entry, bank_op op, ref bit [63:0] beats[$]);
      bit [5:0] group;
      int status;
      group = op.sector[15:10];
      beats.delete();
      if (!entry.valid || entry.tag != tag_of(op.band, group)) begin
        beats.push_back(header_beat(KIND_LOOKUP, 0, 0, op.band, op.sector, 22'd0));
        return;
      end
      status = (op.sector[9:0] >= entry.first && op.sector[9:0] <= entry.last) ? 1 : 2;
      beats.push_back(header_beat(KIND_LOOKUP, 1, status, op.band, op.sector, {entry.sequence_tag, 12'd0}));
      beats.push_back(entry_extent_beat(2'(bank), 9'(slot), entry));
    endfunction

    function bit same_beats(bit [63:0] left[$], bit [63:0] right[$]);
      if (left.size() != right.size()) return 0;
      foreach (left[position]) begin
        if (left[position] != right[position]) return 0;
      end
      return 1;
    endfunction

    function string beats_text(bit [63:0] beats[$]);
      string text;
      text = "";
      foreach (beats[position]) text = {text, $sformatf(" %016h", beats[position])};
      return text;
    endfunction

    // Check a commit or lookup completion against its bank's order. Each one is evaluated when its completion
    // arrives, because only then is its order against a retirement of its slot known.
    function void complete_bank(bit [63:0] beats[$]);
      bit [63:0] header;
      bit [1:0] bank;
      bank_op op;
      bit [8:0] slot;
      entry_t old;
      pass_record owner;
      bit [63:0] expected[$];
      bit [63:0] retired[$];
      bit alternative;
      header = beats[0];
      bank = header[39:38];
      if (bank_queue[bank].size() == 0) begin
        fail($sformatf("completion%s with nothing outstanding in bank %0d", beats_text(beats), bank));
        return;
      end
      op = bank_queue[bank].pop_front();
      if (header[62:60] != 3'(op.kind) || header[53:38] != op.band || header[37:22] != op.sector) begin
        fail($sformatf("bank %0d completion%s out of order: expected %s of band 0x%04h sector 0x%04h", bank,
                       beats_text(beats), op.kind == OPCODE_COMMIT ? "COMMIT" : "LOOKUP", op.band, op.sector));
        processed_count[bank]++;
        return;
      end
      slot = slot_of(op.band, op.sector[15:10]);
      owner = retire_owner[bank][slot];
      if (!absent(owner) && owner.completed && op.accept_time > owner.completion_time) begin
        retire(bank, slot);
        owner = null;
      end
      old = map[bank][slot];
      alternative = !absent(owner);
      if (op.kind == OPCODE_COMMIT) begin
        commit_beats(bank, slot, old, op, expected);
        if (alternative) commit_beats(bank, slot, entry_t'(0), op, retired);
        if (same_beats(beats, expected)) begin
          if (alternative && same_beats(expected, retired)) begin
            owner.ambiguous++;
            ambiguous_total++;
          end
        end else if (alternative && same_beats(beats, retired)) begin
          owner.retired_seen++;
        end else begin
          fail($sformatf("COMMIT band 0x%04h sector 0x%04h length %0d: got%s, expected%s%s", op.band, op.sector,
                         op.length, beats_text(beats), beats_text(expected),
                         alternative ? {" or", beats_text(retired)} : ""));
        end
        retire_owner[bank][slot] = null;
        map[bank][slot] = {1'b1, tag_of(op.band, op.sector[15:10]), op.sector[9:0],
                           10'(int'(op.sector[9:0]) + op.length - 1), op.address, op.sequence_tag};
        eviction_count += beats.size() - 1;
      end else begin
        lookup_beats(bank, slot, old, op, expected);
        if (alternative) lookup_beats(bank, slot, entry_t'(0), op, retired);
        if (same_beats(beats, expected)) begin
        end else if (alternative && same_beats(beats, retired)) begin
          retire(bank, slot);
        end else begin
          fail($sformatf("LOOKUP band 0x%04h sector 0x%04h: got%s, expected%s%s", op.band, op.sector,
                         beats_text(beats), beats_text(expected), alternative ? {" or", beats_text(retired)} : ""));
        end
        if (beats[0][57:54] == 1) hit_count++;
      end
      processed_count[bank]++;
      record_candidates(bank);
    endfunction

    // Check a completion that may leave out of order
    function void complete_free(bit [63:0] beats[$]);
      bit [63:0] header;
      header = beats[0];
      if (beats.size() != 1) begin
        fail($sformatf("completion%s has extent beats it should not have", beats_text(beats)));
        return;
      end
      foreach (free_queue[position]) begin
        bit [63:0] expected;
        bit [63:0] mask;
        expected = free_queue[position].header;
        mask = '1;
        if (expected[62:60] == KIND_COMMIT) mask[21:12] = 0;
        if ((header & mask) == (expected & mask)) begin
          free_queue.delete(position);
          return;
        end
      end
      begin
        string outstanding;
        outstanding = "";
        foreach (free_queue[position]) outstanding = {outstanding, " ", free_queue[position].what};
        fail($sformatf("completion %016h matches no outstanding CONFIG, crossing COMMIT or busy CLEAN (outstanding:%s)",
                       header, outstanding.len() > 0 ? outstanding : " none"));
      end
    endfunction

    // Take the completion of a pass and judge it once its window is settled
    function void complete_pass(bit [63:0] header, realtime now);
      pass_record pass;
      pass = running;
      if (absent(pass) || header[53:38] != pass.band) begin
        fail($sformatf("CLEAN completion %016h with no pass of its band running", header));
        return;
      end
      pass.completion_seen = 1;
      if (pass.last_index < 0) scan_bound(pass);
      try_resolve(pass);
      pass.completed = 1;
      pass.completion_time = now;
      pass.completion_header = header;
      running = null;
      if (pass.resolved || pass.aborted) judge_pass(pass);
      else pass.judgement_due = 1;
      start_pending();
    endfunction

    // Check the completion of a pass against its window and retirements
    function void judge_pass(pass_record pass);
      bit [63:0] header;
      int status;
      int window_count;
      int retired_count;
      int left_count;
      int lowest;
      int highest;
      bit left_fits;
      header = pass.completion_header;
      pass.judgement_due = 0;
      status = int'(header[57:54]);
      window_count = int'(header[21:16]);
      retired_count = int'(header[15:10]);
      left_count = int'(header[9:3]);
      if (header[2:0] != 0 || header[59:58] != 0) fail($sformatf("CLEAN completion %016h has nonzero reserved bits", header));

      // Take a pass that a late channel reset may have aborted as aborted when it says so
      if (pass.abort_maybe && status == CLEAN_ABORTED) begin
        pass.aborted = 1;
        for (int position = 0; position < pass.window.size(); position++) begin
          if (retire_owner[pass.bank][pass.window.slots[position]] == pass) retire_owner[pass.bank][pass.window.slots[position]] = null;
        end
        if (pass.retired_seen > 0) fail($sformatf("pass %0d completed as aborted after a retirement was seen", pass.number));
      end

      // Check an aborted pass
      if (pass.aborted) begin
        if (status != CLEAN_ABORTED) fail($sformatf("pass %0d band 0x%04h aborted but completed with status %0d", pass.number,
                                                    pass.band, status));
        if (retired_count != 0) fail($sformatf("aborted pass %0d retired %0d extents", pass.number, retired_count));
        if (pass.band_read_seen && pass.resolved) begin
          if (header[37:22] != pass.read_first || window_count != pass.window.size())
            fail($sformatf("aborted pass %0d: completion %016h, expected sector 0x%04h and %0d window extents (%0d CACHE_FETCH seen)",
                           pass.number, header, pass.read_first, pass.window.size(), pass.fetches.size()));
          left_fits = 0;
          foreach (pass.left_options[position]) if (pass.left_options[position] == left_count) left_fits = 1;
          if (!left_fits) fail($sformatf("aborted pass %0d: %0d extents left, expected %0d", pass.number, left_count,
                                         pass.left_options[0]));
        end
        return;
      end

      // Check the sector, window and left counts
      if (pass.window.size() == 0) begin
        if (pass.band_read_seen) fail($sformatf("pass %0d sent a BAND_READ with an empty window", pass.number));
        if (header[37:22] != 0) fail($sformatf("empty pass %0d: completion %016h has a sector", pass.number, header));
      end else begin
        if (!pass.band_read_seen) fail($sformatf("pass %0d completed %016h with no BAND_READ", pass.number, header));
        if (header[37:22] != pass.read_first)
          fail($sformatf("pass %0d: completion sector 0x%04h, band read from 0x%04h", pass.number, header[37:22],
                         pass.read_first));
        if (pass.fetches.size() != pass.window.size())
          fail($sformatf("pass %0d: %0d CACHE_FETCH requests for %0d window extents", pass.number, pass.fetches.size(),
                         pass.window.size()));
      end
      if (window_count != pass.window.size())
        fail($sformatf("pass %0d band 0x%04h: %0d window extents reported, expected %0d", pass.number, pass.band,
                       window_count, pass.window.size()));
      left_fits = 0;
      foreach (pass.left_options[position]) if (pass.left_options[position] == left_count) left_fits = 1;
      if (!left_fits)
        fail($sformatf("pass %0d band 0x%04h: %0d extents left, expected %0d", pass.number, pass.band, left_count,
                       pass.left_options[0]));

      // Check the status
      begin
        bit any_failed;
        any_failed = 0;
        for (int position = 0; position < pass.window.size(); position++) if (pass.extent_failed(position)) any_failed = 1;
        if (pass.window.size() > 0 && !pass.status_sent)
          fail($sformatf("pass %0d completed before its status word was sent", pass.number));
        if (pass.status_value != 0) begin
          if (status != CLEAN_REWRITE_FAILED && !(any_failed && status == CLEAN_CRC_ERRORS))
            fail($sformatf("pass %0d: rewrite failed but status is %0d", pass.number, status));
        end else if (any_failed) begin
          if (status != CLEAN_CRC_ERRORS) fail($sformatf("pass %0d: CRC errors but status is %0d", pass.number, status));
        end else if (status != CLEAN_DONE) begin
          fail($sformatf("pass %0d band 0x%04h: status %0d, expected 0", pass.number, pass.band, status));
        end
      end

      // Check the retired count against every order the retirements may have taken
      lowest = pass.retired_seen;
      highest = pass.retired_seen + pass.ambiguous;
      for (int position = 0; pass.status_value == 0 && position < pass.window.size(); position++) begin
        bit [8:0] slot;
        bit contested;
        slot = pass.window.slots[position];
        if (retire_owner[pass.bank][slot] != pass) continue;
        contested = 0;
        foreach (bank_queue[pass.bank][index]) begin
          bank_op op;
          op = bank_queue[pass.bank][index];
          if (op.kind == OPCODE_COMMIT && slot_of(op.band, op.sector[15:10]) == slot) contested = 1;
        end
        if (contested) highest++;
        else begin
          lowest++;
          highest++;
        end
      end
      if (retired_count < lowest || retired_count > highest)
        fail($sformatf("pass %0d band 0x%04h: %0d extents retired, expected %0d to %0d", pass.number, pass.band,
                       retired_count, lowest, highest));
    endfunction


    function void start_pending();
      if (absent(running) && !absent(pending) && !wait_resume) begin
        running = pending;
        pending = null;
        start_pass(running);
      end
    endfunction

    // Take one whole completion from bm_cpl
    function void complete(bit [63:0] beats[$], realtime now);
      bit [63:0] header;
      header = beats[0];
      completion_count++;
      if (header[63]) begin
        fail($sformatf("completion starts with extent beat %016h", header));
        return;
      end
      for (int position = 1; position < beats.size(); position++) begin
        if (beats[position][63:62] != 2'b10) fail($sformatf("completion%s has a bad extent beat", beats_text(beats)));
      end
      case (header[62:60])
        KIND_COMMIT: begin
          if (header[57:54] == 0) complete_bank(beats);
          else complete_free(beats);
        end
        KIND_LOOKUP: complete_bank(beats);
        KIND_CLEAN: begin
          if (header[57:54] == CLEAN_BUSY) complete_free(beats);
          else if (beats.size() != 1) fail($sformatf("CLEAN completion%s has extent beats", beats_text(beats)));
          else complete_pass(header, now);
        end
        KIND_CONFIG: complete_free(beats);
        default: fail($sformatf("completion %016h has an unknown kind", header));
      endcase
    endfunction

    // Report passes whose window never settled
    function void final_check();
      foreach (passes[number]) begin
        if (passes[number].judgement_due)
          fail($sformatf("pass %0d band 0x%04h completed but its window never settled", passes[number].number,
                         passes[number].band));
      end
    endfunction

  endclass

endpackage
