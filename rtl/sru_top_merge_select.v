module sru_top_merge_select #(
  parameter NUM_MODULES = 8
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire                     read_run,
  input  wire                     read_marker_row,
  input  wire                     read_second,
  input  wire                     row_keep,
  input  wire [7:0]               receive_mask,
  output reg  [3*NUM_MODULES-1:0] select
);

  localparam READ_DELAY = 4;

  reg  [READ_DELAY-1:0]    run_delay;
  reg  [READ_DELAY-1:0]    marker_delay;
  reg  [READ_DELAY-1:0]    second_delay;
  wire                     row_run;
  wire                     row_marker;
  wire                     row_second;
  wire [NUM_MODULES-1:0]   mask_active;
  wire [3*NUM_MODULES-1:0] mask_rank;
  wire [3:0]               mask_count;
  wire [2:0]               mask_width;
  reg  [NUM_MODULES-1:0]   active;
  reg  [3*NUM_MODULES-1:0] rank;
  reg  [3:0]               count;
  reg  [2:0]               width;
  reg  [2:0]               offset;
  wire [3:0]               offset_sum;
  wire [3*NUM_MODULES-1:0] select_next;

  // A read beat of the aligner reaches the partition output registers five
  // cycles later, and the select register is loaded at the same edge.
  always @(posedge clk) begin
    if (!reset_n) begin
      run_delay <= {READ_DELAY{1'b0}};
      marker_delay <= {READ_DELAY{1'b0}};
      second_delay <= {READ_DELAY{1'b0}};
    end else begin
      run_delay <= {run_delay[READ_DELAY-2:0], read_run};
      marker_delay <= {marker_delay[READ_DELAY-2:0], read_marker_row};
      second_delay <= {second_delay[READ_DELAY-2:0], read_second};
    end
  end

  assign row_run = run_delay[READ_DELAY-1];
  assign row_marker = marker_delay[READ_DELAY-1];
  assign row_second = second_delay[READ_DELAY-1];

  // receive mask, taken at the marker row and held for the rows after it
  sru_top_mask_ranks #(
    .NUM_MODULES (NUM_MODULES)
  ) u_ranks (
    .mask   (receive_mask),
    .active (mask_active),
    .rank   (mask_rank),
    .count  (mask_count),
    .width  (mask_width)
  );

  assign offset_sum = {1'b0, offset} + {1'b0, width};

  always @(posedge clk) begin
    if (!reset_n) begin
      active <= {NUM_MODULES{1'b0}};
      rank <= {3*NUM_MODULES{1'b0}};
      count <= 4'd0;
      width <= 3'd0;
      offset <= 3'd0;
    end else if (row_run && row_marker) begin
      active <= mask_active;
      rank <= mask_rank;
      count <= mask_count;
      width <= mask_width;
      offset <= 3'd0;
    end else if (row_run && row_second) begin
      if (offset_sum >= count) begin
        offset <= offset_sum[2:0] - count[2:0];
      end else begin
        offset <= offset_sum[2:0];
      end
    end
  end

  // position 3h+s of the row goes to fabric slot s in half h
  // A dropped row selects no module in either half, so its slots stay empty
  // and the merge path itself is unchanged.
  genvar slot;
  genvar module_index;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : fabric_slot
      wire [3:0] position;
      wire [3:0] position_sum;
      wire [2:0] position_rank;

      assign position = row_second ? slot + 3 : slot;
      assign position_sum = {1'b0, offset} + position;
      assign position_rank = (position_sum >= count) ? position_sum[2:0] - count[2:0] : position_sum[2:0];

      for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin : source
        assign select_next[NUM_MODULES*slot+module_index] = row_run && row_keep && !row_marker && (position < {1'b0, width})
                                                         && active[module_index] && (rank[3*module_index +: 3] == position_rank);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      select <= {3*NUM_MODULES{1'b0}};
    end else begin
      select <= select_next;
    end
  end

endmodule
