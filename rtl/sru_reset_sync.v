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

  // Test mode hands the reset pin straight to the logic. The bypass is a
  // gate of its own that synthesis keeps: folded into one gate with the last
  // stage as a select, the raw reset took a redundant term and stayed joined
  // to the reset registers with test mode off.
  (* keep *) wire bypass_n = test_mode & reset_in_n;
  assign reset_out_n = bypass_n | (!test_mode & stage_2);

endmodule
