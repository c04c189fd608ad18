module sru_top_ring #(
  parameter NUM_MODULES = 8
) (
  input  wire        ring_clk,
  input  wire        ring_reset_n,
  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data,
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire [31:0] status,
  input  wire [31:0] realigns,
  input  wire [31:0] lost_rows,
  output wire [7:0]  tx_mask_core,
  output wire        tx_mask_loaded
);

  `include "sru_params.vh"

  localparam [31:0] IDENTITY = 32'h53520000 + NUM_MODULES;
  localparam [7:0] INDEX_ID = 8'd0;
  localparam [7:0] INDEX_TX_MASK = 8'd1;
  localparam [7:0] INDEX_STATUS = 8'd2;
  localparam [7:0] INDEX_REALIGNS = 8'd3;
  localparam [7:0] INDEX_LOST_ROWS = 8'd4;

  wire                   register_write;
  wire [7:0]             register_index;
  wire [31:0]            register_write_data;
  reg  [31:0]            register_read_data;
  reg  [NUM_MODULES-1:0] tx_mask;
  wire [NUM_MODULES-1:0] tx_mask_destination;
  wire [95:0]            snapshot;

  sru_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .in_valid            (ring_in_valid),
    .in_data             (ring_in_data),
    .out_valid           (ring_out_valid),
    .out_data            (ring_out_data),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // own mask register
  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      tx_mask <= {NUM_MODULES{1'b1}};
    end else if (register_write && (register_index == INDEX_TX_MASK)) begin
      tx_mask <= register_write_data[NUM_MODULES-1:0];
    end
  end

  // register map
  always @* begin
    case (register_index)
      INDEX_ID:        register_read_data = IDENTITY;
      INDEX_TX_MASK:   register_read_data = {{(32-NUM_MODULES){1'b0}}, tx_mask};
      INDEX_STATUS:    register_read_data = snapshot[31:0];
      INDEX_REALIGNS:  register_read_data = snapshot[63:32];
      INDEX_LOST_ROWS: register_read_data = snapshot[95:64];
      default:         register_read_data = 32'd0;
    endcase
  end

  // own mask into the core
  sru_cdc_word #(
    .WIDTH (NUM_MODULES)
  ) u_tx_mask_crossing (
    .source_clk          (ring_clk),
    .source_reset_n      (ring_reset_n),
    .source_data         (tx_mask),
    .destination_clk     (clk),
    .destination_reset_n (core_reset_n),
    .destination_data    (tx_mask_destination),
    .destination_valid   (tx_mask_loaded)
  );

  assign tx_mask_core[NUM_MODULES-1:0] = tx_mask_destination;

  generate
    if (NUM_MODULES < 8) begin : mask_extension
      assign tx_mask_core[7:NUM_MODULES] = {(8-NUM_MODULES){1'b0}};
    end
  endgenerate

  // status and counter snapshots out of the core
  sru_cdc_word #(
    .WIDTH         (96),
    .SETTLE_CYCLES (SNAPSHOT_SETTLE_CYCLES)
  ) u_snapshot_crossing (
    .source_clk          (clk),
    .source_reset_n      (core_reset_n),
    .source_data         ({lost_rows, realigns, status}),
    .destination_clk     (ring_clk),
    .destination_reset_n (ring_reset_n),
    .destination_data    (snapshot),
    .destination_valid   ()
  );

endmodule
