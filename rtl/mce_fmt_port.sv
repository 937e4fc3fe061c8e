// Formatter port

module mce_fmt_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        fmt_rd_valid,
  output logic        fmt_rd_ready,
  input  logic [31:0] fmt_rd_data,
  output logic        fmt_wr_valid,
  input  logic        fmt_wr_ready,
  output logic [31:0] fmt_wr_data,
  output logic        fmt_wr_last,
  output logic        fmt_abort,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data
);

  logic        port_rst_n;
  logic        abort_q;
  logic [9:0]  word_count_q;
  logic [4:0]  quiet_count_q;
  logic [2:0]  start_count_q;
  logic        streaming_q;
  logic        write_ready;
  logic        tx_accept;
  logic [32:0] write_beat;

  // Hold the port registers in reset during a flush
  //
  // The flush comes from a synchronizer register and is forced low in scan
  // mode, so this reset is glitch free and shifting never asserts it.
  assign port_rst_n = rst_n & ~flush;

  // Raise abort in reset and flush
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      abort_q <= 1'b1;
    end else begin
      abort_q <= 1'b0;
    end
  end

  assign fmt_abort = abort_q;

  // Register the band read
  mce_skid #(
    .WIDTH (32)
  ) u_read_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (fmt_rd_valid),
    .in_ready  (fmt_rd_ready),
    .in_data   (fmt_rd_data),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  (rx_data)
  );

  // Hold back the rewrite after a quiet spell
  //
  // The latency through both crossings and the merge varies by a clock or
  // two, so the rewrite of a pass starts only once eight words have had time
  // to queue. A formatter that never stalls then gets a word in every clock
  // of the pass.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      quiet_count_q <= '0;
    end else if (tx_valid) begin
      quiet_count_q <= '0;
    end else if (~&quiet_count_q) begin
      quiet_count_q <= quiet_count_q + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      start_count_q <= '0;
      streaming_q   <= 1'b0;
    end else if (&quiet_count_q) begin
      start_count_q <= '0;
      streaming_q   <= 1'b0;
    end else if (tx_valid & ~streaming_q) begin
      start_count_q <= start_count_q + 3'd1;
      streaming_q   <= &start_count_q;
    end
  end

  // Count the rewrite words of each sector
  assign tx_ready  = write_ready & streaming_q;
  assign tx_accept = tx_valid & tx_ready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      word_count_q <= '0;
    end else if (tx_accept) begin
      word_count_q <= word_count_q + 10'd1;
    end
  end

  // Mark the last word of each sector
  assign write_beat = {&word_count_q, tx_data};

  mce_skid #(
    .WIDTH (33)
  ) u_write_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .in_valid  (tx_valid & streaming_q),
    .in_ready  (write_ready),
    .in_data   (write_beat),
    .out_valid (fmt_wr_valid),
    .out_ready (fmt_wr_ready),
    .out_data  ({fmt_wr_last, fmt_wr_data})
  );

endmodule
