module scan_enable_open (clk, ring_clk, scan_en, test_mode, scan_in, scan_out, data);
  input clk;
  input ring_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;

  wire core_0;
  wire core_1;
  wire core_2;
  wire ring_0;
  wire ring_1;
  wire low;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  SDFHx1_ASAP7_75t_R u_core_0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(core_0));
  SDFHx1_ASAP7_75t_R u_core_1 (.CLK(clk), .D(data), .SE(low), .SI(core_0), .QN(core_1));
  SDFHx1_ASAP7_75t_R u_core_2 (.CLK(clk), .D(data), .SE(scan_en), .SI(core_1), .QN(core_2));
  BUFx2_ASAP7_75t_R u_core_out (.A(core_2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_SL u_ring_0 (.CLK(ring_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(ring_0));
  SDFHx1_ASAP7_75t_L u_ring_1 (.CLK(ring_clk), .D(data), .SE(scan_en), .SI(ring_0), .QN(ring_1));
  INVx1_ASAP7_75t_R u_ring_out (.A(ring_1), .Y(scan_out[1]));
endmodule
