--- a/rtl/layer/layer_back.sv
+++ b/rtl/layer/layer_back.sv
@@ -41,11 +41,6 @@
   output logic        idle
 );
 
-  // Profile 3 is reserved in this revision and coded as profile 2
-  logic [1:0] profile_coded;
-
-  assign profile_coded = (blk_profile == 2'd3) ? 2'd2 : blk_profile;
-
   // Block descriptor
   logic        accept;
   logic        block_open;
@@ -68,7 +63,7 @@
     if (accept && re_first) begin
       block_tag <= blk_tag;
       block_index <= blk_index;
-      block_profile <= profile_coded;
+      block_profile <= blk_profile;
       block_mods <= blk_mods;
       block_prbs <= blk_prbs;
       block_start <= blk_start;
--- a/rtl/layer/layer_quantizer.sv
+++ b/rtl/layer/layer_quantizer.sv
@@ -2,8 +2,10 @@
 // |LLR| is compared with every row of the threshold table, and the next stage
 // turns each row's compares into its level and its outer and inner flags. The
 // loop then holds only the one-hot step, an AND-OR pick of the current row's
-// flags and a shift of the step by one place, so it closes in one cycle and
-// gives the same codes as comparing against the current row alone.
+// flags and a shift of the step by one or two places, so it closes in one
+// cycle and gives the same codes as comparing against the current row alone.
+// In profile 3 a history flop remembers the last outer level, and a second
+// outer level in a row moves the step up by two.
 module layer_quantizer #(
   parameter int STEP_COUNT = demap_pkg::STEP_COUNT
 ) (
@@ -125,11 +127,14 @@
   // Step loop
   logic [STEP_COUNT-1:0] step;
   logic [STEP_COUNT-1:0] step_up;
+  logic [STEP_COUNT-1:0] step_up_two;
   logic [STEP_COUNT-1:0] step_down;
   logic [STEP_COUNT-1:0] start_hot;
   logic [2:0]            level;
   logic                  outer;
   logic                  inner;
+  logic                  history;
+  logic                  rise_two;
 
   always_comb begin
     level = 3'd0;
@@ -141,6 +146,7 @@
   assign inner = |(step & row_inner);
 
   assign step_up = {step[STEP_COUNT-2:0], 1'b0} | {step[STEP_COUNT-1], {(STEP_COUNT-1){1'b0}}};
+  assign step_up_two = {step[STEP_COUNT-3:0], 2'b00} | {step[STEP_COUNT-1] | step[STEP_COUNT-2], {(STEP_COUNT-1){1'b0}}};
   assign step_down = {1'b0, step[STEP_COUNT-1:1]} | {{(STEP_COUNT-1){1'b0}}, step[0]};
 
   always_comb begin
@@ -148,12 +154,29 @@
       start_hot[row] = start_step == 5'(row);
   end
 
+  // Profile-3 history
+  // Cleared with the step load at a block start, then the outer flag of the
+  // last LLR. The profile and the history both come from registers, so only
+  // the outer flag is on the loop's path.
+  always_ff @(posedge clk) begin
+    if (flow) begin
+      if (compare_valid && compare_first)
+        history <= 1'b0;
+      else if (row_valid)
+        history <= outer;
+    end
+  end
+
+  assign rise_two = history && row_profile == 2'd3;
+
   // The start of a block is loaded as its first LLR enters the row stage, so
   // the load is selected by a register and stays off the loop's path.
   always_ff @(posedge clk) begin
     if (flow) begin
       if (compare_valid && compare_first)
         step <= start_hot;
+      else if (row_valid && outer && rise_two)
+        step <= step_up_two;
       else if (row_valid && outer)
         step <= step_up;
       else if (row_valid && inner)
