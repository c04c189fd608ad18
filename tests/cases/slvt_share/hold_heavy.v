module hold_heavy (clk, a, y);
  input clk;
  input a;
  output y;

  wire n1;
  wire n2;

  HB1xp67_ASAP7_75t_R hold1 (.A(a), .Y(n1));
  HB1xp67_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
endmodule
