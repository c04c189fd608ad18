module sru_ring_node (
  input  wire        ring_clk,
  input  wire        ring_reset_n,
  input  wire        in_valid,
  input  wire [47:0] in_data,
  output reg         out_valid,
  output reg  [47:0] out_data,
  output wire        register_write,
  output wire [7:0]  register_index,
  output wire [31:0] register_write_data,
  input  wire [31:0] register_read_data
);

  wire       frame_done = in_data[45];
  wire       frame_write = in_data[44];
  wire [3:0] frame_node = in_data[43:40];
  wire       serve = in_valid && !frame_done && (frame_node == 4'd0);

  assign register_index = in_data[39:32];
  assign register_write_data = in_data[31:0];
  assign register_write = serve && frame_write;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
      out_data <= 48'd0;
    end else begin
      out_valid <= in_valid;
      out_data[47:46] <= in_data[47:46];
      out_data[45] <= frame_done || serve;
      out_data[44] <= frame_write;
      out_data[43:40] <= frame_node - 4'd1;
      out_data[39:32] <= in_data[39:32];
      if (serve && !frame_write) begin
        out_data[31:0] <= register_read_data;
      end else begin
        out_data[31:0] <= in_data[31:0];
      end
    end
  end

endmodule
