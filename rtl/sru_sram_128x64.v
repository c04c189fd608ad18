module sru_sram_128x64 (
  input  wire         clk,
  input  wire         read_enable,
  input  wire [6:0]   read_address,
  output wire [127:0] read_data,
  input  wire         write_enable,
  input  wire [6:0]   write_address,
  input  wire [127:0] write_data
);

  fakeregfile_128x64 u_low (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_high (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[127:64])
  );

endmodule
