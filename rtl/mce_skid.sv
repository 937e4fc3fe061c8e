// Skid buffer

module mce_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             accept;
  logic             main_free;
  logic             spare_valid_next;

  assign accept    = in_valid & ready_q;
  assign main_free = ~main_valid_q | out_ready;

  // Park a beat that the output cannot take
  assign spare_valid_next = main_free ? 1'b0 : (spare_valid_q | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= spare_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data_q <= '0;
    end else if (accept & ~main_free) begin
      spare_data_q <= in_data;
    end
  end

  // Refill the output register, parked beat first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= spare_valid_q | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data_q <= '0;
    end else if (main_free) begin
      main_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
  end

  // Hold ready low in reset and while a beat is parked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

endmodule
