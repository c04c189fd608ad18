module sru_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= reset_in_n;
    stage_2 <= stage_1;
  end

  // test mode hands the reset pin straight to the logic
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
