module sru_scrambler (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         restart,
  output reg  [127:0] keystream
);

  localparam [30:0] SEED = {31{1'b1}};

  reg  [30:0]  state;
  wire [158:0] next_sequence;
  wire [158:0] seed_sequence;

  // b[n] = b[n-28] ^ b[n-31], extended from 31 bits to one beat plus the next state
  function [158:0] extend;
    input [30:0] start;
    integer n;
    begin
      extend = {159{1'b0}};
      extend[30:0] = start;
      for (n = 31; n < 159; n = n + 1) begin
        extend[n] = extend[n-28] ^ extend[n-31];
      end
    end
  endfunction

  assign next_sequence = extend(state);
  assign seed_sequence = extend(SEED);

  // keystream of the coming beat, computed a cycle ahead from the state
  always @(posedge clk) begin
    if (!reset_n || restart) begin
      keystream <= seed_sequence[127:0];
      state <= seed_sequence[158:128];
    end else begin
      keystream <= next_sequence[127:0];
      state <= next_sequence[158:128];
    end
  end

endmodule
