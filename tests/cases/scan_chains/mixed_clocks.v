module mixed_clocks (clk, ring_clk, scan_en, scan_in, scan_out, data);
  input clk;
  input ring_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data;

  wire core;
  wire ring;

  SDFHx1_ASAP7_75t_R u_core (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(core));
  SDFHx1_ASAP7_75t_R u_ring (.CLK(ring_clk), .D(data), .SE(scan_en), .SI(core), .QN(ring));
  BUFx2_ASAP7_75t_R u_out (.A(ring), .Y(scan_out[0]));
endmodule
