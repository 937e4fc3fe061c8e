// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 4.1665;
  localparam real CHAN_HALF_PERIOD = 5.0;
  localparam real RESET_NS = 200.0;
  localparam int SWEEP_TIMEOUT = 2000;
  localparam int COMPLETION_TIMEOUT = 50;

  localparam logic [15:0] BAND = 16'h0a5e;
  localparam logic [15:0] FIRST_SECTOR = 16'h1c40;
  localparam logic [7:0]  LENGTH_LESS_ONE = 8'd15;
  localparam logic [21:0] CACHE_ADDRESS = 22'h2b3c1;

  logic        core_clk = 1'b0;
  logic        chan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        chan_rst_n = 1'b0;
  logic        bm_cmd_valid = 1'b0;
  logic [63:0] bm_cmd_data = '0;
  logic        bm_cpl_ready = 1'b1;
  logic        bm_req_ready = 1'b1;
  logic        bm_img_tready = 1'b1;
  logic        fmt_wr_ready = 1'b1;

  wire         bm_cmd_ready;
  wire         bm_cpl_valid;
  wire  [63:0] bm_cpl_data;
  wire         bm_req_valid;
  wire  [63:0] bm_req_data;
  wire         bm_fetch_tready;
  wire         bm_img_tvalid;
  wire  [31:0] bm_img_tdata;
  wire         bm_img_tlast;
  wire         fmt_rd_ready;
  wire         fmt_wr_valid;
  wire  [31:0] fmt_wr_data;
  wire         fmt_wr_last;
  wire         fmt_abort;
  wire  [7:0]  scan_out;

  logic checking = 1'b0;
  int   unknowns = 0;
  int   failures = 0;
  int   checked_cycles = 0;

  mce dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .chan_clk        (chan_clk),
    .chan_rst_n      (chan_rst_n),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .bm_cmd_valid    (bm_cmd_valid),
    .bm_cmd_ready    (bm_cmd_ready),
    .bm_cmd_data     (bm_cmd_data),
    .bm_cpl_valid    (bm_cpl_valid),
    .bm_cpl_ready    (bm_cpl_ready),
    .bm_cpl_data     (bm_cpl_data),
    .bm_req_valid    (bm_req_valid),
    .bm_req_ready    (bm_req_ready),
    .bm_req_data     (bm_req_data),
    .bm_fetch_tvalid (1'b0),
    .bm_fetch_tready (bm_fetch_tready),
    .bm_fetch_tdata  (32'd0),
    .bm_fetch_tlast  (1'b0),
    .bm_img_tvalid   (bm_img_tvalid),
    .bm_img_tready   (bm_img_tready),
    .bm_img_tdata    (bm_img_tdata),
    .bm_img_tlast    (bm_img_tlast),
    .fmt_rd_valid    (1'b0),
    .fmt_rd_ready    (fmt_rd_ready),
    .fmt_rd_data     (32'd0),
    .fmt_wr_valid    (fmt_wr_valid),
    .fmt_wr_ready    (fmt_wr_ready),
    .fmt_wr_data     (fmt_wr_data),
    .fmt_wr_last     (fmt_wr_last),
    .fmt_abort       (fmt_abort)
  );

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(CHAN_HALF_PERIOD) chan_clk = ~chan_clk;

  // Check the core side's control outputs in every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({bm_cmd_ready, bm_cpl_valid, bm_req_valid, bm_fetch_tready, bm_img_tvalid, bm_img_tlast, scan_out})) begin
        if (unknowns < 8) begin
          $display("four_state: FAIL at %0t: bm_cmd_ready %b bm_cpl_valid %b bm_req_valid %b bm_fetch_tready %b bm_img_tvalid %b bm_img_tlast %b scan_out %b",
                   $realtime, bm_cmd_ready, bm_cpl_valid, bm_req_valid, bm_fetch_tready, bm_img_tvalid, bm_img_tlast, scan_out);
        end
        unknowns++;
      end
      if (bm_cpl_valid === 1'b1 && $isunknown(bm_cpl_data)) begin
        $display("four_state: FAIL at %0t: completion beat %h has unknown bits", $realtime, bm_cpl_data);
        unknowns++;
      end
      if (bm_req_valid === 1'b1 && $isunknown(bm_req_data)) begin
        $display("four_state: FAIL at %0t: request %h has unknown bits", $realtime, bm_req_data);
        unknowns++;
      end
    end
  end

  // Check the formatter side's control outputs in every channel cycle
  always @(negedge chan_clk) begin
    if (checking && $isunknown({fmt_rd_ready, fmt_wr_valid, fmt_wr_last, fmt_abort})) begin
      if (unknowns < 8) begin
        $display("four_state: FAIL at %0t: fmt_rd_ready %b fmt_wr_valid %b fmt_wr_last %b fmt_abort %b",
                 $realtime, fmt_rd_ready, fmt_wr_valid, fmt_wr_last, fmt_abort);
      end
      unknowns++;
    end
  end

  // Report requests as they leave
  always @(negedge core_clk) begin
    if (bm_req_valid === 1'b1 && bm_req_ready) begin
      $display("four_state: request %h at %0t", bm_req_data, $realtime);
    end
  end

  // Take one completion and return its header and last extent beat
  //
  // Outputs change only after a rising edge and bm_cpl_ready stays high, so a
  // beat is sampled in the middle of each cycle in which bm_cpl_valid is high.
  task automatic take_completion(input string name, output logic [63:0] header, output logic [63:0] extent, output int beats);
    int waited = 0;
    beats = 0;
    extent = 'x;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > COMPLETION_TIMEOUT) begin
        $display("four_state: FAIL no %s completion within %0d cycles", name, COMPLETION_TIMEOUT);
        $fatal(1, "four_state: completion missing");
      end
    end while (!(bm_cpl_valid === 1'b1));
    header = bm_cpl_data;
    $display("four_state: %s completion header %h after %0d cycles", name, header, waited);
    while (beats < header[59:58]) begin
      @(negedge core_clk);
      if (bm_cpl_valid === 1'b1) begin
        extent = bm_cpl_data;
        beats++;
        $display("four_state: %s extent beat %h", name, extent);
      end
    end
  endtask

  // Offer a descriptor until the edge that accepts it
  task automatic send_descriptor(input logic [63:0] descriptor, output int waited);
    waited = 0;
    @(negedge core_clk);
    bm_cmd_data = descriptor;
    bm_cmd_valid = 1'b1;
    while (!(bm_cmd_ready === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > SWEEP_TIMEOUT) begin
        $display("four_state: FAIL bm_cmd_ready not high within %0d cycles", SWEEP_TIMEOUT);
        $fatal(1, "four_state: descriptor not accepted");
      end
    end
    @(negedge core_clk);
    bm_cmd_valid = 1'b0;
    bm_cmd_data = '0;
  endtask

  // Compare one field, failing on a difference or an unknown bit
  task automatic expect_field(input string name, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("four_state: FAIL %s is %h, expected %h", name, seen, wanted);
      failures++;
    end
  endtask

  initial begin
    logic [63:0] header;
    logic [63:0] extent;
    int beats;
    int waited;

    $timeformat(-9, 1, " ns", 0);

    // Hold both resets for their minimum length and more, with both clocks running
    $display("four_state: both resets low for %0.0f ns, SRAMs and registers unknown", RESET_NS);
    #(RESET_NS);
    core_rst_n = 1'b1;
    chan_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0t, control outputs checked from here on", $realtime);

    // Offer a commit from the release on, so that it is accepted in the first cycle of bm_cmd_ready
    send_descriptor({2'd0, BAND, FIRST_SECTOR, LENGTH_LESS_ONE, CACHE_ADDRESS}, waited);
    $display("four_state: sweep done, commit accepted in the first ready cycle, %0d cycles after the release", waited);

    // Check the commit's completion
    take_completion("commit", header, extent, beats);
    expect_field("commit header bit 63", header[63], 1'b0);
    expect_field("commit kind", header[62:60], 3'd0);
    expect_field("commit extent beats", header[59:58], 2'd0);
    expect_field("commit status", header[57:54], 4'd0);
    expect_field("commit band", header[53:38], BAND);
    expect_field("commit sector", header[37:22], FIRST_SECTOR);
    expect_field("commit sequence tag", header[21:12], 10'd0);
    expect_field("commit low bits", header[11:0], 12'd0);

    // Look up the committed sector, which must return the new extent
    send_descriptor({2'd1, BAND, FIRST_SECTOR + 16'd3, 30'd0}, waited);
    take_completion("lookup", header, extent, beats);
    expect_field("lookup kind", header[62:60], 3'd1);
    expect_field("lookup status", header[57:54], 4'd1);
    expect_field("lookup extent beats", header[59:58], 2'd1);
    expect_field("lookup sequence tag", header[21:12], 10'd0);
    expect_field("lookup extent marker", extent[63:62], 2'b10);
    expect_field("lookup extent band", extent[61:46], BAND);
    expect_field("lookup extent first sector", extent[45:30], FIRST_SECTOR);
    expect_field("lookup extent length", extent[29:22], LENGTH_LESS_ONE);
    expect_field("lookup extent address", extent[21:0], CACHE_ADDRESS);

    // Run on a while with the block idle
    repeat (64) @(posedge core_clk);
    if (unknowns != 0 || failures != 0) begin
      $display("four_state: FAIL %0d unknown samples, %0d wrong fields", unknowns, failures);
      $fatal(1, "four_state: failed");
    end
    $display("four_state: PASS no unknown control output in %0d core cycles after the release", checked_cycles);
    $finish;
  end

endmodule
