module sru_check_enable (
  input  wire clk,
  input  wire reset_n,
  output wire enabled
);

  reg [15:0] state;

  // Assertions wait until the logic has been through a reset. A simulation from a random or
  // all-ones start runs a few cycles before the reset reaches the logic, and those cycles hold
  // no meaningful state. The pattern keeps a random start from enabling the checks by chance.
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= 16'h0000;
    end else if (state == 16'h0000) begin
      state <= 16'h5a3c;
    end
  end

  assign enabled = reset_n && (state == 16'h5a3c);

endmodule
