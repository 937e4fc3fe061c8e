// CRC-32 word step

module mce_crc32 (
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Shift in the word least significant bit first
  always_comb begin
    crc_next = crc ^ data;
    for (int i = 0; i < 32; i++) begin
      crc_next = {1'b0, crc_next[31:1]} ^ (POLYNOMIAL & {32{crc_next[0]}});
    end
  end

endmodule
