// Ring segment and code registers of one lane.
// The segment shifts on clk_ring while ring_shift is high. The spine decides
// every update alone: its ring_copy strobe copies the segment into the pending
// code, and its ring_commit copies pending into the active code that the trees
// use. The segment is held still around an update by the ring protocol, so the
// copy samples stable bits.
module cir_lane_code
  import cir_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_lane,
  input  logic                     clk_ring,
  input  logic                     rst_core_n,
  input  logic                     rst_ring_n,
  input  logic                     test_enable,
  input  logic                     ring_in,
  input  logic                     ring_shift,
  input  logic                     ring_copy,
  input  logic                     ring_commit,
  output logic                     ring_out,
  output logic [TAPS-1:0][1:0]     code,
  output logic                     busy
);

  logic [LANE_RING_BITS-1:0] segment;
  logic [LANE_RING_BITS-1:0] pending;
  logic                      clk_shift;
  logic                      load;
  logic                      commit;
  logic                      clk_pending;
  logic                      clk_active;

  // ring segment
  cir_clock_gate u_shift_gate (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .enable(ring_shift),
    .test_enable(test_enable),
    .gated_clk(clk_shift)
  );

  always_ff @(posedge clk_shift or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else begin
      segment <= {ring_in, segment[LANE_RING_BITS-1:1]};
    end
  end

  assign ring_out = segment[0];

  // copy and commit strobes from the spine
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load <= 1'b0;
      commit <= 1'b0;
    end else begin
      load <= ring_copy;
      commit <= ring_commit;
    end
  end

  assign busy = load | commit;

  // pending code
  cir_clock_gate u_pending_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(clk_pending)
  );

  always_ff @(posedge clk_pending or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending <= '0;
    end else begin
      pending <= segment;
    end
  end

  // active code
  cir_clock_gate u_active_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(commit),
    .test_enable(test_enable),
    .gated_clk(clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code <= '0;
    end else begin
      code <= pending;
    end
  end

endmodule
