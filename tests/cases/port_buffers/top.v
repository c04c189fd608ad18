module bad_top(clk, phy_rx_valid, phy_rx_data, phy_tx_valid, other);
  input clk;
  input phy_rx_valid;
  input [1:0] phy_rx_data;
  output phy_tx_valid;
  output other;
  wire spare;
  BUFx2_ASAP7_75t_R tap (.A(phy_rx_data[1]),
    .Y(other));
  bad_part \partition[0].u_module  (.clk(clk),
    .phy_rx_valid(phy_rx_valid),
    .phy_rx_data({phy_rx_data[1],
    phy_rx_data[0]}),
    .phy_tx_valid(phy_tx_valid));
endmodule
