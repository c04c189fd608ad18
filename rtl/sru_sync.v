module sru_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2;

endmodule
