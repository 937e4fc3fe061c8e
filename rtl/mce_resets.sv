// Resets and flush requests

module mce_resets (
  input  logic core_clk,
  input  logic chan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic chan_rst_n,
  output logic core_rst_n_sync,
  output logic chan_rst_n_sync,
  output logic core_flush,
  output logic chan_flush
);

  logic core_flush_sync;
  logic chan_flush_sync;

  // Synchronize each reset in its own domain
  mce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  mce_reset_sync u_chan_reset_sync (
    .clk        (chan_clk),
    .rst_n      (chan_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (chan_rst_n_sync)
  );

  // Carry each reset to the other domain as a flush
  //
  // A reset of one side drops that side's FIFO pointers at once. The other
  // side raises its flush within three of its own clocks and clears its
  // pointers on the fourth, which is 67 ns at a 60 MHz chan_clk and 33 ns on
  // core_clk, well inside the 150 ns minimum reset. The side in reset holds
  // its pointer synchronizers at zero until it leaves reset, and the flushing
  // side holds its own pointers at zero until two of its clocks after that,
  // so both sides of both FIFOs start empty and in agreement.
  mce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_flush_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (~chan_rst_n_sync),
    .q     (core_flush_sync)
  );

  mce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_chan_flush_sync (
    .clk   (chan_clk),
    .rst_n (chan_rst_n_sync),
    .d     (~core_rst_n_sync),
    .q     (chan_flush_sync)
  );

  // Hold both flushes low while shifting
  assign core_flush = core_flush_sync & ~scan_mode;
  assign chan_flush = chan_flush_sync & ~scan_mode;

endmodule
