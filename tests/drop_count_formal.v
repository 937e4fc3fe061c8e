// Drop count reach, formal harness

module drop_count_formal #(
  parameter SAME_EDGE_WORD    = 0,
  parameter CHECK             = 1,
  parameter CORE_PERIOD_STEPS = 5,
  parameter CHAN_HALF_MIN     = 3,
  parameter CHAN_HALF_MAX     = 5,
  parameter RULE_STEPS        = 30
) (
  input        chan_toggle,
  input        fmt_rd_offer,
  input [31:0] fmt_rd_data,
  input        fmt_wr_ready,
  input        pass_start_offer,
  input        request_offer,
  input [1:0]  request_kind_offer,
  input [15:0] pass_first_sector,
  input [16:0] pass_sector_count,
  input [5:0]  window_count,
  input [15:0] window_first,
  input [15:0] window_last,
  input        tx_ready,
  input        bm_fetch_tvalid,
  input [31:0] bm_fetch_tdata,
  input        bm_fetch_tlast,
  input        bm_img_tready
);

  // A step is one period of the global clock, 1.667 ns by default. core_clk has CORE_PERIOD_STEPS
  // steps, and each half period of chan_clk lasts CHAN_HALF_MIN to CHAN_HALF_MAX steps, chosen anew
  // every time, which covers 60 to 100 MHz with any jitter. Equal bounds give one zone at any phase.
  (* gclk *) reg formal_clock;

  reg       started = 1'b0;
  reg [4:0] core_step = 5'd0;
  reg       chan_clk;
  reg       chan_clk_last;
  reg [4:0] chan_age;

  wire core_clk  = core_step < CORE_PERIOD_STEPS / 2;
  wire chan_flip = (chan_age >= CHAN_HALF_MIN - 1 && chan_toggle) || chan_age == CHAN_HALF_MAX - 1;
  wire rst_n     = started;

  // Start chan_clk at any phase, make both clocks and release the resets after the first step
  always @* begin
    if (!started) begin
      assume (chan_age < CHAN_HALF_MAX && chan_clk == chan_clk_last);
    end
  end

  always @(posedge formal_clock) begin
    started       <= 1'b1;
    core_step     <= core_step == CORE_PERIOD_STEPS - 1 ? 5'd0 : core_step + 5'd1;
    chan_clk_last <= chan_clk;
    if (chan_flip) begin
      chan_clk <= ~chan_clk;
      chan_age <= 5'd0;
    end else begin
      chan_age <= chan_age + 5'd1;
    end
  end

  // Drive each input from a register of its own clock, as the buffer manager and formatter do
  reg       pass_start;
  reg       request_valid;
  reg [1:0] request_kind;
  reg       fmt_rd_valid;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start    <= 1'b0;
      request_valid <= 1'b0;
      request_kind  <= 2'd0;
    end else begin
      pass_start    <= pass_start_offer;
      request_valid <= request_offer;
      request_kind  <= request_kind_offer;
    end
  end

  always @(posedge chan_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_rd_valid <= 1'b0;
    end else begin
      fmt_rd_valid <= fmt_rd_offer;
    end
  end

  // Receive path
  wire fmt_rd_ready;
  wire decrement;
  wire pop_at_load;

  drop_count_probe u_probe (
    .core_clk          (core_clk),
    .chan_clk          (chan_clk),
    .rst_n             (rst_n),
    .fmt_rd_valid      (fmt_rd_valid),
    .fmt_rd_ready      (fmt_rd_ready),
    .fmt_rd_data       (fmt_rd_data),
    .fmt_wr_ready      (fmt_wr_ready),
    .pass_start        (pass_start),
    .request_valid     (request_valid),
    .request_kind      (request_kind),
    .pass_first_sector (pass_first_sector),
    .pass_sector_count (pass_sector_count),
    .window_count      (window_count),
    .window_first      (window_first),
    .window_last       (window_last),
    .tx_ready          (tx_ready),
    .bm_fetch_tvalid   (bm_fetch_tvalid),
    .bm_fetch_tdata    (bm_fetch_tdata),
    .bm_fetch_tlast    (bm_fetch_tlast),
    .bm_img_tready     (bm_img_tready),
    .decrement         (decrement),
    .pop_at_load       (pop_at_load)
  );

  // Find the edges at which a BAND_READ and a word transfer
  //
  // The request and the word are held from the edge before, so the values of the previous
  // step are those that the edge takes.
  reg       band_read_held = 1'b0;
  reg       word_held = 1'b0;
  reg       band_read_seen = 1'b0;
  reg [7:0] band_read_age = 8'd0;

  wire core_rise      = core_step == 5'd0;
  wire chan_rise      = chan_clk && !chan_clk_last;
  wire band_read_edge = started && core_rise && band_read_held;
  wire word_edge      = started && chan_rise && word_held;

  always @(posedge formal_clock) begin
    band_read_held <= request_valid && request_kind == 2'd0;
    word_held      <= fmt_rd_valid && fmt_rd_ready;
    if (band_read_edge) begin
      band_read_seen <= 1'b1;
      band_read_age  <= 8'd1;
    end else if (band_read_age != 8'hFF) begin
      band_read_age <= band_read_age + 8'd1;
    end
  end

  // Keep the port rule: no word from the BAND_READ's edge until 50 ns after it. The age is that
  // of the BAND_READ before this step's, so a BAND_READ in this step excuses no word.
  always @* begin
    if (!SAME_EDGE_WORD) begin
      assume (!(word_edge && band_read_edge));
    end
    assume (!(word_edge && band_read_seen && band_read_age <= RULE_STEPS));
  end

  // Look for a decrement (1) or for a word popped at the loading edge (2)
  always @* begin
    if (CHECK == 1) begin
      cover (decrement);
    end else begin
      cover (pop_at_load);
    end
  end

endmodule
