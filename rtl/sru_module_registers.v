module sru_module_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        crc_failed,
  input  wire        marker_detected,
  input  wire        marker_missed,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [47:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [47:0] ring_out_data
);

  `include "sru_params.vh"

  reg  [31:0] crc_errors;
  reg  [31:0] markers;
  reg  [31:0] markers_missed;
  wire [95:0] snapshot;
  wire        snapshot_valid;
  wire        register_write;
  wire [7:0]  register_index;
  wire [31:0] register_write_data;
  reg  [31:0] register_read_data;

  // core domain counters
  always @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= 32'd0;
      markers <= 32'd0;
      markers_missed <= 32'd0;
    end else begin
      crc_errors <= crc_errors + {31'd0, crc_failed};
      markers <= markers + {31'd0, marker_detected};
      markers_missed <= markers_missed + {31'd0, marker_missed};
    end
  end

  // snapshots into the ring domain
  sru_cdc_word #(
    .WIDTH         (96),
    .SETTLE_CYCLES (SNAPSHOT_SETTLE_CYCLES)
  ) u_snapshot (
    .source_clk          (clk),
    .source_reset_n      (rst_n),
    .source_data         ({markers_missed, markers, crc_errors}),
    .destination_clk     (ring_clk),
    .destination_reset_n (ring_rst_n),
    .destination_data    (snapshot),
    .destination_valid   (snapshot_valid)
  );

  // read only registers
  always @* begin
    case (register_index)
      8'd0:    register_read_data = snapshot[31:0];
      8'd1:    register_read_data = snapshot[63:32];
      8'd2:    register_read_data = snapshot[95:64];
      default: register_read_data = 32'd0;
    endcase
  end

  sru_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_rst_n),
    .in_valid            (ring_in_valid),
    .in_data             (ring_in_data),
    .out_valid           (ring_out_valid),
    .out_data            (ring_out_data),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

endmodule
