module sru_cdc_word #(
  parameter WIDTH = 32,
  parameter SETTLE_CYCLES = 2
) (
  input  wire             source_clk,
  input  wire             source_reset_n,
  input  wire [WIDTH-1:0] source_data,
  input  wire             destination_clk,
  input  wire             destination_reset_n,
  output reg  [WIDTH-1:0] destination_data,
  output reg              destination_valid
);

  localparam COUNT_BITS = $clog2(SETTLE_CYCLES + 1);

  reg                  request;
  reg [WIDTH-1:0]      held_data;
  reg [COUNT_BITS-1:0] settle_count;
  wire                 settled;
  wire                 load_word;
  wire                 acknowledge_at_source;
  reg                  acknowledge;
  wire                 request_at_destination;

  // source side: a new word only after the last one was acknowledged
  // A source reset withdraws the request but keeps the word, because the destination can still
  // take it up to three of its own cycles later. SETTLE_CYCLES after the reset must cover that.
  assign settled = settle_count == SETTLE_CYCLES;
  assign load_word = settled && !request && !acknowledge_at_source;

  always @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      settle_count <= {COUNT_BITS{1'b0}};
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (load_word) begin
        request <= 1'b1;
      end else if (request && acknowledge_at_source) begin
        request <= 1'b0;
      end
    end
  end

  always @(posedge source_clk) begin
    if (load_word) begin
      held_data <= source_data;
    end
  end

  sru_sync u_request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_at_destination)
  );

  // destination side: held_data is stable while the request is high
  // In reset the acknowledge follows the request without taking the word, so that it falls only
  // once the request is seen low, as outside reset.
  always @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      acknowledge <= request_at_destination;
      destination_data <= {WIDTH{1'b0}};
      destination_valid <= 1'b0;
    end else if (request_at_destination && !acknowledge) begin
      acknowledge <= 1'b1;
      destination_data <= held_data;
      destination_valid <= 1'b1;
    end else if (!request_at_destination && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  sru_sync u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_at_source)
  );

endmodule
