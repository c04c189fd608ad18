module sru_top_mask_ranks #(
  parameter NUM_MODULES = 8
) (
  input  wire [7:0]               mask,
  output wire [NUM_MODULES-1:0]   active,
  output wire [3*NUM_MODULES-1:0] rank,
  output wire [3:0]               count,
  output wire [2:0]               width
);

  wire [3:0] below [0:NUM_MODULES];

  assign active = mask[NUM_MODULES-1:0];

  // rank of each module among the active ones
  assign below[0] = 4'd0;

  genvar module_index;
  generate
    for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin : module_rank
      assign below[module_index+1] = below[module_index] + {3'd0, active[module_index]};
      assign rank[3*module_index +: 3] = below[module_index][2:0];
    end
  endgenerate

  // row width is the active count, at most six
  assign count = below[NUM_MODULES];
  assign width = (count > 4'd6) ? 3'd6 : count[2:0];

endmodule
