module sru_module (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,

  input  wire         tx_in_valid,
  input  wire [239:0] tx_in_flit,
  input  wire         tx_row_start,
  input  wire [1:0]   tx_row_kind,
  input  wire [7:0]   tx_row_mask,
  input  wire [7:0]   tx_row_own,
  input  wire [15:0]  tx_row_seq,

  output wire         rx_out_valid,
  output wire         rx_out_error,
  output wire [239:0] rx_out_flit,
  output wire         rx_align_marker,
  output wire [7:0]   rx_align_mask,
  output wire [7:0]   rx_align_own,
  output wire         rx_align_own_valid,
  output wire         rx_align_error,
  input  wire         rx_align_run,

  output wire         phy_tx_valid,
  output wire [127:0] phy_tx_data,
  input  wire         phy_rx_valid,
  input  wire [127:0] phy_rx_data,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [47:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [47:0]  ring_out_data
);

endmodule
