module sru_cdc_word #(
  parameter WIDTH = 32
) (
  input  wire             source_clk,
  input  wire             source_reset_n,
  input  wire [WIDTH-1:0] source_data,
  input  wire             destination_clk,
  input  wire             destination_reset_n,
  output reg  [WIDTH-1:0] destination_data,
  output reg              destination_valid
);

  reg              request;
  reg [WIDTH-1:0]  held_data;
  wire             acknowledge_at_source;
  reg              acknowledge;
  wire             request_at_destination;

  // source side: take a new word only after the last one was acknowledged
  always @(posedge source_clk) begin
    if (!source_reset_n) begin
      request <= 1'b0;
      held_data <= {WIDTH{1'b0}};
    end else if (!request && !acknowledge_at_source) begin
      request <= 1'b1;
      held_data <= source_data;
    end else if (request && acknowledge_at_source) begin
      request <= 1'b0;
    end
  end

  sru_sync u_request_sync (
    .clk      (destination_clk),
    .data_in  (request),
    .data_out (request_at_destination)
  );

  // destination side: held_data is stable while the request is high
  always @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      acknowledge <= 1'b0;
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
