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
  input  wire         tx_row_aligned,

  output wire         rx_out_valid,
  output wire         rx_out_error,
  output wire [239:0] rx_out_flit,
  output wire         rx_align_marker,
  output wire [7:0]   rx_align_mask,
  output wire [7:0]   rx_align_own,
  output wire         rx_align_own_valid,
  output wire [15:0]  rx_align_seq,
  output wire         rx_align_far_aligned,
  output wire         rx_align_missed,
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

  wire         stage_send_full;
  wire         stage_move_full;
  wire [127:0] stage_send_word;
  wire [127:0] stage_move_word;
  wire         move_high;
  wire         move_done;
  wire         fifo_empty;
  wire [127:0] fifo_word;
  wire         read_advance;
  wire         bypass_first;
  wire         bypass_second;
  wire [127:0] skew_write_data;
  wire         skew_write_marker;
  wire         overrun;
  wire         marker_missed;
  wire         crc_failed;

  // scan chains are stitched in the layout
  assign scan_out = 5'd0;

  // transmit
  sru_tx_staging u_tx_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_valid    (tx_in_valid),
    .load_flit     (tx_in_flit),
    .bypass_first  (bypass_first),
    .bypass_second (bypass_second),
    .move_high     (move_high),
    .move_done     (move_done),
    .send_full     (stage_send_full),
    .move_full     (stage_move_full),
    .send_word     (stage_send_word),
    .move_word     (stage_move_word)
  );

  sru_tx_fifo u_tx_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .move_full    (stage_move_full),
    .move_restart (bypass_first),
    .move_word    (stage_move_word),
    .move_high    (move_high),
    .move_done    (move_done),
    .read_advance (read_advance),
    .fifo_empty   (fifo_empty),
    .read_data    (fifo_word)
  );

  sru_tx_framer u_tx_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_start        (tx_row_start),
    .row_kind         (tx_row_kind),
    .row_mask         (tx_row_mask),
    .row_own          (tx_row_own),
    .row_seq          (tx_row_seq),
    .row_aligned      (tx_row_aligned),
    .fifo_empty       (fifo_empty),
    .fifo_word        (fifo_word),
    .stage_send_full  (stage_send_full),
    .stage_word       (stage_send_word),
    .read_advance     (read_advance),
    .bypass_first     (bypass_first),
    .bypass_second    (bypass_second),
    .phy_valid        (phy_tx_valid),
    .phy_data         (phy_tx_data)
  );

  // receive
  sru_rx_deframer u_rx_deframer (
    .clk               (clk),
    .rst_n             (rst_n),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_data       (phy_rx_data),
    .overrun           (overrun),
    .align_marker      (rx_align_marker),
    .align_mask        (rx_align_mask),
    .align_own         (rx_align_own),
    .align_own_valid   (rx_align_own_valid),
    .align_seq         (rx_align_seq),
    .align_far_aligned (rx_align_far_aligned),
    .align_missed      (rx_align_missed),
    .align_error       (rx_align_error),
    .write_data        (skew_write_data),
    .write_marker      (skew_write_marker),
    .marker_missed     (marker_missed),
    .crc_failed        (crc_failed)
  );

  sru_skew_buffer u_skew_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_data   (skew_write_data),
    .write_marker (skew_write_marker),
    .align_run    (rx_align_run),
    .out_valid    (rx_out_valid),
    .out_error    (rx_out_error),
    .out_flit     (rx_out_flit),
    .overrun      (overrun)
  );

  // ring registers
  sru_module_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .crc_failed      (crc_failed),
    .marker_detected (rx_align_marker),
    .marker_missed   (marker_missed),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

endmodule
