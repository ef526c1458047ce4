--- a/rtl/ixia_ring.sv
+++ b/rtl/ixia_ring.sv
@@ -18,6 +18,7 @@
   input  logic                     locked,
   input  logic [3:0]               slope_index,
   input  logic [15:0]              photons,
+  input  logic                     saturation,
   output logic [NUM_SLOPES*16-1:0] slopes,
   output logic [21:0]              origin,
   output logic [3:0]               bin_shift,
@@ -33,7 +34,7 @@
   localparam int RING_BITS = P + 128;
   localparam int SHADOW_BITS = P + 96;
   localparam int CONFIG_BITS = P + 92;
-  localparam int STATUS_BITS = 29;
+  localparam int STATUS_BITS = 30;
 
   localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {
     9'd32,
@@ -115,7 +116,7 @@
       end
       if (load_status) begin
         shift[RING_BITS-1:SHADOW_BITS] <= acknowledge_seen
-            ? {status_hold[28:13], 3'b000, status_hold[12:0]} : '0;
+            ? {status_hold[28:13], 2'b00, status_hold[29], status_hold[12:0]} : '0;
       end else if (ring_en && !ring_cap) begin
         shift[RING_BITS-1:SHADOW_BITS] <= {ring_sdi, shift[RING_BITS-1:SHADOW_BITS+1]};
       end
@@ -194,6 +195,21 @@
     .q     (ring_alive)
   );
 
+  // saturation flag
+  // A saturation in the snapshot's own cycle wins over the clear, so that the
+  // flag keeps it for the next snapshot.
+  logic saturation_flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_flag <= 1'b0;
+    end else if (saturation) begin
+      saturation_flag <= 1'b1;
+    end else if (answer) begin
+      saturation_flag <= 1'b0;
+    end
+  end
+
   // status snapshot
   // After a core reset the core answers only a request that it has seen low,
   // so that a request from before the reset, which the ring may have seen
@@ -218,7 +234,7 @@
 
   always_ff @(posedge clk) begin
     if (answer) begin
-      status_hold <= {photons, slope_index, locked, frames};
+      status_hold <= {saturation_flag, photons, slope_index, locked, frames};
     end
   end
 
--- a/rtl/ixia_sfp.sv
+++ b/rtl/ixia_sfp.sv
@@ -133,6 +133,8 @@
   logic [NUM_SLOPES*21-1:0] sums;
   logic [NUM_SLOPES*9-1:0]  offsets;
   logic [NUM_SLOPES*25-1:0] totals;
+  logic [NUM_SLOPES-1:0]    sat_events;
+  logic                     saturation;
 
   for (genvar k = 0; k < NUM_SLOPES; k++) begin : lane
     logic        bin_valid;
@@ -153,7 +155,6 @@
       .out_bin   (bin)
     );
 
-    // sat_event stays open until the saturation flag is added to the status
     ixia_bank bank (
       .clk        (clk),
       .rst_n      (core_rst_n),
@@ -164,9 +165,7 @@
       .scan_valid (scan_valid),
       .scan_word  (scan_word),
       .scan_done  (bank_done[k]),
-      /* verilator lint_off PINCONNECTEMPTY */
-      .sat_event  ()
-      /* verilator lint_on PINCONNECTEMPTY */
+      .sat_event  (sat_events[k])
     );
 
     ixia_window window (
@@ -184,6 +183,8 @@
     );
   end
 
+  assign saturation = |sat_events;
+
   // selection
   logic        select_start;
   logic        select_done;
@@ -337,6 +338,7 @@
     .locked       (locked),
     .slope_index  (slope_index),
     .photons      (photons),
+    .saturation   (saturation),
     .slopes       (slopes),
     .origin       (origin),
     .bin_shift    (bin_shift),
