Ring copy check in the spine (design review D5 and D6), applied by make to a copy of rtl/.

--- a/rtl/spine/cir_ring_spine.sv
+++ b/rtl/spine/cir_ring_spine.sv
@@ -1,9 +1,10 @@
 // Spine ring segment: 53 configuration bits and 55 status bits on clk_ring. An update is
-// synchronized into the core here alone, where it copies the configuration into pending
-// registers and sends one copy strobe to every lane, and one commit strobe moves pending to
-// active in the spine and every lane once no frame accumulates. Two cycles after the copy
-// the core takes a status snapshot and toggles a ready bit, and the ring loads the snapshot
-// when the synchronized toggle arrives.
+// synchronized into the core here alone, where one register takes it, copies the
+// configuration into pending registers and sends one copy strobe to every lane. The update
+// becomes pending only if the ring was seen out of reset at the lanes' copy, and one commit
+// strobe then moves pending to active in the spine and every lane once no frame accumulates.
+// After that decision the core takes a status snapshot and toggles a ready bit, and the ring
+// loads the snapshot when the synchronized toggle arrives.
 module cir_ring_spine
   import cir_pkg::*;
 (
@@ -57,8 +58,11 @@
   logic        update_level;
   logic        update_last;
   logic        update_rise;
-  logic [1:0]  copy_delay;
+  logic        copy_take;
+  logic [4:0]  copy_delay;
+  logic        copy_busy;
   logic        copy_hold;
+  logic        ring_live;
   logic        pending_valid;
   logic        commit;
   logic        ready_toggle;
@@ -95,14 +99,25 @@
 
   assign update_rise = update_level && !update_last;
 
+  // ring reset seen in the core, for the copy check
+  cir_sync u_live_sync (
+    .clk(clk_core),
+    .rst_n(core_rst_n),
+    .d(ring_rst_n),
+    .q(ring_live)
+  );
+
   // pending and active configuration
-  assign commit = pending_valid && !frame_active && !detect_seen && !sync_detect;
+  // No commit while a copy is under way, since pending may then hold an image that the
+  // check has not passed yet.
+  assign copy_busy = copy_take || copy_delay[0] || copy_delay[1] || copy_delay[2];
+  assign commit = pending_valid && !copy_busy && !frame_active && !detect_seen && !sync_detect;
   assign bist_request = commit && pending[START_BIT];
 
   cir_clock_gate u_pending_gate (
     .clk(clk_core),
     .rst_n(core_rst_n),
-    .enable(update_rise),
+    .enable(copy_take),
     .test_enable(test_enable),
     .gated_clk(pending_clk)
   );
@@ -139,27 +154,46 @@
   assign active_frame_symbols = active[47:35];
   assign active_mag_shift = active[51:48];
 
+  // update_rise falls at once when the ring reset asserts, so only copy_take and the hold
+  // sample it. Every copy, the check and the commit follow copy_take, and all segments then
+  // agree even when the reset meets the edge that takes the update.
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
+      copy_take <= 1'b0;
       pending_valid <= 1'b0;
       copy_delay <= '0;
-      lane_ring_copy <= '0;
       copy_hold <= 1'b0;
       lane_ring_commit <= '0;
     end else begin
-      pending_valid <= update_rise || (pending_valid && !commit);
-      copy_delay <= {copy_delay[0], update_rise};
-      lane_ring_copy <= {LANES{update_rise}};
-      copy_hold <= update_rise || lane_ring_copy[0];
+      copy_take <= update_rise;
+      copy_delay <= {copy_delay[3:0], copy_take};
+      if (copy_delay[2]) begin
+        pending_valid <= ring_live;
+      end else begin
+        pending_valid <= pending_valid && !commit;
+      end
+      copy_hold <= update_rise || copy_take || copy_delay[0];
       lane_ring_commit <= {LANES{commit}};
     end
   end
 
-  // A lane copies its segment two edges after the spine issues the strobe. Until then the
-  // lanes' ring reset is held off, so a ring reset in those cycles cannot hand the lanes a
-  // cleared segment while the spine has copied its own intact one. One register covers both
-  // cycles, since an OR of two registers that hand over at one edge could glitch low there
-  // and pulse the lanes' asynchronous ring reset.
+  assign lane_ring_copy = {LANES{copy_take}};
+
+  // Copy check. The spine copies its segment at the edge after copy_take and the lanes one
+  // edge later, and ring_live shows the ring reset as sampled at the lanes' copy edge two
+  // cycles after it. A ring reset that asserted before that edge may have cleared part of
+  // an image, so the update is dropped, and a pending update that it overwrote goes with
+  // it. Sampling a full cycle after the spine's copy keeps the check clear of the race
+  // between its own input and the segment's clear. A later ring reset finds every image
+  // copied, so the update stands.
+  //
+  // The hold keeps the lanes' ring reset off from the edge that takes the update until one
+  // cycle after the lanes' copy, so a ring reset that the check just misses at that edge
+  // cannot clear them first. One register covers all three cycles, since an OR of registers
+  // that hand over at one edge could glitch low there and pulse the lanes' asynchronous ring
+  // reset. It samples update_rise like copy_take, so in a layout it can still rise after a
+  // ring reset that asserted within the cancel path before the edge; the check then drops
+  // the update.
   assign lane_copy_pending = copy_hold;
 
   // status counters
@@ -193,7 +227,7 @@
     end
   end
 
-  // status snapshot two cycles after the copy
+  // status snapshot one cycle after the earliest commit of the update
   assign status = {
     abandoned_count,
     lost_count,
@@ -211,7 +245,7 @@
   cir_clock_gate u_snapshot_gate (
     .clk(clk_core),
     .rst_n(core_rst_n),
-    .enable(copy_delay[1]),
+    .enable(copy_delay[4]),
     .test_enable(test_enable),
     .gated_clk(snapshot_clk)
   );
@@ -229,7 +263,7 @@
   always_ff @(posedge clk_core or negedge ring_seen_n) begin
     if (!ring_seen_n) begin
       ready_toggle <= 1'b0;
-    end else if (copy_delay[1]) begin
+    end else if (copy_delay[4]) begin
       ready_toggle <= !ready_toggle;
     end
   end
--- a/rtl/spine/cir_spine.sv
+++ b/rtl/spine/cir_spine.sv
@@ -202,10 +202,10 @@
   assign read_rst_n = core_rst_n && sample_seen_n;
   assign lane_rst_core_n = core_release_n;
   // The lanes' ring reset waits while a copy strobe is on its way to them. The hold is one
-  // core register, set by an update that the core takes while the ring reset is high, so the
-  // combined reset falls once, at the later of the two. A ring reset that falls just before
-  // the edge taking an update is a known exception (design review D5). In test mode the pin
-  // drives it directly.
+  // core register, set by an update that the core takes, so the combined reset falls once,
+  // at the later of the two. A ring reset that asserts within the update's cancel path can
+  // still meet a rising hold, and the ring control's copy check then drops the update. In
+  // test mode the pin drives it directly.
   assign lane_rst_ring_n = test_mode ? ring_rst_n_synced : (ring_rst_n_synced || lane_copy_pending);
 
   // sample input and FIFO
