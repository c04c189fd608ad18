diff -ruN a/rtl/sru_top.v b/rtl/sru_top.v
--- a/rtl/sru_top.v
+++ b/rtl/sru_top.v
@@ -81,6 +81,8 @@
   wire [31:0]                 realigns;
   wire [31:0]                 lost_rows;
   wire [31:0]                 status;
+  wire                        mask_refused;
+  wire                        own_mask_short;
   wire [3*NUM_MODULES-1:0]    merge_select;
 
   wire [NUM_MODULES:0]        ring_valid;
@@ -103,7 +105,7 @@
   );
 
   // ring head and the top's registers
-  assign status = {far_mask, receive_mask, mask_in_use, 6'd0, ready, aligned};
+  assign status = {far_mask, receive_mask, mask_in_use, 4'd0, own_mask_short, mask_refused, ready, aligned};
 
   sru_top_ring #(
     .NUM_MODULES (NUM_MODULES)
@@ -142,7 +144,9 @@
     .far_mask       (far_mask),
     .marker_seq     (marker_seq),
     .ready_next     (ready_next),
-    .ready          (ready)
+    .ready          (ready),
+    .mask_refused   (mask_refused),
+    .own_mask_short (own_mask_short)
   );
 
   sru_top_row_scheduler #(
diff -ruN a/rtl/sru_top_mask_control.v b/rtl/sru_top_mask_control.v
--- a/rtl/sru_top_mask_control.v
+++ b/rtl/sru_top_mask_control.v
@@ -16,7 +16,9 @@
   output reg  [7:0]               far_mask,
   output reg  [15:0]              marker_seq,
   output wire                     ready_next,
-  output reg                      ready
+  output reg                      ready,
+  output reg                      mask_refused,
+  output reg                      own_mask_short
 );
 
   `include "sru_params.vh"
@@ -28,6 +30,8 @@
   reg        far_seen;
   wire [7:0] combined;
   wire [3:0] combined_count;
+  wire [7:0] own;
+  wire [3:0] own_count;
   reg  [1:0] sample_delay;
   reg        sample_qualified;
   reg  [2:0] ready_delay;
@@ -63,6 +67,11 @@
   assign combined_count = {3'd0, combined[0]} + {3'd0, combined[1]} + {3'd0, combined[2]} + {3'd0, combined[3]}
                         + {3'd0, combined[4]} + {3'd0, combined[5]} + {3'd0, combined[6]} + {3'd0, combined[7]};
 
+  assign own = tx_mask_core & ALL_MODULES;
+
+  assign own_count = {3'd0, own[0]} + {3'd0, own[1]} + {3'd0, own[2]} + {3'd0, own[3]}
+                   + {3'd0, own[4]} + {3'd0, own[5]} + {3'd0, own[6]} + {3'd0, own[7]};
+
   // The row command for slot index 992 is loaded two cycles before the slot
   // starts, and the mask is sampled as the slot starts on the link.
   always @(posedge clk) begin
@@ -81,6 +90,19 @@
     end
   end
 
+  // refused mask report
+  // Only a sample that could be used reports, so that the start-up samples
+  // before the copy loads and before any far marker leave both bits clear.
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      mask_refused <= 1'b0;
+      own_mask_short <= 1'b0;
+    end else if (sample_delay[1] && tx_mask_loaded && far_seen) begin
+      mask_refused <= combined_count < MIN_ACTIVE;
+      own_mask_short <= own_count < MIN_ACTIVE;
+    end
+  end
+
   // marker sequence number
   always @(posedge clk) begin
     if (!reset_n) begin
