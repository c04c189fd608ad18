module sru_top_merge #(
  parameter NUM_MODULES = 8
) (
  input  wire                       clk,
  input  wire                       reset_n,
  input  wire                       scan_en,
  input  wire [3*NUM_MODULES-1:0]   select,
  input  wire [NUM_MODULES-1:0]     module_valid,
  input  wire [NUM_MODULES-1:0]     module_error,
  input  wire [240*NUM_MODULES-1:0] module_flit,
  output reg  [2:0]                 fabric_valid,
  output reg  [2:0]                 fabric_error,
  output wire [767:0]               fabric_flit
);

  `include "sru_params.vh"

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : output_slot
      wire [NUM_MODULES-1:0] take;
      wire                   valid_next;
      wire                   error_next;
      reg  [DATA_BITS-1:0]   flit_next;
      wire                   flit_enable;
      wire                   flit_clk;
      reg  [DATA_BITS-1:0]   flit;
      integer                module_index;

      // A slot takes its module only while that module holds a data flit, so
      // an invalid slot is all zero whatever the partition leaves on its bus.
      assign take = select[NUM_MODULES*slot +: NUM_MODULES] & module_valid & {NUM_MODULES{reset_n}};
      assign valid_next = |take;
      assign error_next = |(take & module_error);

      always @* begin
        flit_next = {DATA_BITS{1'b0}};
        for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin
          flit_next = flit_next | ({DATA_BITS{take[module_index]}} & module_flit[DATA_BITS*module_index +: DATA_BITS]);
        end
      end

      // fabric output register
      always @(posedge clk) begin
        if (!reset_n) begin
          fabric_valid[slot] <= 1'b0;
          fabric_error[slot] <= 1'b0;
        end else begin
          fabric_valid[slot] <= valid_next;
          fabric_error[slot] <= error_next;
        end
      end

      // the flit register is clocked to load a flit or to clear the last one
      assign flit_enable = valid_next || fabric_valid[slot] || !reset_n;

      sru_clock_gate u_gate (
        .clk         (clk),
        .enable      (flit_enable),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
      );

      always @(posedge flit_clk) begin
        flit <= flit_next;
      end

      assign fabric_flit[FLIT_BITS*slot +: DATA_BITS] = flit;
      assign fabric_flit[FLIT_BITS*slot+DATA_BITS +: FLIT_BITS-DATA_BITS] = {(FLIT_BITS-DATA_BITS){1'b0}};
    end
  endgenerate

endmodule
