module sru_top_mask_control #(
  parameter NUM_MODULES = 8
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire [7:0]               tx_mask_core,
  input  wire                     tx_mask_loaded,
  input  wire [NUM_MODULES-1:0]   far_own_valid,
  input  wire [8*NUM_MODULES-1:0] far_own,
  input  wire [NUM_MODULES-1:0]   far_aligned,
  input  wire                     receive_aligned,
  input  wire [7:0]               receive_mask,
  input  wire                     sample_command,
  input  wire                     marker_command,
  output reg  [7:0]               next_mask,
  output reg  [7:0]               far_mask,
  output reg  [15:0]              marker_seq,
  output wire                     ready_next,
  output reg                      ready,
  output reg                      mask_refused,
  output reg                      own_mask_short
);

  `include "sru_params.vh"

  localparam [8:0] MODULE_LIMIT = 9'd1 << NUM_MODULES;
  localparam [7:0] ALL_MODULES = MODULE_LIMIT[7:0] - 8'd1;

  reg  [7:0] far_choice;
  reg        far_seen;
  wire [7:0] combined;
  wire [3:0] combined_count;
  wire [7:0] own;
  wire [3:0] own_count;
  reg  [1:0] sample_delay;
  reg        sample_qualified;
  reg  [2:0] ready_delay;
  reg        handshake;
  reg        far_receiving;
  wire       far_clear;
  wire       far_set;
  integer    module_index;

  // far end's own mask, from the lowest partition that checked a marker
  always @* begin
    far_choice = far_mask;
    for (module_index = NUM_MODULES - 1; module_index >= 0; module_index = module_index - 1) begin
      if (far_own_valid[module_index]) begin
        far_choice = far_own[8*module_index +: 8];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      far_mask <= 8'd0;
      far_seen <= 1'b0;
    end else begin
      far_mask <= far_choice;
      far_seen <= far_seen || (|far_own_valid);
    end
  end

  // combined mask
  assign combined = tx_mask_core & far_mask & ALL_MODULES;

  assign combined_count = {3'd0, combined[0]} + {3'd0, combined[1]} + {3'd0, combined[2]} + {3'd0, combined[3]}
                        + {3'd0, combined[4]} + {3'd0, combined[5]} + {3'd0, combined[6]} + {3'd0, combined[7]};

  assign own = tx_mask_core & ALL_MODULES;

  assign own_count = {3'd0, own[0]} + {3'd0, own[1]} + {3'd0, own[2]} + {3'd0, own[3]}
                   + {3'd0, own[4]} + {3'd0, own[5]} + {3'd0, own[6]} + {3'd0, own[7]};

  // The row command for slot index 992 is loaded two cycles before the slot
  // starts, and the mask is sampled as the slot starts on the link.
  always @(posedge clk) begin
    if (!reset_n) begin
      sample_delay <= 2'd0;
      next_mask <= ALL_MODULES;
      sample_qualified <= 1'b0;
    end else begin
      sample_delay <= {sample_delay[0], sample_command};
      if (sample_delay[1]) begin
        sample_qualified <= tx_mask_loaded && far_seen && (combined_count >= MIN_ACTIVE);
        if (combined_count >= MIN_ACTIVE) begin
          next_mask <= combined;
        end
      end
    end
  end

  // refused mask report
  // Only a sample that could be used reports, so that the start-up samples
  // before the copy loads and before any far marker leave both bits clear.
  always @(posedge clk) begin
    if (!reset_n) begin
      mask_refused <= 1'b0;
      own_mask_short <= 1'b0;
    end else if (sample_delay[1] && tx_mask_loaded && far_seen) begin
      mask_refused <= combined_count < MIN_ACTIVE;
      own_mask_short <= own_count < MIN_ACTIVE;
    end
  end

  // marker sequence number
  always @(posedge clk) begin
    if (!reset_n) begin
      marker_seq <= 16'd0;
    end else if (marker_command) begin
      marker_seq <= marker_seq + 16'd1;
    end
  end

  // far receive state, from bit 160 of checked far markers
  // Only the modules of the receive mask report it, since a module outside it
  // can be late by more than the quiet slots and bring a report from before a
  // far reset. The state is clear while this receive path is not aligned,
  // which also ends it when the far end stops sending markers. A clear bit
  // wins over a set one in the same cycle.
  assign far_clear = !receive_aligned || (|(far_own_valid & ~far_aligned & receive_mask[NUM_MODULES-1:0]));
  assign far_set = |(far_own_valid & far_aligned & receive_mask[NUM_MODULES-1:0]);

  always @(posedge clk) begin
    if (!reset_n) begin
      far_receiving <= 1'b0;
    end else if (far_clear) begin
      far_receiving <= 1'b0;
    end else if (far_set) begin
      far_receiving <= 1'b1;
    end
  end

  // The reset conditions hold from the cycle after the second beat of the
  // first marker that carries a combined mask.
  // A far marker sent before the far end's copy of its own mask was loaded
  // carries an own mask of zero, so a sample taken from it does not count.
  assign ready_next = (handshake || ready_delay[2]) && far_receiving;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_delay <= 3'd0;
      handshake <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready_delay <= {ready_delay[1:0], marker_command && sample_qualified};
      handshake <= handshake || ready_delay[2];
      ready <= ready_next;
    end
  end

endmodule
