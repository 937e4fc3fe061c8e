// Reset synchronizer

module mce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The port drives the reset in scan mode, so that a 0 shifted through the
  // second stage never resets the domain.
  assign rst_n_sync = scan_mode ? rst_n : stage2_q;

endmodule
