module sru_top #(
  parameter NUM_MODULES = 8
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

  `include "sru_params.vh"

  wire [NUM_MODULES-1:0]      module_reset_n;
  wire [3:0]                  top_reset_n;
  wire [NUM_MODULES-1:0]      module_ring_reset_n;
  wire                        top_ring_reset_n;

  wire [7:0]                  tx_mask_core;
  wire                        tx_mask_loaded;
  wire [7:0]                  next_mask;
  wire [7:0]                  far_mask;
  wire [15:0]                 marker_seq;
  wire                        ready_next;
  wire                        ready;
  wire [7:0]                  mask_in_use;
  wire                        sample_command;
  wire                        marker_command;
  wire [1:0]                  credit;
  wire [3*NUM_MODULES-1:0]    target;

  wire [NUM_MODULES-1:0]      tx_in_valid;
  wire [240*NUM_MODULES-1:0]  tx_in_flit;
  wire [NUM_MODULES-1:0]      tx_row_start;
  wire [2*NUM_MODULES-1:0]    tx_row_kind;
  wire [8*NUM_MODULES-1:0]    tx_row_mask;
  wire [8*NUM_MODULES-1:0]    tx_row_own;
  wire [16*NUM_MODULES-1:0]   tx_row_seq;
  wire [NUM_MODULES-1:0]      tx_row_aligned;

  wire [NUM_MODULES-1:0]      rx_out_valid;
  wire [NUM_MODULES-1:0]      rx_out_error;
  wire [240*NUM_MODULES-1:0]  rx_out_flit;
  wire [NUM_MODULES-1:0]      rx_align_marker;
  wire [8*NUM_MODULES-1:0]    rx_align_mask;
  wire [8*NUM_MODULES-1:0]    rx_align_own;
  wire [NUM_MODULES-1:0]      rx_align_own_valid;
  wire [16*NUM_MODULES-1:0]   rx_align_seq;
  wire [NUM_MODULES-1:0]      rx_align_far_aligned;
  wire [NUM_MODULES-1:0]      rx_align_missed;
  wire [NUM_MODULES-1:0]      rx_align_error;
  wire [NUM_MODULES-1:0]      rx_align_run;

  wire                        read_run;
  wire                        read_marker_row;
  wire                        read_second;
  wire                        row_keep;
  wire [7:0]                  receive_mask;
  wire                        aligned;
  wire [31:0]                 realigns;
  wire [31:0]                 lost_rows;
  wire [31:0]                 status;
  wire                        mask_refused;
  wire                        own_mask_short;
  wire [3*NUM_MODULES-1:0]    merge_select;

  wire [NUM_MODULES:0]        ring_valid;
  wire [48*(NUM_MODULES+1)-1:0] ring_data;
  wire [5*(NUM_MODULES+1)-1:0]  scan_chain;

  // resets
  sru_top_reset #(
    .NUM_MODULES (NUM_MODULES)
  ) u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .module_reset_n      (module_reset_n),
    .top_reset_n         (top_reset_n),
    .module_ring_reset_n (module_ring_reset_n),
    .top_ring_reset_n    (top_ring_reset_n)
  );

  // ring head and the top's registers
  assign status = {far_mask, receive_mask, mask_in_use, 4'd0, own_mask_short, mask_refused, ready, aligned};

  sru_top_ring #(
    .NUM_MODULES (NUM_MODULES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (top_ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[47:0]),
    .clk            (clk),
    .core_reset_n   (top_reset_n[3]),
    .status         (status),
    .realigns       (realigns),
    .lost_rows      (lost_rows),
    .tx_mask_core   (tx_mask_core),
    .tx_mask_loaded (tx_mask_loaded)
  );

  // transmit
  sru_top_mask_control #(
    .NUM_MODULES (NUM_MODULES)
  ) u_mask_control (
    .clk            (clk),
    .reset_n        (top_reset_n[0]),
    .tx_mask_core   (tx_mask_core),
    .tx_mask_loaded (tx_mask_loaded),
    .far_own_valid  (rx_align_own_valid),
    .far_own        (rx_align_own),
    .far_aligned    (rx_align_far_aligned),
    .receive_aligned (aligned),
    .receive_mask   (receive_mask),
    .sample_command (sample_command),
    .marker_command (marker_command),
    .next_mask      (next_mask),
    .far_mask       (far_mask),
    .marker_seq     (marker_seq),
    .ready_next     (ready_next),
    .ready          (ready),
    .mask_refused   (mask_refused),
    .own_mask_short (own_mask_short)
  );

  sru_top_row_scheduler #(
    .NUM_MODULES (NUM_MODULES)
  ) u_row_scheduler (
    .clk            (clk),
    .reset_n        (top_reset_n[0]),
    .fabric_valid   (fab_tx_valid),
    .ready          (ready),
    .ready_next     (ready_next),
    .next_mask      (next_mask),
    .marker_own     (tx_mask_core),
    .marker_seq     (marker_seq),
    .marker_aligned (aligned),
    .target         (target),
    .row_start      (tx_row_start),
    .row_kind       (tx_row_kind),
    .row_mask       (tx_row_mask),
    .row_own        (tx_row_own),
    .row_seq        (tx_row_seq),
    .row_aligned    (tx_row_aligned),
    .mask_in_use    (mask_in_use),
    .sample_command (sample_command),
    .marker_command (marker_command),
    .credit         (credit)
  );

  sru_top_dispatch #(
    .NUM_MODULES (NUM_MODULES)
  ) u_dispatch (
    .clk          (clk),
    .reset_n      (top_reset_n[0]),
    .scan_en      (scan_en),
    .ready        (ready),
    .fabric_valid (fab_tx_valid),
    .fabric_flit  (fab_tx_flit),
    .target       (target),
    .module_valid (tx_in_valid),
    .module_flit  (tx_in_flit)
  );

  assign fab_tx_ready = ready;
  assign fab_tx_credit = credit;

  // receive
  sru_top_aligner #(
    .NUM_MODULES (NUM_MODULES)
  ) u_aligner (
    .clk              (clk),
    .reset_n          (top_reset_n[1]),
    .detect           (rx_align_marker),
    .detect_mask      (rx_align_mask),
    .beat1_valid      (rx_align_own_valid),
    .beat1_seq        (rx_align_seq),
    .missed           (rx_align_missed),
    .error            (rx_align_error),
    .run_distribution (rx_align_run),
    .read_run         (read_run),
    .read_marker_row  (read_marker_row),
    .read_second      (read_second),
    .row_keep         (row_keep),
    .receive_mask     (receive_mask),
    .aligned          (aligned),
    .realigns         (realigns),
    .lost_rows        (lost_rows)
  );

  sru_top_merge_select #(
    .NUM_MODULES (NUM_MODULES)
  ) u_merge_select (
    .clk             (clk),
    .reset_n         (top_reset_n[1]),
    .read_run        (read_run),
    .read_marker_row (read_marker_row),
    .read_second     (read_second),
    .row_keep        (row_keep),
    .receive_mask    (receive_mask),
    .select          (merge_select)
  );

  sru_top_merge #(
    .NUM_MODULES (NUM_MODULES)
  ) u_merge (
    .clk          (clk),
    .reset_n      (top_reset_n[2]),
    .scan_en      (scan_en),
    .select       (merge_select),
    .module_valid (rx_out_valid),
    .module_error (rx_out_error),
    .module_flit  (rx_out_flit),
    .fabric_valid (fab_rx_valid),
    .fabric_error (fab_rx_error),
    .fabric_flit  (fab_rx_flit)
  );

  // partitions
  // Scan chains 5 to 9 pass every partition in module order. The top's own
  // chains 0 to 4 are stitched in the layout.
  assign scan_chain[4:0] = scan_in[9:5];

  genvar module_index;
  generate
    for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin : partition
      sru_module u_module (
        .clk                  (clk),
        .rst_n                (module_reset_n[module_index]),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_chain[5*module_index +: 5]),
        .scan_out             (scan_chain[5*(module_index+1) +: 5]),
        .tx_in_valid          (tx_in_valid[module_index]),
        .tx_in_flit           (tx_in_flit[240*module_index +: 240]),
        .tx_row_start         (tx_row_start[module_index]),
        .tx_row_kind          (tx_row_kind[2*module_index +: 2]),
        .tx_row_mask          (tx_row_mask[8*module_index +: 8]),
        .tx_row_own           (tx_row_own[8*module_index +: 8]),
        .tx_row_seq           (tx_row_seq[16*module_index +: 16]),
        .tx_row_aligned       (tx_row_aligned[module_index]),
        .rx_out_valid         (rx_out_valid[module_index]),
        .rx_out_error         (rx_out_error[module_index]),
        .rx_out_flit          (rx_out_flit[240*module_index +: 240]),
        .rx_align_marker      (rx_align_marker[module_index]),
        .rx_align_mask        (rx_align_mask[8*module_index +: 8]),
        .rx_align_own         (rx_align_own[8*module_index +: 8]),
        .rx_align_own_valid   (rx_align_own_valid[module_index]),
        .rx_align_seq         (rx_align_seq[16*module_index +: 16]),
        .rx_align_far_aligned (rx_align_far_aligned[module_index]),
        .rx_align_missed      (rx_align_missed[module_index]),
        .rx_align_error       (rx_align_error[module_index]),
        .rx_align_run         (rx_align_run[module_index]),
        .phy_tx_valid         (phy_tx_valid[module_index]),
        .phy_tx_data          (phy_tx_data[128*module_index +: 128]),
        .phy_rx_valid         (phy_rx_valid[module_index]),
        .phy_rx_data          (phy_rx_data[128*module_index +: 128]),
        .ring_clk             (ring_clk),
        .ring_rst_n           (module_ring_reset_n[module_index]),
        .ring_in_valid        (ring_valid[module_index]),
        .ring_in_data         (ring_data[48*module_index +: 48]),
        .ring_out_valid       (ring_valid[module_index+1]),
        .ring_out_data        (ring_data[48*(module_index+1) +: 48])
      );
    end
  endgenerate

  assign ring_out_valid = ring_valid[NUM_MODULES];
  assign ring_out_data = ring_data[48*NUM_MODULES +: 48];
  assign scan_out[4:0] = 5'd0;
  assign scan_out[9:5] = scan_chain[5*NUM_MODULES +: 5];

endmodule
