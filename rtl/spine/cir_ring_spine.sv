// Spine ring segment: 53 configuration bits and 55 status bits on clk_ring. An update is
// synchronized into the core here alone, where one register takes it, copies the
// configuration into pending registers and sends one copy strobe to every lane. The update
// becomes pending only if the ring was seen out of reset at the lanes' copy, and one commit
// strobe then moves pending to active in the spine and every lane once no frame accumulates.
// After that decision the core takes a status snapshot and toggles a ready bit, and the ring
// loads the snapshot when the synchronized toggle arrives.
module cir_ring_spine
  import cir_pkg::*;
(
  input  logic                   clk_ring,
  input  logic                   ring_rst_n,
  input  logic                   clk_core,
  input  logic                   core_rst_n,
  input  logic                   ring_seen_n,
  input  logic                   test_enable,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_to_lanes,
  input  logic                   ring_from_lanes,
  output logic                   ring_out,
  input  logic                   sync_detect,
  input  logic                   detect_seen,
  input  logic                   frame_active,
  output logic [LANES-1:0]       lane_ring_copy,
  output logic                   lane_copy_pending,
  output logic [LANES-1:0]       lane_ring_commit,
  output logic [6:0]             active_noise_first,
  output logic [2:0]             active_noise_log2,
  output logic [7:0]             active_noise_scale,
  output logic [7:0]             active_peak_scale,
  output logic [8:0]             active_search_len,
  output logic [12:0]            active_frame_symbols,
  output logic [3:0]             active_mag_shift,
  output logic                   bist_request,
  input  logic [4*LANES-1:0]     bist_fail,
  input  logic                   bist_done,
  input  logic                   bist_busy,
  input  logic                   detector_busy,
  input  logic                   record_waiting,
  input  logic                   fifo_overrun,
  input  logic                   frame_started,
  input  logic                   frame_refused,
  input  logic                   frame_abandoned
);

  localparam int START_BIT = SPINE_CONFIG_BITS - 1;

  logic [SPINE_RING_BITS-1:0]   segment;
  logic [SPINE_RING_BITS-1:0]   shifted;
  logic [SPINE_CONFIG_BITS-1:0] pending;
  logic [START_BIT-1:0]         active;
  logic [SPINE_STATUS_BITS-1:0] snapshot;
  logic [SPINE_STATUS_BITS-1:0] status;

  logic        update_rst_n;
  logic        update_level;
  logic        update_last;
  logic        update_rise;
  logic        copy_take;
  logic [4:0]  copy_delay;
  logic        copy_busy;
  logic        copy_hold;
  logic        ring_live;
  logic        pending_valid;
  logic        commit;
  logic        core_seen_n;
  logic [2:0]  snapshot_wait;
  logic        ready_toggle;
  logic        toggle_level;
  logic        toggle_last;
  logic        status_load;
  logic        overrun_sticky;
  logic [15:0] started_count;
  logic [7:0]  lost_count;
  logic [7:0]  abandoned_count;
  logic        pending_clk;
  logic        active_clk;
  logic        snapshot_clk;
  logic        count_clk;
  logic        ring_clk;

  // update, ignored while the core sees the ring reset
  assign update_rst_n = core_rst_n && ring_seen_n;

  cir_sync u_update_sync (
    .clk(clk_core),
    .rst_n(update_rst_n),
    .d(ring_update),
    .q(update_level)
  );

  always_ff @(posedge clk_core or negedge update_rst_n) begin
    if (!update_rst_n) begin
      update_last <= 1'b0;
    end else begin
      update_last <= update_level;
    end
  end

  assign update_rise = update_level && !update_last;

  // ring reset seen in the core, for the copy check
  cir_sync u_live_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(ring_rst_n),
    .q(ring_live)
  );

  // pending and active configuration
  // No commit while a copy is under way, since pending may then hold an image that the
  // check has not passed yet.
  assign copy_busy = copy_take || copy_delay[0] || copy_delay[1] || copy_delay[2];
  assign commit = pending_valid && !copy_busy && !frame_active && !detect_seen && !sync_detect;
  assign bist_request = commit && pending[START_BIT];

  cir_clock_gate u_pending_gate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable(copy_take),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= segment[SPINE_CONFIG_BITS-1:0];
    end
  end

  cir_clock_gate u_active_gate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable(commit),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= '0;
    end else begin
      active <= pending[START_BIT-1:0];
    end
  end

  assign active_noise_first = active[6:0];
  assign active_noise_log2 = active[9:7];
  assign active_noise_scale = active[17:10];
  assign active_peak_scale = active[25:18];
  assign active_search_len = active[34:26];
  assign active_frame_symbols = active[47:35];
  assign active_mag_shift = active[51:48];

  // update_rise falls at once when the ring reset asserts, so only copy_take and the hold
  // sample it. Every copy, the check and the commit follow copy_take, and all segments then
  // agree even when the reset meets the edge that takes the update.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_take <= 1'b0;
      pending_valid <= 1'b0;
      copy_delay <= '0;
      copy_hold <= 1'b0;
      lane_ring_commit <= '0;
    end else begin
      copy_take <= update_rise;
      copy_delay <= {copy_delay[3:0], copy_take};
      if (copy_delay[2]) begin
        pending_valid <= ring_live;
      end else begin
        pending_valid <= pending_valid && !commit;
      end
      copy_hold <= update_rise || copy_take || copy_delay[0];
      lane_ring_commit <= {LANES{commit}};
    end
  end

  assign lane_ring_copy = {LANES{copy_take}};

  // Copy check. The spine copies its segment at the edge after copy_take and the lanes one
  // edge later, and ring_live shows the ring reset as sampled at the lanes' copy edge two
  // cycles after it. A ring reset that asserted before that edge may have cleared part of
  // an image, so the update is dropped, and a pending update that it overwrote goes with
  // it. Sampling a full cycle after the spine's copy keeps the check clear of the race
  // between its own input and the segment's clear. A later ring reset finds every image
  // copied, so the update stands.
  //
  // The hold keeps the lanes' ring reset off from the edge that takes the update until one
  // cycle after the lanes' copy, so a ring reset that the check just misses at that edge
  // cannot clear them first. One register covers all three cycles, since an OR of registers
  // that hand over at one edge could glitch low there and pulse the lanes' asynchronous ring
  // reset. It samples update_rise like copy_take, so in a layout it can still rise after a
  // ring reset that asserted within the cancel path before the edge; the check then drops
  // the update.
  assign lane_copy_pending = copy_hold;

  // status counters
  cir_clock_gate u_count_gate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable(fifo_overrun || frame_started || frame_refused || frame_abandoned),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_sticky <= 1'b0;
      started_count <= '0;
      lost_count <= '0;
      abandoned_count <= '0;
    end else begin
      if (fifo_overrun) begin
        overrun_sticky <= 1'b1;
      end
      if (frame_started) begin
        started_count <= started_count + 1'b1;
      end
      if (frame_refused && lost_count != 8'hff) begin
        lost_count <= lost_count + 1'b1;
      end
      if (frame_abandoned && abandoned_count != 8'hff) begin
        abandoned_count <= abandoned_count + 1'b1;
      end
    end
  end

  // status snapshot one cycle after the earliest commit of the update
  assign status = {
    abandoned_count,
    lost_count,
    started_count,
    overrun_sticky,
    record_waiting,
    detector_busy,
    frame_active,
    pending_valid,
    bist_busy,
    bist_done,
    bist_fail
  };

  cir_clock_gate u_snapshot_gate (
    .clk(clk_core),
    .rst_n(ring_seen_n),
    .enable(copy_delay[4]),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  // The snapshot and the toggle are cleared by the ring reset only, so a core reset never
  // changes a snapshot that the ring may be loading, and cannot fake a load.
  always_ff @(posedge snapshot_clk or negedge ring_seen_n) begin
    if (!ring_seen_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= status;
    end
  end

  // core reset seen on the core clock
  cir_sync u_core_seen_sync (
    .clk(clk_core),
    .rst_n(ring_seen_n),
    .d(core_rst_n),
    .q(core_seen_n)
  );

  // A core reset that asserts while the snapshot is taken can leave it part cleared. The
  // toggle therefore waits three cycles, by which time the synchronizer shows any reset
  // that met the capture, and such a snapshot is never loaded.
  always_ff @(posedge clk_core or negedge ring_seen_n) begin
    if (!ring_seen_n) begin
      snapshot_wait <= '0;
      ready_toggle <= 1'b0;
    end else begin
      snapshot_wait <= {snapshot_wait[1:0], copy_delay[4] && core_seen_n};
      if (snapshot_wait[2] && core_seen_n) begin
        ready_toggle <= !ready_toggle;
      end
    end
  end

  // ring side
  cir_sync u_toggle_sync (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(ready_toggle),
    .q(toggle_level)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_level;
    end
  end

  assign status_load = toggle_level != toggle_last;

  cir_clock_gate u_ring_gate (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .enable(ring_shift || status_load),
    .test_enable(test_enable),
    .gated_clk(ring_clk)
  );

  assign shifted = {ring_in, segment[SPINE_RING_BITS-1:1]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else begin
      if (ring_shift) begin
        segment[SPINE_CONFIG_BITS-1:0] <= shifted[SPINE_CONFIG_BITS-1:0];
      end
      if (status_load) begin
        segment[SPINE_RING_BITS-1:SPINE_CONFIG_BITS] <= snapshot;
      end else if (ring_shift) begin
        segment[SPINE_RING_BITS-1:SPINE_CONFIG_BITS] <= shifted[SPINE_RING_BITS-1:SPINE_CONFIG_BITS];
      end
    end
  end

  // Ring bit 0 is the last bit of lane 3, so its output goes to the pin unregistered.
  assign ring_to_lanes = segment[0];
  assign ring_out = ring_from_lanes;

endmodule
