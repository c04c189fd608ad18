localparam FLIT_BITS = 256;
parameter STAGE_DEPTH = 4;
