// CRC-16 (x^16 + x^12 + x^5 + 1) over one lane word or its upper half, most significant bit first.
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  input  logic        upper_half_only,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [15:0] crc_upper;
  logic [15:0] crc_full;

  always_comb begin
    crc_upper = crc_in;
    for (int b = 31; b >= 16; b--) begin
      crc_upper = {crc_upper[14:0], 1'b0} ^ (POLYNOMIAL & {16{crc_upper[15] ^ data[b]}});
    end

    crc_full = crc_upper;
    for (int b = 15; b >= 0; b--) begin
      crc_full = {crc_full[14:0], 1'b0} ^ (POLYNOMIAL & {16{crc_full[15] ^ data[b]}});
    end
  end

  assign crc_out = upper_half_only ? crc_upper : crc_full;

endmodule
