module sru_top #(
  parameter NUM_MODULES = 6
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     ring_clk,
  input  wire                     ring_rst_n,
  input  wire                     scan_en,
  input  wire                     test_mode,
  input  wire [9:0]               scan_in,
  output wire [9:0]               scan_out,

  input  wire [2:0]               fab_tx_valid,
  input  wire [767:0]             fab_tx_flit,
  output wire                     fab_tx_ready,
  output wire [1:0]               fab_tx_credit,

  output wire [2:0]               fab_rx_valid,
  output wire [767:0]             fab_rx_flit,
  output wire [2:0]               fab_rx_error,

  output wire [NUM_MODULES-1:0]     phy_tx_valid,
  output wire [128*NUM_MODULES-1:0] phy_tx_data,
  input  wire [NUM_MODULES-1:0]     phy_rx_valid,
  input  wire [128*NUM_MODULES-1:0] phy_rx_data,

  input  wire                     ring_in_valid,
  input  wire [47:0]              ring_in_data,
  output wire                     ring_out_valid,
  output wire [47:0]              ring_out_data
);

endmodule
