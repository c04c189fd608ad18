module unknown_cell (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  MYSTERYx1_ASAP7_75t_R u_odd (.A(a));
endmodule
