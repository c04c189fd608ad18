module slow_part (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire state;
  wire [6:0] chain;

  DFFHQNx1_ASAP7_75t_R u_state (.CLK(clk), .D(data_in), .QN(state));
  INVx1_ASAP7_75t_R u_chain_0 (.A(state), .Y(chain[0]));
  INVx1_ASAP7_75t_R u_chain_1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_R u_chain_2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_R u_chain_3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_R u_chain_4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_R u_chain_5 (.A(chain[4]), .Y(chain[5]));
  INVx1_ASAP7_75t_R u_chain_6 (.A(chain[5]), .Y(data_out));
endmodule

module slow_boundary (clk, data, result);
  input clk;
  input data;
  output result;

  wire left;
  wire right;
  wire both;

  slow_part u_left (.clk(clk), .data_in(data), .data_out(left));
  slow_part u_right (.clk(clk), .data_in(left), .data_out(right));
  AND2x2_ASAP7_75t_R u_both (.A(left), .B(right), .Y(both));
  DFFHQNx1_ASAP7_75t_R u_result (.CLK(clk), .D(both), .QN(result));
endmodule
