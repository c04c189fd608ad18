module sru_crc16 (
  input  wire [239:0] data,
  output reg  [15:0]  crc
);

  `include "sru_params.vh"

  integer bit_index;
  reg     feedback;

  // serial definition, bit 239 first; synthesis flattens it into an xor tree
  always @* begin
    crc = CRC_INIT;
    feedback = 1'b0;
    for (bit_index = DATA_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
      feedback = crc[15] ^ data[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
    end
  end

endmodule
