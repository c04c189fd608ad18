module sru_top_reset #(
  parameter NUM_MODULES = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   ring_clk,
  input  wire                   ring_rst_n,
  input  wire                   test_mode,
  output reg  [NUM_MODULES-1:0] module_reset_n,
  output reg  [3:0]             top_reset_n,
  output reg  [NUM_MODULES-1:0] module_ring_reset_n,
  output reg                    top_ring_reset_n
);

  wire core_synchronized_n;
  wire ring_synchronized_n;
  reg  core_centre_n;

  // core reset
  sru_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_synchronized_n)
  );

  // One register at the strip centre and one beside each destination, so
  // every partition and the top leave reset at the same edge. The top's own
  // logic takes four copies: transmit, receive, merge and ring crossings.
  always @(posedge clk) begin
    core_centre_n <= core_synchronized_n;
    module_reset_n <= {NUM_MODULES{core_centre_n}};
    top_reset_n <= {4{core_centre_n}};
  end

  // ring reset
  sru_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_synchronized_n)
  );

  always @(posedge ring_clk) begin
    module_ring_reset_n <= {NUM_MODULES{ring_synchronized_n}};
    top_ring_reset_n <= ring_synchronized_n;
  end

endmodule
