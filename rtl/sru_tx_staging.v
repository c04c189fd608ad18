module sru_tx_staging (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         load_valid,
  input  wire [239:0] load_flit,
  input  wire         bypass_first,
  input  wire         bypass_second,
  input  wire         move_high,
  input  wire         move_done,
  output wire         send_full,
  output wire         move_full,
  output reg  [127:0] send_word,
  output reg  [127:0] move_word
);

  `include "sru_params.vh"

  reg  [STAGE_DEPTH-1:0] write_select;
  reg  [STAGE_DEPTH-1:0] send_select;
  reg  [STAGE_DEPTH-1:0] bypass_select;
  wire [STAGE_DEPTH-1:0] next_select;
  wire [STAGE_DEPTH-1:0] move_select;
  reg  [STAGE_DEPTH-1:0] entry_full;
  reg  [STAGE_DEPTH-1:0] crc_select;
  reg                    crc_pending;
  reg  [DATA_BITS-1:0]   newest_flit;
  wire [15:0]            newest_crc;
  wire                   newest_clk;
  wire [FLIT_BITS-1:0]   entry_flit [0:STAGE_DEPTH-1];
  wire [STAGE_DEPTH-1:0] send_low;
  wire [STAGE_DEPTH-1:0] send_high;
  wire [STAGE_DEPTH-1:0] move_low;
  wire [STAGE_DEPTH-1:0] move_high_select;
  wire [STAGE_DEPTH-1:0] load_select;
  wire [STAGE_DEPTH-1:0] release_select;
  integer                entry_index;

  // The oldest flit that no command has taken is at send_select. A bypass takes it there in
  // its first cycle and then reads its second word at bypass_select, so the mover goes on with
  // the next flit in both cycles of the bypass.
  assign next_select = {send_select[STAGE_DEPTH-2:0], send_select[STAGE_DEPTH-1]};
  assign move_select = bypass_first ? next_select : send_select;
  assign load_select = load_valid ? write_select : {STAGE_DEPTH{1'b0}};
  assign release_select = (bypass_second ? bypass_select : {STAGE_DEPTH{1'b0}})
                        | (move_done ? send_select : {STAGE_DEPTH{1'b0}});

  // ring pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= {{(STAGE_DEPTH-1){1'b0}}, 1'b1};
      send_select <= {{(STAGE_DEPTH-1){1'b0}}, 1'b1};
      bypass_select <= {{(STAGE_DEPTH-1){1'b0}}, 1'b1};
      entry_full <= {STAGE_DEPTH{1'b0}};
      crc_pending <= 1'b0;
    end else begin
      if (load_valid) begin
        write_select <= {write_select[STAGE_DEPTH-2:0], write_select[STAGE_DEPTH-1]};
      end
      if (bypass_first || move_done) begin
        send_select <= next_select;
      end
      if (bypass_first) begin
        bypass_select <= send_select;
      end
      entry_full <= (entry_full & ~release_select) | load_select;
      crc_pending <= load_valid;
    end
  end

  always @(posedge clk) begin
    crc_select <= write_select;
  end

  // copy of the newest flit for the crc
  // The copy keeps the crc input off the entry select, so the crc has the whole next cycle.
  sru_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always @(posedge newest_clk) begin
    newest_flit <= load_flit;
  end

  sru_crc16 u_crc (
    .data (newest_flit),
    .crc  (newest_crc)
  );

  // entries
  genvar index;
  generate
    for (index = 0; index < STAGE_DEPTH; index = index + 1) begin : entry
      wire                 data_clk;
      wire                 crc_clk;
      reg  [DATA_BITS-1:0] data;
      reg  [15:0]          crc;

      sru_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_select[index]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      sru_clock_gate u_crc_gate (
        .clk         (clk),
        .enable      (crc_pending && crc_select[index]),
        .test_enable (scan_en),
        .gated_clk   (crc_clk)
      );

      always @(posedge data_clk) begin
        data <= load_flit;
      end

      always @(posedge crc_clk) begin
        crc <= newest_crc;
      end

      assign entry_flit[index] = {crc, data};
    end
  endgenerate

  // read ports of the bypass and the mover, one word of one entry each
  assign send_low = bypass_second ? {STAGE_DEPTH{1'b0}} : send_select;
  assign send_high = bypass_second ? bypass_select : {STAGE_DEPTH{1'b0}};
  assign move_low = move_high ? {STAGE_DEPTH{1'b0}} : move_select;
  assign move_high_select = move_high ? move_select : {STAGE_DEPTH{1'b0}};

  always @* begin
    send_word = {BEAT_BITS{1'b0}};
    move_word = {BEAT_BITS{1'b0}};
    for (entry_index = 0; entry_index < STAGE_DEPTH; entry_index = entry_index + 1) begin
      send_word = send_word | ({BEAT_BITS{send_low[entry_index]}} & entry_flit[entry_index][127:0])
                            | ({BEAT_BITS{send_high[entry_index]}} & entry_flit[entry_index][255:128]);
      move_word = move_word | ({BEAT_BITS{move_low[entry_index]}} & entry_flit[entry_index][127:0])
                            | ({BEAT_BITS{move_high_select[entry_index]}} & entry_flit[entry_index][255:128]);
    end
  end

  assign send_full = |(entry_full & send_select);
  assign move_full = |(entry_full & move_select);

  // a load into a full entry loses a flit, unless the entry leaves at the same edge
  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (rst_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled) begin
      assert (!(|(load_select & entry_full & ~release_select)));
      assert (!(bypass_first && move_done));
    end
  end

endmodule
