module sru_tx_framer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         row_start,
  input  wire [1:0]   row_kind,
  input  wire [7:0]   row_mask,
  input  wire [7:0]   row_own,
  input  wire [15:0]  row_seq,
  input  wire         row_aligned,
  input  wire         fifo_empty,
  input  wire [127:0] fifo_word,
  input  wire         stage_send_full,
  input  wire [127:0] stage_word,
  output wire         read_advance,
  output wire         bypass_first,
  output reg          bypass_second,
  output reg          phy_valid,
  output reg  [127:0] phy_data
);

  `include "sru_params.vh"

  reg          command_fresh;
  reg  [1:0]   command_kind;
  reg  [7:0]   command_mask;
  reg  [7:0]   command_own;
  reg  [15:0]  command_seq;
  reg          command_aligned;
  reg          fifo_second;
  wire         marker_command;
  wire         data_command;
  wire [239:0] marker_flit;
  wire [15:0]  marker_crc;
  wire [127:0] marker_word;
  wire [127:0] keystream;
  wire         from_fifo;
  wire         from_stage;
  reg  [127:0] plain_word;
  wire [127:0] line_word;
  wire         queue_ready;

  // row command register
  always @(posedge clk) begin
    if (!rst_n) begin
      command_fresh <= 1'b0;
      command_kind <= KIND_IDLE;
    end else begin
      command_fresh <= row_start;
      if (row_start) begin
        command_kind <= row_kind;
      end
    end
  end

  // the fields load during reset too, so they are known before the first command
  always @(posedge clk) begin
    if (row_start || !rst_n) begin
      command_mask <= row_mask;
      command_own <= row_own;
      command_seq <= row_seq;
      command_aligned <= row_aligned;
    end
  end

  assign marker_command = command_kind == KIND_MARKER;
  assign data_command = command_kind == KIND_DATA;

  // data source, fifo head or staging head
  // The first beat of a data row decides its source and the second beat follows it.
  assign bypass_first = command_fresh && data_command && fifo_empty;
  assign read_advance = command_fresh && data_command && !fifo_empty;
  assign from_fifo = read_advance || fifo_second;
  assign from_stage = bypass_first || bypass_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_second <= 1'b0;
      bypass_second <= 1'b0;
    end else begin
      fifo_second <= read_advance;
      bypass_second <= bypass_first;
    end
  end

  // marker content
  assign marker_flit = {79'd0, command_aligned, command_seq, ~command_own, command_own, MARKER_PATTERN, ~command_mask, command_mask};

  sru_crc16 u_marker_crc (
    .data (marker_flit),
    .crc  (marker_crc)
  );

  assign marker_word = command_fresh ? marker_flit[127:0] : {marker_crc, marker_flit[239:128]};

  // beat select and scrambling
  always @* begin
    if (marker_command) begin
      plain_word = marker_word;
    end else if (from_fifo) begin
      plain_word = fifo_word;
    end else if (from_stage) begin
      plain_word = stage_word;
    end else begin
      plain_word = 128'd0;
    end
  end

  sru_scrambler u_scrambler (
    .clk       (clk),
    .reset_n   (rst_n),
    .restart   (marker_command),
    .keystream (keystream)
  );

  assign line_word = marker_command ? plain_word : plain_word ^ keystream;

  // phy output register
  always @(posedge clk) begin
    if (!rst_n) begin
      phy_valid <= 1'b0;
      phy_data <= 128'd0;
    end else begin
      phy_valid <= data_command;
      phy_data <= line_word;
    end
  end

  // a data command needs a queued flit that no earlier row has taken
  assign queue_ready = !fifo_empty || stage_send_full;

  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (rst_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled && row_start && (row_kind == KIND_DATA)) begin
      assert (queue_ready);
    end
  end

endmodule
