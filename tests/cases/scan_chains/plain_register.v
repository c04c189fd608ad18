module plain_register (clk, scan_en, scan_in, scan_out, data, status);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data;
  output status;

  wire core;
  wire synchronized;
  wire refused;

  SDFHx1_ASAP7_75t_R u_core (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(core));
  BUFx2_ASAP7_75t_R u_out (.A(core), .Y(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_data_sync.stage_1  (.CLK(clk), .D(data), .QN(synchronized));
  DFFHQNx1_ASAP7_75t_R \u_mask_control.mask_refused  (.CLK(clk), .D(synchronized), .QN(refused));
  INVx1_ASAP7_75t_R u_status (.A(refused), .Y(status));
endmodule
