// Command ingress

module mce_ingress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bm_cmd_valid,
  output logic             bm_cmd_ready,
  input  logic [63:0]      bm_cmd_data,

  output logic             bm_cpl_valid,
  input  logic             bm_cpl_ready,
  output logic [63:0]      bm_cpl_data,

  input  logic [3:0]       sweep_done,
  input  logic [3:0]       dispatch_ready,
  output logic [3:0]       dispatch_valid,
  output logic             dispatch_lookup,
  output logic [8:0]       dispatch_slot,
  output logic [63:0]      dispatch_entry,

  input  logic [3:0]       completion_valid,
  input  logic [3:0]       completion_fresh,
  input  logic [3:0]       completion_last,
  input  logic [3:0][63:0] completion_beat,
  output logic [3:0]       completion_take,

  output logic             clean_valid,
  output logic [15:0]      clean_band,
  output logic [16:0]      clean_band_size,
  input  logic             clean_pending,
  output logic             resume,

  input  logic             pass_completion_valid,
  input  logic [63:0]      pass_completion,
  output logic             pass_completion_take
);

  localparam logic [1:0] OP_COMMIT = 2'd0;
  localparam logic [1:0] OP_LOOKUP = 2'd1;
  localparam logic [1:0] OP_CLEAN  = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_CLEAN  = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  localparam int SOURCES = 6;
  localparam int LOCAL   = 4;
  localparam int PASS    = 5;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  status;
    logic [15:0] band;
    logic [15:0] sector;
    logic [21:0] payload;
  } local_completion_t;

  logic        map_ready_q;
  logic        command_in_valid;
  logic        command_in_ready;
  logic        command_valid;
  logic        command_take;
  logic [63:0] command;

  logic [1:0]  opcode;
  logic [15:0] band;
  logic [15:0] sector;
  logic [7:0]  length;
  logic [21:0] address;
  logic [5:0]  group;
  logic        crosses;
  logic [9:0]  last_sector;
  logic [3:0]  config_register;
  logic [16:0] config_value;
  logic        is_commit;
  logic        is_lookup;
  logic        is_clean;
  logic        is_config;
  logic        band_size_legal;

  logic        to_bank;
  logic        bank_go;
  logic        local_go;
  logic        clean_go;
  logic [9:0]  sequence_q;
  logic [16:0] band_size_q;
  logic        resume_q;

  local_completion_t local_new;
  local_completion_t local_head_q;
  local_completion_t local_tail_q;
  logic [1:0]        local_count_q;
  logic              local_pop;
  logic [63:0]       local_beat;

  logic                   completion_in_valid;
  logic                   completion_in_ready;
  logic [63:0]            completion_in_data;
  logic [SOURCES-1:0]     requests;
  logic [SOURCES-1:0]     grant;
  logic [SOURCES-1:0]     rotate_grant;
  logic                   rotate_found;
  logic [2:0]             last_source_q;
  logic                   lock_valid_q;
  logic [1:0]             lock_bank_q;
  logic [3:0]             fresh;
  logic [1:0]             grant_bank;
  logic [SOURCES-1:0][63:0] source_beat;

  // Open the port once the map is swept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_ready_q <= 1'b0;
    end else begin
      map_ready_q <= &sweep_done;
    end
  end

  // Register the descriptor port
  //
  // Ready is the skid's own register gated by the sweep register, so the port
  // stays closed for the whole sweep and never takes a beat that it shows as
  // refused.
  assign bm_cmd_ready     = command_in_ready & map_ready_q;
  assign command_in_valid = bm_cmd_valid & map_ready_q;

  mce_skid #(
    .WIDTH (64)
  ) u_command_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (command_in_valid),
    .in_ready  (command_in_ready),
    .in_data   (bm_cmd_data),
    .out_valid (command_valid),
    .out_ready (command_take),
    .out_data  (command)
  );

  // Decode the descriptor
  assign opcode          = command[63:62];
  assign band            = command[61:46];
  assign sector          = command[45:30];
  assign length          = command[29:22];
  assign address         = command[21:0];
  assign group           = sector[15:10];
  assign config_register = command[61:58];
  assign config_value    = command[16:0];
  assign is_commit       = command_valid & (opcode == OP_COMMIT);
  assign is_lookup       = command_valid & (opcode == OP_LOOKUP);
  assign is_clean        = command_valid & (opcode == OP_CLEAN);
  assign is_config       = command_valid & (opcode == OP_CONFIG);
  assign band_size_legal = config_value[16] ? (config_value[15:0] == 16'd0) : (config_value[15:0] != 16'd0);

  // Check the commit against its group
  assign {crosses, last_sector} = {1'b0, sector[9:0]} + {3'b000, length};

  // Dispatch one descriptor a cycle
  assign to_bank      = (is_commit & ~crosses) | is_lookup;
  assign bank_go      = to_bank & dispatch_ready[band[1:0]];
  assign local_go     = ((is_commit & crosses) | is_config | (is_clean & clean_pending)) & (local_count_q != 2'd2);
  assign clean_go     = is_clean & ~clean_pending;
  assign command_take = bank_go | local_go | clean_go;

  assign dispatch_valid  = {4{to_bank}} & (4'b0001 << band[1:0]);
  assign dispatch_lookup = is_lookup;
  assign dispatch_slot   = band[10:2] ^ {group, 3'b000};
  assign dispatch_entry  = {1'b1, band[15:11], group, sector[9:0],
                            is_lookup ? sector[9:0] : last_sector,
                            address, sequence_q};

  assign clean_valid     = clean_go;
  assign clean_band      = band;
  assign clean_band_size = band_size_q;

  // Count commit sequence tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (bank_go & is_commit) begin
      sequence_q <= sequence_q + 10'd1;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_size_q <= 17'h10000;
      resume_q    <= 1'b0;
    end else begin
      resume_q <= local_go & is_config & (config_register == 4'd1);
      if (local_go & is_config & (config_register == 4'd0) & band_size_legal) begin
        band_size_q <= config_value;
      end
    end
  end

  assign resume = resume_q;

  // Complete locally what needs no bank
  always_comb begin
    local_new = '0;
    if (is_config) begin
      local_new.kind    = KIND_CONFIG;
      local_new.payload = {config_register, 1'b0, config_value};
      if (config_register > 4'd1) begin
        local_new.status = 2'd1;
      end else if ((config_register == 4'd0) & ~band_size_legal) begin
        local_new.status = 2'd2;
      end
    end else if (is_clean) begin
      local_new.kind   = KIND_CLEAN;
      local_new.status = 2'd2;
      local_new.band   = band;
    end else begin
      local_new.kind   = KIND_COMMIT;
      local_new.status = 2'd1;
      local_new.band   = band;
      local_new.sector = sector;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_head_q  <= '0;
      local_tail_q  <= '0;
      local_count_q <= '0;
    end else begin
      if (local_go & ((local_count_q == 2'd0) | ((local_count_q == 2'd1) & local_pop))) begin
        local_head_q <= local_new;
      end else if (local_pop & (local_count_q == 2'd2)) begin
        local_head_q <= local_tail_q;
      end
      if (local_go & (local_count_q == 2'd1) & ~local_pop) begin
        local_tail_q <= local_new;
      end
      local_count_q <= local_count_q + {1'b0, local_go} - {1'b0, local_pop};
    end
  end

  assign local_beat = {2'b00, local_head_q.kind, 4'b0000, local_head_q.status,
                       local_head_q.band, local_head_q.sector, local_head_q.payload};

  // Choose the next completion beat
  //
  // A started completion keeps the port until its last extent beat. Among
  // new completions the header of a bank request that did not wait goes
  // first, so an uncontended commit leaves at E4 whenever the port is not
  // finishing another completion. At most one such header is offered in a
  // cycle because descriptors are dispatched one a cycle and take a fixed
  // time from dispatch to E4. The other sources take turns.
  assign fresh    = completion_valid & completion_fresh;
  assign requests = {pass_completion_valid, local_count_q != 2'd0, completion_valid & ~completion_fresh};

  always_comb begin
    rotate_grant = '0;
    rotate_found = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      if (!rotate_found && requests[i] && (i > int'(last_source_q))) begin
        rotate_grant[i] = 1'b1;
        rotate_found    = 1'b1;
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (!rotate_found && requests[i]) begin
        rotate_grant[i] = 1'b1;
        rotate_found    = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (completion_in_ready) begin
      if (lock_valid_q) begin
        grant[{1'b0, lock_bank_q}] = 1'b1;
      end else if (|fresh) begin
        grant[3:0] = fresh;
      end else begin
        grant = rotate_grant;
      end
    end
  end

  always_comb begin
    grant_bank = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        grant_bank = 2'(i);
      end
    end
  end

  // Lock the port for extent beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid_q  <= 1'b0;
      lock_bank_q   <= '0;
      last_source_q <= '0;
    end else begin
      if (|grant[3:0]) begin
        lock_valid_q <= ~completion_last[grant_bank];
        lock_bank_q  <= grant_bank;
      end
      if (~lock_valid_q & ~(|fresh) & (|rotate_grant) & completion_in_ready) begin
        for (int i = 0; i < SOURCES; i++) begin
          if (rotate_grant[i]) begin
            last_source_q <= 3'(i);
          end
        end
      end
    end
  end

  assign completion_take      = grant[3:0];
  assign local_pop            = grant[LOCAL];
  assign pass_completion_take = grant[PASS];

  // Merge the beats onto the port
  assign source_beat = {pass_completion, local_beat, completion_beat};

  always_comb begin
    completion_in_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      completion_in_data = completion_in_data | ({64{grant[i]}} & source_beat[i]);
    end
  end

  assign completion_in_valid = |grant;

  mce_skid #(
    .WIDTH (64)
  ) u_completion_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (completion_in_valid),
    .in_ready  (completion_in_ready),
    .in_data   (completion_in_data),
    .out_valid (bm_cpl_valid),
    .out_ready (bm_cpl_ready),
    .out_data  (bm_cpl_data)
  );

endmodule
