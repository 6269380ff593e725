// Ring reset checks inside the top, bound into its testbench
`timescale 1ns/1ps

module ring_reset_checks
  import cir_pkg::*;
(
  input logic clk_core,
  input logic test_mode,
  input logic scan_en
);

  int lane_releases = 0;
  int copies = 0;
  int commits = 0;

  // lanes' ring reset released with the spine's
  always @(posedge dut.lane_rst_ring_n) begin
    lane_releases++;
    if (!test_mode && !dut.u_spine.ring_rst_n_synced)
      $error("the lanes' ring reset rose while the spine's synchronized ring reset was low");
  end

  // Copy check. A segment's copy of an update is tainted when the segment's own ring reset is
  // low at its copy edge or was low at any time since the edge that took the update, and one
  // tainted copy taints the update, whose image no segment may then commit. update_rise is
  // high before the taking edge, and the enables of the gates in front of a segment's pending
  // and active registers are high before its copy and commit edges. Segment 0 is the spine,
  // 1 to 4 are lanes 0 to 3.
  localparam int SEGMENTS = LANES + 1;

  logic [SEGMENTS-1:0] segment_ring_rst_n;
  logic [SEGMENTS-1:0] segment_core_rst_n;
  logic [SEGMENTS-1:0] segment_copy;
  logic [SEGMENTS-1:0] segment_commit;
  logic [SEGMENTS-1:0] segment_ring_rst_last = '0;
  real segment_release_ns [SEGMENTS] = '{default: -1.0e9};
  int  pending_image [SEGMENTS] = '{default: 0};
  int  active_image [SEGMENTS] = '{default: 0};
  int  updates_taken = 0;
  real update_taken_ns = 0.0;
  bit  update_tainted [int];

  assign segment_ring_rst_n = {dut.u_lane3.rst_ring_n, dut.u_lane2.rst_ring_n, dut.u_lane1.rst_ring_n,
                               dut.u_lane0.rst_ring_n, dut.u_spine.ring_rst_n_synced};
  assign segment_core_rst_n = {dut.u_lane3.u_code.rst_core_n, dut.u_lane2.u_code.rst_core_n,
                               dut.u_lane1.u_code.rst_core_n, dut.u_lane0.u_code.rst_core_n,
                               dut.u_spine.u_ring.core_rst_n};
  assign segment_copy = {dut.u_lane3.u_code.u_pending_gate.enable, dut.u_lane2.u_code.u_pending_gate.enable,
                         dut.u_lane1.u_code.u_pending_gate.enable, dut.u_lane0.u_code.u_pending_gate.enable,
                         dut.u_spine.u_ring.u_pending_gate.enable};
  assign segment_commit = {dut.u_lane3.u_code.u_active_gate.enable, dut.u_lane2.u_code.u_active_gate.enable,
                           dut.u_lane1.u_code.u_active_gate.enable, dut.u_lane0.u_code.u_active_gate.enable,
                           dut.u_spine.u_ring.u_active_gate.enable};

  always @(segment_ring_rst_n) begin
    for (int s = 0; s < SEGMENTS; s++)
      if (segment_ring_rst_n[s] && !segment_ring_rst_last[s]) segment_release_ns[s] = $realtime;
    segment_ring_rst_last = segment_ring_rst_n;
  end

  initial update_tainted[0] = 1'b0;

  // Commits go first, since a commit at a copy edge takes the old image. In release 1.0 the
  // spine copies at the taking edge and may commit before the lanes copy, so a late tainted
  // copy is also checked against the images already active.
  always @(posedge clk_core) begin
    if (test_mode || scan_en) begin
      pending_image = '{default: 0};
      active_image = '{default: 0};
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        if (segment_core_rst_n[s] && segment_commit[s]) begin
          commits++;
          active_image[s] = pending_image[s];
          if (update_tainted[active_image[s]])
            $error("segment %0d committed update %0d, of which a copy was made in a ring reset",
                   s, active_image[s]);
        end
      end

      if (dut.u_spine.u_ring.update_rise) begin
        updates_taken++;
        update_tainted[updates_taken] = 1'b0;
        update_taken_ns = $realtime;
      end

      for (int s = 0; s < SEGMENTS; s++) begin
        if (segment_core_rst_n[s] && segment_copy[s]) begin
          copies++;
          pending_image[s] = updates_taken;
          if (!segment_ring_rst_n[s] || segment_release_ns[s] >= update_taken_ns) begin
            update_tainted[updates_taken] = 1'b1;
            for (int t = 0; t < SEGMENTS; t++)
              if (active_image[t] == updates_taken)
                $error("segment %0d copied update %0d in a ring reset after segment %0d committed it",
                       s, updates_taken, t);
          end
        end
        if (!segment_core_rst_n[s]) begin
          pending_image[s] = 0;
          active_image[s] = 0;
        end
      end
    end
  end

  final $display("RING CHECKS %0d updates, %0d copies, %0d commits, %0d lane ring reset releases",
                 updates_taken, copies, commits, lane_releases);

endmodule

bind masthead_cir_tb ring_reset_checks u_ring_reset_checks (
  .clk_core(clk_core),
  .test_mode(test_mode),
  .scan_en(scan_en)
);
