// Sort window

module mce_sort_window #(
  parameter int SORT_DEPTH = 26
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        insert_valid,
  input  logic [15:0] insert_first,
  input  logic [9:0]  insert_last,
  input  logic [21:0] insert_address,
  input  logic [9:0]  insert_sequence,
  output logic        overflow,
  output logic [5:0]  count,
  output logic [15:0] head_first,

  input  logic [5:0]  lookup_index,
  output logic [15:0] lookup_first,
  output logic [15:0] lookup_last,

  input  logic [5:0]  read_index,
  output logic [15:0] read_first,
  output logic [9:0]  read_last,
  output logic [21:0] read_address,
  output logic [9:0]  read_sequence
);

  if ((SORT_DEPTH < 16) || (SORT_DEPTH > 48)) begin : g_depth_check
    $error("SORT_DEPTH must lie between 16 and 48");
  end

  logic [SORT_DEPTH-1:0] occupied_q;
  logic [15:0]           first_q    [SORT_DEPTH];
  logic [9:0]            last_q     [SORT_DEPTH];
  logic [21:0]           address_q  [SORT_DEPTH];
  logic [9:0]            sequence_q [SORT_DEPTH];
  logic [5:0]            count_q;
  logic [SORT_DEPTH-1:0] below;
  logic                  full;

  // Compare every entry with the new extent
  //
  // Entries stay sorted and packed from entry 0, so the entries below the new
  // extent form a prefix. The new extent goes just after that prefix and the
  // rest move up by one. A full window drops its highest extent, which may be
  // the new one.
  assign full     = occupied_q[SORT_DEPTH-1];
  assign overflow = insert_valid & full;

  for (genvar i = 0; i < SORT_DEPTH; i++) begin : g_entry
    logic        take_new;
    logic [15:0] lower_first;
    logic [9:0]  lower_last;
    logic [21:0] lower_address;
    logic [9:0]  lower_sequence;

    assign below[i] = occupied_q[i] & (first_q[i] < insert_first);

    if (i == 0) begin : g_bottom
      assign take_new       = 1'b1;
      assign lower_first    = '0;
      assign lower_last     = '0;
      assign lower_address  = '0;
      assign lower_sequence = '0;
    end else begin : g_upper
      assign take_new       = below[i-1];
      assign lower_first    = first_q[i-1];
      assign lower_last     = last_q[i-1];
      assign lower_address  = address_q[i-1];
      assign lower_sequence = sequence_q[i-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q[i]    <= '0;
        last_q[i]     <= '0;
        address_q[i]  <= '0;
        sequence_q[i] <= '0;
      end else if (insert_valid & ~below[i]) begin
        first_q[i]    <= take_new ? insert_first : lower_first;
        last_q[i]     <= take_new ? insert_last : lower_last;
        address_q[i]  <= take_new ? insert_address : lower_address;
        sequence_q[i] <= take_new ? insert_sequence : lower_sequence;
      end
    end
  end

  // Count the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= '0;
      count_q    <= '0;
    end else if (clear) begin
      occupied_q <= '0;
      count_q    <= '0;
    end else if (insert_valid & ~full) begin
      occupied_q <= {occupied_q[SORT_DEPTH-2:0], 1'b1};
      count_q    <= count_q + 6'd1;
    end
  end

  assign count      = count_q;
  assign head_first = first_q[0];

  // Read an entry for the merge
  always_comb begin
    lookup_first = '0;
    lookup_last  = '0;
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (lookup_index == 6'(i)) begin
        lookup_first = first_q[i];
        lookup_last  = {first_q[i][15:10], last_q[i]};
      end
    end
  end

  // Read an entry for the requests and retirement
  always_comb begin
    read_first    = '0;
    read_last     = '0;
    read_address  = '0;
    read_sequence = '0;
    for (int i = 0; i < SORT_DEPTH; i++) begin
      if (read_index == 6'(i)) begin
        read_first    = first_q[i];
        read_last     = last_q[i];
        read_address  = address_q[i];
        read_sequence = sequence_q[i];
      end
    end
  end

endmodule
