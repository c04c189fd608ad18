module sru_tx_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         move_full,
  input  wire         move_restart,
  input  wire [127:0] move_word,
  output wire         move_high,
  output wire         move_done,
  input  wire         read_advance,
  output wire         fifo_empty,
  output wire [127:0] read_data
);

  reg  [6:0] tail;
  reg  [6:0] head;
  reg        move_half;
  wire       move_write;
  wire       fifo_full;

  // pointers carry a wrap bit above the 64 flit index
  assign fifo_empty = tail == head;
  assign fifo_full = (tail[5:0] == head[5:0]) && (tail[6] != head[6]);

  // mover, one word per cycle, oldest staged flit first
  // A bypass takes the flit that the mover is on and drops its first word, and the mover starts
  // on the next staged flit in the same cycle.
  assign move_write = move_full;
  assign move_high = move_half && !move_restart;
  assign move_done = move_write && move_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= 7'd0;
      head <= 7'd0;
      move_half <= 1'b0;
    end else begin
      if (move_done) begin
        tail <= tail + 7'd1;
      end
      if (read_advance) begin
        head <= head + 7'd1;
      end

      if (move_write) begin
        move_half <= !move_high;
      end else if (move_restart) begin
        move_half <= 1'b0;
      end
    end
  end

  // memory, flit i in words 2i and 2i+1
  // The head's first word is read whenever the fifo holds a flit or gains one at this edge,
  // so its data waits at the output when a command takes it.
  sru_sram_128x64 u_memory (
    .clk           (clk),
    .read_enable   (!fifo_empty || move_done),
    .read_address  ({head[5:0], read_advance}),
    .read_data     (read_data),
    .write_enable  (move_write),
    .write_address ({tail[5:0], move_high}),
    .write_data    (move_word)
  );

  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (rst_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled) begin
      assert (!(move_write && fifo_full));
      assert (!(read_advance && fifo_empty));
    end
  end

endmodule
