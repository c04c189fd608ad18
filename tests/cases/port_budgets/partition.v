module case_part (clk, phy_rx_data, rx_out_valid);
  input clk;
  input [0:0] phy_rx_data;
  output rx_out_valid;

  DFFHQNx1_ASAP7_75t_R u_state (.CLK(clk), .D(phy_rx_data[0]), .QN(rx_out_valid));
endmodule
