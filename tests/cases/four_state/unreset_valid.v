module unreset_valid (clk, rst_n, ring_clk, ring_rst_n, data, phy_tx_valid, ring_out_valid);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input data;
  output phy_tx_valid;
  output ring_out_valid;

  wire ring_next;
  wire ring_state;

  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(phy_tx_valid), .QN(phy_tx_valid));
  NAND2xp5_ASAP7_75t_R u_ring_reset (.A(ring_rst_n), .B(data), .Y(ring_next));
  DFFHQNx1_ASAP7_75t_R u_ring (.CLK(ring_clk), .D(ring_next), .QN(ring_state));
  INVx1_ASAP7_75t_R u_ring_out (.A(ring_state), .Y(ring_out_valid));
endmodule
