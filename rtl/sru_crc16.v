module sru_crc16 (
  input  wire [239:0] data,
  output wire [15:0]  crc
);

  `include "sru_params.vh"

  // serial definition, bit 239 first
  function [15:0] serial_crc;
    input [239:0] message;
    input [15:0]  start;
    integer bit_index;
    reg     feedback;
    begin
      serial_crc = start;
      for (bit_index = DATA_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = serial_crc[15] ^ message[bit_index];
        serial_crc = {serial_crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
      end
    end
  endfunction

  // column i holds the crc bits that payload bit i flips
  function [16*DATA_BITS-1:0] crc_columns;
    input integer payload_bits;
    integer bit_index;
    reg [239:0] single;
    begin
      crc_columns = {16*DATA_BITS{1'b0}};
      for (bit_index = 0; bit_index < payload_bits; bit_index = bit_index + 1) begin
        single = {DATA_BITS{1'b0}};
        single[bit_index] = 1'b1;
        crc_columns[16*bit_index +: 16] = serial_crc(single, 16'h0000);
      end
    end
  endfunction

  localparam [16*DATA_BITS-1:0] COLUMNS = crc_columns(DATA_BITS);
  localparam [15:0] ZERO_CRC = serial_crc({DATA_BITS{1'b0}}, CRC_INIT);

  // one balanced xor per crc bit
  // The serial form leaves a 240 deep chain after synthesis, so each bit is written as a parity.
  genvar crc_bit;
  genvar payload_bit;
  generate
    for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : output_bit
      wire [DATA_BITS-1:0] row;
      for (payload_bit = 0; payload_bit < DATA_BITS; payload_bit = payload_bit + 1) begin : tap
        assign row[payload_bit] = COLUMNS[16*payload_bit + crc_bit] & data[payload_bit];
      end
      assign crc[crc_bit] = ZERO_CRC[crc_bit] ^ (^row);
    end
  endgenerate

endmodule
