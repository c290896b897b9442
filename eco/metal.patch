Metal revision of demap_layer and demap_top: block sequence number and
revision field 0x01

Each partition counts the block headers that it sends and writes the count,
modulo 16, into header bits [50:47] (Interface specification, "Block
format"). Only core reset clears it. ID reads 0x444D0101 (revision field
0x01). The change is made in metal only, on the routed base layouts, so it
is placed where the spares can carry it: the count runs on the free clock,
whose leaves carry the spare flops, and is ORed into the header at the
output register, whose data input is a short local net. The header leaves
the FIFO with those bits at zero, as in the base revision. The count
advances from the output register's first flag, a cycle after the header,
so that its carry chain starts early in the cycle.
ID bit 0 comes from the tie-high cell beside its tie-low (module
revision_tie).

Make copies rtl/ to build/metal/rtl/ and applies this patch there with no
fuzz, so a base change near one of its hunks stops the build.

--- a/rtl/layer/demap_layer.sv
+++ b/rtl/layer/demap_layer.sv
@@ -367,8 +367,26 @@
     end
   end
 
+  // Block sequence number
+  // Headers leave the FIFO with bits [50:47] at zero. The count of headers
+  // sent since the last core reset is ORed into them on the way to the
+  // output register. It advances from that register's first flag, one cycle
+  // after the header, which is in time for the next one, since a block has
+  // at least two words.
+  logic       header_out;
+  logic [3:0] block_sequence;
+
+  assign header_out = reset_n && word_first;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      block_sequence <= 4'd0;
+    else if (ew_first)
+      block_sequence <= block_sequence + 4'd1;
+  end
+
   always_ff @(posedge clk) begin
-    ew_data <= word_data;
+    ew_data <= word_data | {13'd0, header_out ? block_sequence : 4'd0, 47'd0};
   end
 
   // Status
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -45,7 +45,7 @@
   localparam int THRESHOLD_BITS = demap_pkg::THRESHOLD_BITS;
   localparam int LAYERS         = demap_pkg::LAYERS;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_0100;
+  localparam logic [31:0] ID_VALUE = 32'h444D_0101;
   localparam logic [9:0]  N_PRB_RESET = 10'(demap_pkg::PRB_MAX);
   localparam logic [9:0]  CFG_N_PRB = 10'd511;
 
