--- a/rtl/mcdi_interp.sv
+++ b/rtl/mcdi_interp.sv
@@ -77,6 +77,17 @@
   logic [2:0]  queue_count;
   logic        queue_pop;
 
+  // zero backward winner, a flag for each queue entry
+  // The winners lie in -64..64 (dx) and -6..6 (dy), so the low 7 and 4 bits are zero only for zero.
+  logic        label_bwd_zero;
+  logic [3:0]  queue_bwd_zero;
+
+  assign label_bwd_zero = (label_bwd[6:0] == 7'd0) && (label_bwd[11:8] == 4'd0);
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    label_valid |-> ($signed(label_bwd[7:0]) >= -8'sd64) && ($signed(label_bwd[7:0]) <= 8'sd64) &&
+                    ($signed(label_bwd[15:8]) >= -8'sd6) && ($signed(label_bwd[15:8]) <= 8'sd6));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       queue_write <= 2'd0;
@@ -116,12 +127,24 @@
         store <= {label, label_fwd, label_bwd};
       end
 
+      // The flag is on the ungated clock with the gate's enable, as a spare flop with a hold mux.
+      logic        bwd_zero;
+
+      always_ff @(posedge clk) begin
+        if (enable) begin
+          bwd_zero <= label_bwd_zero;
+        end
+      end
+
+      assign queue_bwd_zero[entry] = bwd_zero;
+
       assign queue[entry] = store;
     end
   end else begin : g_queue_free
     always_ff @(posedge clk) begin
       if (label_valid) begin
         queue[queue_write] <= {label, label_fwd, label_bwd};
+        queue_bwd_zero[queue_write] <= label_bwd_zero;
       end
     end
   end
@@ -185,6 +208,7 @@
   logic signed [7:0] next_dx;
   logic signed [7:0] next_dy;
   logic signed [7:0] prev_shift;
+  logic        pop_bwd_zero;
 
   assign {pop_label, pop_fwd, pop_bwd} = queue[queue_read];
   assign prev_dx = (pop_label == UNRELIABLE) ? 8'sd0 : pop_bwd[7:0];
@@ -192,6 +216,7 @@
   assign next_dx = pop_fwd[7:0];
   assign next_dy = pop_fwd[15:8];
   assign prev_shift = -prev_dx;
+  assign pop_bwd_zero = queue_bwd_zero[queue_read];
 
   // A block is popped when the loader is free and the block before has passed to the send.
   assign queue_pop = !load_active && handed && (queue_count != 3'd0);
@@ -520,6 +545,19 @@
   assign prev_swap = prev_group_offset[0];
   assign next_swap = next_group_offset[0];
 
+  // zero backward winner of the popped block and of the block being sent, beside their settings
+  logic block_bwd_zero;
+  logic send_bwd_zero;
+
+  always_ff @(posedge clk) begin
+    if (queue_pop) begin
+      block_bwd_zero <= pop_bwd_zero;
+    end
+    if (take) begin
+      send_bwd_zero <= block_bwd_zero;
+    end
+  end
+
   // window reads: two words a row, then the third
   logic signed [5:0] prev_offset_issue;
   logic signed [5:0] next_offset_issue;
@@ -883,6 +921,7 @@
   logic [7:0]  stage_prev;
   logic [7:0]  stage_next;
   logic [1:0]  stage_label;
+  logic        stage_bwd_zero;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -937,6 +976,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (send_fire) begin
+      stage_bwd_zero <= send_bwd_zero;
+    end
+  end
+
   // differences and means
   function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
     absolute_difference = (a > b) ? a - b : b - a;
@@ -950,6 +995,7 @@
 
   logic [7:0] measure_cur;
   logic [1:0] measure_label;
+  logic       measure_bwd_zero;
   logic       measure_still;
   logic [7:0] measure_prev;
   logic [7:0] measure_next;
@@ -1016,6 +1062,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (advance && stage_valid) begin
+      measure_bwd_zero <= stage_bwd_zero;
+    end
+  end
+
   // interpolated pixel
   logic [7:0] edge_pixel;
   logic [7:0] interpolated;
@@ -1044,7 +1096,12 @@
   end
 
   assign out_valid = measure_valid;
-  assign out_data = {measure_cur, interpolated, measure_label};
+  // A still pixel of an unreliable block takes prev(x, y), which is the chroma path's source 1
+  // (previous) when the backward winner is zero.
+  logic [1:0] out_source;
+
+  assign out_source = (measure_label == UNRELIABLE && measure_still && measure_bwd_zero) ? COVERED : measure_label;
+  assign out_data = {measure_cur, interpolated, out_source};
   assign drained = !stage_valid && !measure_valid;
 
 endmodule
