module bad_part(clk, phy_rx_valid, phy_rx_data, phy_tx_valid);
  input clk;
  input phy_rx_valid;
  input [1:0] phy_rx_data;
  output phy_tx_valid;
  wire net1;
  wire net2;
  wire net3;
  NAND2xp33_ASAP7_75t_R gate (.A(phy_rx_valid),
    .B(net1),
    .Y(net2));
  HB1xp67_ASAP7_75t_R input1 (.A(phy_rx_data[0]),
    .Y(net1));
  HB1xp67_ASAP7_75t_R input2 (.A(phy_rx_data[1]),
    .Y(net3));
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk),
    .D(net2),
    .QN(phy_tx_valid));
endmodule
