module sru_top_dispatch #(
  parameter NUM_MODULES = 8
) (
  input  wire                       clk,
  input  wire                       reset_n,
  input  wire                       scan_en,
  input  wire                       ready,
  input  wire [2:0]                 fabric_valid,
  input  wire [767:0]               fabric_flit,
  input  wire [3*NUM_MODULES-1:0]   target,
  output reg  [NUM_MODULES-1:0]     module_valid,
  output wire [240*NUM_MODULES-1:0] module_flit
);

  `include "sru_params.vh"

  localparam [8:0] HOLD_LIMIT = (9'd1 << (NUM_MODULES - 3)) - 9'd1;
  localparam [7:0] HOLD_RANGE = HOLD_LIMIT[7:0] & 8'hf8;
  localparam [NUM_MODULES-1:0] HOLD_MODULES = HOLD_RANGE[NUM_MODULES-1:0];

  wire [2:0]               accepted;
  wire [NUM_MODULES-1:0]   first_target;
  wire [NUM_MODULES-1:0]   second_target;
  wire [NUM_MODULES-1:0]   third_target;
  wire                     second_collides;
  wire                     third_collides;
  wire [NUM_MODULES-1:0]   second_kept;
  wire [NUM_MODULES-1:0]   third_kept;
  wire [2:1]               defer_slot_next;
  wire [NUM_MODULES-1:0]   defer_module_next;
  reg  [2:1]               defer_slot;
  reg  [NUM_MODULES-1:0]   defer_module;
  wire                     defer_pending;
  reg  [NUM_MODULES-1:0]   hold_select;
  wire                     hold_clk;
  reg  [DATA_BITS-1:0]     hold_flit;
  wire [NUM_MODULES-1:0]   slot_1_target;
  wire [NUM_MODULES-1:0]   slot_2_target;
  wire [3*NUM_MODULES-1:0] select_next;
  wire [NUM_MODULES-1:0]   valid_next;
  reg  [3*NUM_MODULES-1:0] select;
  wire [DATA_BITS-1:0]     slot_flit [0:2];
  integer                  check_index;

  assign accepted = fabric_valid & {3{ready}};

  // slot to module, through the flit's place among this cycle's flits
  assign first_target = target[0 +: NUM_MODULES];
  assign second_target = target[NUM_MODULES +: NUM_MODULES];
  assign third_target = target[2*NUM_MODULES +: NUM_MODULES];

  // A cycle whose flits close the last row before a marker and open row 0
  // under a new mask can give one partition two flits. The later of the two
  // is held here for one cycle and reaches staging a cycle late, which its
  // row's slot, at least eight edges away, allows. Only the targets enter
  // the compare, so it runs beside the late fabric valids.
  // Only modules 3 to NUM_MODULES-4 can meet two flits: the old row's last
  // positions sit on module 3 or above, and the new row's first two on module
  // NUM_MODULES-4 or below. The one-flit assertion below guards the rest.
  assign second_collides = |(second_target & first_target & HOLD_MODULES);
  assign third_collides = |(third_target & (first_target | second_target) & HOLD_MODULES);
  assign second_kept = second_collides ? {NUM_MODULES{1'b0}} : second_target;
  assign third_kept = third_collides ? {NUM_MODULES{1'b0}} : third_target;
  assign slot_1_target = accepted[0] ? second_kept : first_target;
  assign slot_2_target = (accepted[0] && accepted[1]) ? third_kept : ((accepted[0] || accepted[1]) ? second_kept : first_target);

  // held flit's slot and partition
  assign defer_slot_next[1] = accepted[0] && accepted[1] && second_collides;
  assign defer_slot_next[2] = accepted[2] && ((accepted[0] ^ accepted[1]) ? second_collides : (accepted[0] && third_collides));
  assign defer_module_next = second_collides ? second_target : third_target;
  assign defer_pending = |defer_slot;

  genvar module_index;
  genvar slot;
  generate
    for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin : module_select
      assign select_next[3*module_index] = accepted[0] && first_target[module_index];
      assign select_next[3*module_index+1] = accepted[1] && slot_1_target[module_index];
      assign select_next[3*module_index+2] = accepted[2] && slot_2_target[module_index];
      assign valid_next[module_index] = |select_next[3*module_index +: 3];
    end
  endgenerate

  // a partition takes at most one flit a cycle
  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (reset_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled) begin
      for (check_index = 0; check_index < NUM_MODULES; check_index = check_index + 1) begin
        assert ((select_next[3*check_index +: 3] & (select_next[3*check_index +: 3] - 3'd1)) == 3'd0);
      end
      assert (!((&accepted) && second_collides && third_collides));
      assert (!(defer_pending && (|(defer_module & valid_next))));
    end
  end

  // one-hot selects and the staging valids
  always @(posedge clk) begin
    if (!reset_n) begin
      select <= {3*NUM_MODULES{1'b0}};
      module_valid <= {NUM_MODULES{1'b0}};
      defer_slot <= 2'd0;
      defer_module <= {NUM_MODULES{1'b0}};
      hold_select <= {NUM_MODULES{1'b0}};
    end else begin
      select <= select_next;
      module_valid <= valid_next | (defer_pending ? defer_module : {NUM_MODULES{1'b0}});
      defer_slot <= defer_slot_next;
      defer_module <= defer_module_next;
      hold_select <= defer_pending ? defer_module : {NUM_MODULES{1'b0}};
    end
  end

  // fabric input register, clocked only for a slot that carries a flit
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : input_slot
      wire                 slot_clk;
      reg  [DATA_BITS-1:0] flit;

      sru_clock_gate u_gate (
        .clk         (clk),
        .enable      (accepted[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        flit <= fabric_flit[FLIT_BITS*slot +: DATA_BITS];
      end

      assign slot_flit[slot] = flit;
    end
  endgenerate

  // held flit, copied from its input register before the next flit of its slot
  sru_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (defer_pending),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_flit <= defer_slot[1] ? slot_flit[1] : slot_flit[2];
  end

  // dispatch mux, at most one slot or the held flit per partition
  generate
    for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin : module_mux
      assign module_flit[DATA_BITS*module_index +: DATA_BITS] = ({DATA_BITS{select[3*module_index]}} & slot_flit[0])
                                                              | ({DATA_BITS{select[3*module_index+1]}} & slot_flit[1])
                                                              | ({DATA_BITS{select[3*module_index+2]}} & slot_flit[2])
                                                              | ({DATA_BITS{hold_select[module_index] && HOLD_MODULES[module_index]}} & hold_flit);
    end
  endgenerate

endmodule
