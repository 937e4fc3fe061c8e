// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int misses [CHAINS];
  int longest;
  int failures;

  mce dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .chan_clk        (1'b0),
    .chan_rst_n      (1'b1),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bm_cmd_valid    (1'b0),
    .bm_cmd_ready    (),
    .bm_cmd_data     (64'd0),
    .bm_cpl_valid    (),
    .bm_cpl_ready    (1'b0),
    .bm_cpl_data     (),
    .bm_req_valid    (),
    .bm_req_ready    (1'b0),
    .bm_req_data     (),
    .bm_fetch_tvalid (1'b0),
    .bm_fetch_tready (),
    .bm_fetch_tdata  (32'd0),
    .bm_fetch_tlast  (1'b0),
    .bm_img_tvalid   (),
    .bm_img_tready   (1'b0),
    .bm_img_tdata    (),
    .bm_img_tlast    (),
    .fmt_rd_valid    (1'b0),
    .fmt_rd_ready    (),
    .fmt_rd_data     (32'd0),
    .fmt_wr_valid    (),
    .fmt_wr_ready    (1'b0),
    .fmt_wr_data     (),
    .fmt_wr_last     (),
    .fmt_abort       ()
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // Give the 0011 pattern bit of a shift cycle
  function automatic logic pattern(int cycle);
    return (cycle % 4) >= 2;
  endfunction

  initial begin
    // Read the chain lengths of the stitch report
    longest = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), expected_length[k])) begin
        $display("scan_shift: FAIL no length given for chain %0d", k);
        $fatal(1, "scan_shift: missing chain length");
      end
      if (expected_length[k] > longest) longest = expected_length[k];
      measured_length[k] = -1;
      misses[k] = 0;
    end
    $display("scan_shift: shifting %0d chains, the longest %0d flops", CHAINS, longest);

    // Flush zeros through every chain
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      @(negedge scan_clk);
      scan_in = '0;
    end
    @(negedge scan_clk);
    for (int k = 0; k < CHAINS; k++) begin
      if (scan_out[k] !== 1'b0) begin
        $display("scan_shift: FAIL chain %0d holds %b at scan_out after %0d cycles of zeros",
                 k, scan_out[k], longest + 8);
        failures++;
      end
    end
    $display("scan_shift: flushed with %0d cycles of zeros", longest + 8);

    // Shift the pattern and compare every scan_out bit of every cycle
    for (int cycle = 0; cycle < longest + 32; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int entered = cycle - expected_length[k] + 1;
        automatic logic expected = entered < 0 ? 1'b0 : pattern(entered);
        if (measured_length[k] < 0 && scan_out[k] === 1'b1) measured_length[k] = cycle - 1;
        if (scan_out[k] !== expected) begin
          if (misses[k] < 4) begin
            $display("scan_shift: FAIL chain %0d cycle %0d: scan_out %b, expected %b",
                     k, cycle, scan_out[k], expected);
          end
          misses[k]++;
        end
      end
      if (cycle % 256 == 255) $display("scan_shift: %0d pattern cycles shifted", cycle + 1);
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (misses[k] != 0 || measured_length[k] != expected_length[k]) failures++;
      $display("scan_shift: %s chain %0d: %0d flops expected, %0d measured, %0d of %0d bits wrong",
               (misses[k] == 0 && measured_length[k] == expected_length[k]) ? "PASS" : "FAIL",
               k, expected_length[k], measured_length[k], misses[k], longest + 32);
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL with %0d chain or flush misses", failures);
      $fatal(1, "scan_shift: chains do not shift");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
