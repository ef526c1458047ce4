--- a/rtl/ixia_select.sv
+++ b/rtl/ixia_select.sv
@@ -9,6 +9,7 @@
   input  logic [NUM_SLOPES*25-1:0] totals,
   input  logic [15:0]              coef_k,
   input  logic [15:0]              coef_c,
+  input  logic [3:0]               previous,
   output logic                     done,
   output logic                     found,
   output logic [3:0]               index,
@@ -148,8 +149,20 @@
     return above[0];
   endfunction
 
+  function automatic logic [3:0] distance(input logic [3:0] candidate, input logic [3:0] base);
+    return candidate > base ? candidate - base : base - candidate;
+  endfunction
+
+  // Of two equal sums the candidate nearer the previous choice wins, and the
+  // left one at equal distance.
   for (genvar n = 1; n < LEAVES; n++) begin : node
-    assign node_right[n] = node_valid[2*n+1] && (!node_valid[2*n] || greater(node_sum[2*n+1], node_sum[2*n]));
+    logic tie;
+    logic nearer;
+
+    assign tie = node_valid[2*n] && node_valid[2*n+1] && node_sum[2*n+1] == node_sum[2*n];
+    assign nearer = distance(node_index[2*n+1], previous) < distance(node_index[2*n], previous);
+    assign node_right[n] = (node_valid[2*n+1] && (!node_valid[2*n] || greater(node_sum[2*n+1], node_sum[2*n])))
+                           || (tie && nearer);
   end
 
   for (genvar n = 2; n < LEAVES; n++) begin : inner
--- a/rtl/ixia_sfp.sv
+++ b/rtl/ixia_sfp.sv
@@ -191,23 +191,25 @@
   logic [3:0]  select_index;
   logic [8:0]  select_offset;
   logic [20:0] select_sum;
+  logic [3:0]  slope_index;
 
   ixia_select #(
     .NUM_SLOPES (NUM_SLOPES)
   ) select (
-    .clk     (clk),
-    .rst_n   (core_rst_n),
-    .start   (select_start),
-    .sums    (sums),
-    .offsets (offsets),
-    .totals  (totals),
-    .coef_k  (coef_k),
-    .coef_c  (coef_c),
-    .done    (select_done),
-    .found   (select_found),
-    .index   (select_index),
-    .offset  (select_offset),
-    .sum     (select_sum)
+    .clk      (clk),
+    .rst_n    (core_rst_n),
+    .start    (select_start),
+    .sums     (sums),
+    .offsets  (offsets),
+    .totals   (totals),
+    .coef_k   (coef_k),
+    .coef_c   (coef_c),
+    .previous (slope_index),
+    .done     (select_done),
+    .found    (select_found),
+    .index    (select_index),
+    .offset   (select_offset),
+    .sum      (select_sum)
   );
 
   // tracker
@@ -266,7 +268,6 @@
   logic        record_load;
   logic [7:0]  frames;
   logic        locked;
-  logic [3:0]  slope_index;
   logic [15:0] photons;
 
   ixia_frame #(
