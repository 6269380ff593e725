diff -ruN a/rtl/common/cir_reset_hold.sv b/rtl/common/cir_reset_hold.sv
--- a/rtl/common/cir_reset_hold.sv
+++ b/rtl/common/cir_reset_hold.sv
@@ -0,0 +1,25 @@
+// Hold latch on an asynchronous reset, built from two cells
+module cir_reset_hold (
+  input  logic rst_in_n,
+  input  logic hold_rst_n,
+  output logic rst_out_n
+);
+
+  logic rst_out_low;
+
+  // The output rises only with rst_in_n. While rst_in_n is low it follows hold_rst_n down
+  // and then stays low, so a hold that rises after the reset has asserted cannot release
+  // it. The loop is cut at rst_out_n for timing and equivalence.
+  sg13g2_a21oi_1 u_latch (
+    .A1(hold_rst_n),
+    .A2(rst_out_n),
+    .B1(rst_in_n),
+    .Y(rst_out_low)
+  );
+
+  sg13g2_inv_1 u_out (
+    .A(rst_out_low),
+    .Y(rst_out_n)
+  );
+
+endmodule
diff -ruN a/rtl/spine/cir_ring_spine.sv b/rtl/spine/cir_ring_spine.sv
--- a/rtl/spine/cir_ring_spine.sv
+++ b/rtl/spine/cir_ring_spine.sv
@@ -194,8 +194,8 @@
   // cannot clear them first. One register covers all three cycles, since an OR of registers
   // that hand over at one edge could glitch low there and pulse the lanes' asynchronous ring
   // reset. It samples update_rise like copy_take, so in a layout it can still rise after a
-  // ring reset that asserted within the cancel path before the edge; the check then drops
-  // the update.
+  // ring reset that asserted within the cancel path before the edge. The check then drops
+  // the update, and the latch after the hold keeps the lanes' ring reset low.
   assign lane_copy_pending = copy_hold;
 
   // status counters
diff -ruN a/rtl/spine/cir_spine.sv b/rtl/spine/cir_spine.sv
--- a/rtl/spine/cir_spine.sv
+++ b/rtl/spine/cir_spine.sv
@@ -72,6 +72,7 @@
   logic core_release_n;
   logic ring_rst_n_synced;
   logic lane_copy_pending;
+  logic lane_ring_hold_n;
   logic ring_seen_n;
   logic sample_synced_n;
   logic sample_seen_n;
@@ -213,9 +214,15 @@
   // The lanes' ring reset waits while a copy strobe is on its way to them. The hold is one
   // core register, set by an update that the core takes, so the combined reset falls once,
   // at the later of the two. A ring reset that asserts within the update's cancel path can
-  // still meet a rising hold, and the ring control's copy check then drops the update. In
-  // test mode the pin drives it directly.
-  assign lane_rst_ring_n = test_mode ? ring_rst_n_synced : (ring_rst_n_synced || lane_copy_pending);
+  // still meet a rising hold, so the combined reset passes a latch that lets it rise only
+  // with the synchronized reset (design review D10). In test mode the pin drives it directly.
+  assign lane_ring_hold_n = test_mode ? ring_rst_n_synced : (ring_rst_n_synced || lane_copy_pending);
+
+  cir_reset_hold u_lane_ring_hold (
+    .rst_in_n(ring_rst_n_synced),
+    .hold_rst_n(lane_ring_hold_n),
+    .rst_out_n(lane_rst_ring_n)
+  );
 
   // sample input and FIFO
   cir_sample_capture u_capture (
