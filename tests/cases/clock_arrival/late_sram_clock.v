module late_sram_clock (clk, data, read_data);
  input clk;
  input data;
  output read_data;

  wire write_enable;
  wire write_address;
  wire write_data;
  wire read_enable;
  wire read_address;
  wire write_clock_1;
  wire write_clock_2;
  wire write_clock_3;
  wire write_clock_4;
  wire write_clock_5;
  wire write_clock_6;
  wire [63:0] words;

  DFFHQNx1_ASAP7_75t_R u_write_enable (.CLK(clk), .D(data), .QN(write_enable));
  DFFHQNx1_ASAP7_75t_R u_write_address (.CLK(clk), .D(data), .QN(write_address));
  DFFHQNx1_ASAP7_75t_R u_write_data (.CLK(clk), .D(data), .QN(write_data));
  DFFHQNx1_ASAP7_75t_R u_read_enable (.CLK(clk), .D(data), .QN(read_enable));
  DFFHQNx1_ASAP7_75t_R u_read_address (.CLK(clk), .D(data), .QN(read_address));
  DFFHQNx1_ASAP7_75t_R u_read_data (.CLK(clk), .D(words[0]), .QN(read_data));

  BUFx2_ASAP7_75t_R u_write_clock_1 (.A(clk), .Y(write_clock_1));
  BUFx2_ASAP7_75t_R u_write_clock_2 (.A(write_clock_1), .Y(write_clock_2));
  BUFx2_ASAP7_75t_R u_write_clock_3 (.A(write_clock_2), .Y(write_clock_3));
  BUFx2_ASAP7_75t_R u_write_clock_4 (.A(write_clock_3), .Y(write_clock_4));
  BUFx2_ASAP7_75t_R u_write_clock_5 (.A(write_clock_4), .Y(write_clock_5));
  BUFx2_ASAP7_75t_R u_write_clock_6 (.A(write_clock_5), .Y(write_clock_6));

  fakeregfile_128x64 u_memory (
    .rclk(clk),
    .wclk(write_clock_6),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in({6'b0, read_address}),
    .waddr_in({6'b0, write_address}),
    .wdata_in({63'b0, write_data}),
    .wmask_in({64{1'b1}}),
    .rdata_out(words)
  );
endmodule
