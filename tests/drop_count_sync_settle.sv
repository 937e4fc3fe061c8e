// Two-stage synchronizer with late settling, for the drop count proof

// Let the first stage keep its old value for one edge after its input changes, as a
// metastable first stage that settles to the old value does. It takes the new value
// at the next edge, since a stage settles within one clock period.
module mce_sync #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic settle_late;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic             late_q;
  logic             late;

  assign late = settle_late & ~late_q & (d != stage1_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
      late_q   <= 1'b0;
    end else begin
      stage1_q <= late ? stage1_q : d;
      stage2_q <= stage1_q;
      late_q   <= late;
    end
  end

  assign q = stage2_q;

endmodule
