// Masthead-CIR: four hardened lanes around the spine.
module masthead_cir
  import cir_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_sample,
  input  logic                   clk_ring,
  input  logic                   rst_core_n,
  input  logic                   rst_sample_n,
  input  logic                   rst_ring_n,
  input  logic [23:0]            smp_i,
  input  logic [23:0]            smp_q,
  input  logic                   sync_detect,
  input  logic                   sync_sfd,
  input  logic                   sync_symbol,
  input  logic                   sync_advance,
  input  logic                   sync_retard,
  output logic [127:0]           res_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_out,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // lane-facing buses, index = lane
  logic                        lane_rst_core_n;
  logic                        lane_rst_ring_n;
  logic [LANES-1:0]            smp_valid;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_i;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_q;
  logic [LANES-1:0]            corr_valid;
  logic [LANES-1:0][CORR_WIDTH-1:0] corr_i;
  logic [LANES-1:0][CORR_WIDTH-1:0] corr_q;
  logic [LANES-1:0]            acc_valid;
  logic [LANES-1:0][TAP_BITS-1:0] acc_tap;
  logic [LANES-1:0]            acc_buffer;
  logic [LANES-1:0]            acc_load;
  logic [LANES-1:0][CORR_WIDTH-1:0] acc_i;
  logic [LANES-1:0][CORR_WIDTH-1:0] acc_q;
  logic [LANES-1:0]            rd_valid;
  logic [LANES-1:0][TAP_BITS-1:0] rd_tap;
  logic [LANES-1:0]            rd_buffer;
  logic [LANES-1:0]            rd_data_valid;
  logic [LANES-1:0][ACC_WIDTH-1:0] rd_data_i;
  logic [LANES-1:0][ACC_WIDTH-1:0] rd_data_q;
  logic [LANES-1:0]            bist_en;
  logic [LANES-1:0]            bist_men;
  logic [LANES-1:0]            bist_wen;
  logic [LANES-1:0]            bist_ren;
  logic [LANES-1:0][5:0]       bist_addr;
  logic [LANES-1:0]            bist_data;
  logic [LANES-1:0]            bist_clear;
  logic [LANES-1:0][3:0]       bist_fail;
  logic [LANES:0]              ring_chain;
  logic [LANES-1:0]            lane_ring_shift;
  logic [LANES-1:0]            lane_ring_copy;
  logic [LANES-1:0]            ring_commit;

  cir_spine u_spine (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n(rst_ring_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .sync_detect(sync_detect),
    .sync_sfd(sync_sfd),
    .sync_symbol(sync_symbol),
    .sync_advance(sync_advance),
    .sync_retard(sync_retard),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_to_lanes(ring_chain[0]),
    .ring_from_lanes(ring_chain[LANES]),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_CHAINS-1 -: SPINE_SCAN_CHAINS]),
    .scan_out(scan_out[SCAN_CHAINS-1 -: SPINE_SCAN_CHAINS]),
    .lane_rst_core_n(lane_rst_core_n),
    .lane_rst_ring_n(lane_rst_ring_n),
    .lane_smp_valid(smp_valid),
    .lane_smp_i(lane_smp_i),
    .lane_smp_q(lane_smp_q),
    .lane_corr_valid(corr_valid),
    .lane_corr_i(corr_i),
    .lane_corr_q(corr_q),
    .lane_acc_valid(acc_valid),
    .lane_acc_tap(acc_tap),
    .lane_acc_buffer(acc_buffer),
    .lane_acc_load(acc_load),
    .lane_acc_i(acc_i),
    .lane_acc_q(acc_q),
    .lane_rd_valid(rd_valid),
    .lane_rd_tap(rd_tap),
    .lane_rd_buffer(rd_buffer),
    .lane_rd_data_valid(rd_data_valid),
    .lane_rd_data_i(rd_data_i),
    .lane_rd_data_q(rd_data_q),
    .lane_bist_en(bist_en),
    .lane_bist_men(bist_men),
    .lane_bist_wen(bist_wen),
    .lane_bist_ren(bist_ren),
    .lane_bist_addr(bist_addr),
    .lane_bist_data(bist_data),
    .lane_bist_clear(bist_clear),
    .lane_bist_fail(bist_fail),
    .lane_ring_shift(lane_ring_shift),
    .lane_ring_copy(lane_ring_copy),
    .lane_ring_commit(ring_commit)
  );

  // lanes 0 to 3; the ring runs spine, lane 0, 1, 2, 3 and back to the spine
  cir_lane u_lane0 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(lane_rst_core_n),
    .rst_ring_n(lane_rst_ring_n),
    .smp_valid(smp_valid[0]),
    .smp_i(lane_smp_i[0]),
    .smp_q(lane_smp_q[0]),
    .corr_valid(corr_valid[0]),
    .corr_i(corr_i[0]),
    .corr_q(corr_q[0]),
    .acc_valid(acc_valid[0]),
    .acc_tap(acc_tap[0]),
    .acc_buffer(acc_buffer[0]),
    .acc_load(acc_load[0]),
    .acc_i(acc_i[0]),
    .acc_q(acc_q[0]),
    .rd_valid(rd_valid[0]),
    .rd_tap(rd_tap[0]),
    .rd_buffer(rd_buffer[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data_i(rd_data_i[0]),
    .rd_data_q(rd_data_q[0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0]),
    .bist_clear(bist_clear[0]),
    .bist_fail(bist_fail[0]),
    .ring_in(ring_chain[0]),
    .ring_shift(lane_ring_shift[0]),
    .ring_copy(lane_ring_copy[0]),
    .ring_commit(ring_commit[0]),
    .ring_out(ring_chain[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  cir_lane u_lane1 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(lane_rst_core_n),
    .rst_ring_n(lane_rst_ring_n),
    .smp_valid(smp_valid[1]),
    .smp_i(lane_smp_i[1]),
    .smp_q(lane_smp_q[1]),
    .corr_valid(corr_valid[1]),
    .corr_i(corr_i[1]),
    .corr_q(corr_q[1]),
    .acc_valid(acc_valid[1]),
    .acc_tap(acc_tap[1]),
    .acc_buffer(acc_buffer[1]),
    .acc_load(acc_load[1]),
    .acc_i(acc_i[1]),
    .acc_q(acc_q[1]),
    .rd_valid(rd_valid[1]),
    .rd_tap(rd_tap[1]),
    .rd_buffer(rd_buffer[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data_i(rd_data_i[1]),
    .rd_data_q(rd_data_q[1]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[1]),
    .bist_data(bist_data[1]),
    .bist_clear(bist_clear[1]),
    .bist_fail(bist_fail[1]),
    .ring_in(ring_chain[1]),
    .ring_shift(lane_ring_shift[1]),
    .ring_copy(lane_ring_copy[1]),
    .ring_commit(ring_commit[1]),
    .ring_out(ring_chain[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  cir_lane u_lane2 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(lane_rst_core_n),
    .rst_ring_n(lane_rst_ring_n),
    .smp_valid(smp_valid[2]),
    .smp_i(lane_smp_i[2]),
    .smp_q(lane_smp_q[2]),
    .corr_valid(corr_valid[2]),
    .corr_i(corr_i[2]),
    .corr_q(corr_q[2]),
    .acc_valid(acc_valid[2]),
    .acc_tap(acc_tap[2]),
    .acc_buffer(acc_buffer[2]),
    .acc_load(acc_load[2]),
    .acc_i(acc_i[2]),
    .acc_q(acc_q[2]),
    .rd_valid(rd_valid[2]),
    .rd_tap(rd_tap[2]),
    .rd_buffer(rd_buffer[2]),
    .rd_data_valid(rd_data_valid[2]),
    .rd_data_i(rd_data_i[2]),
    .rd_data_q(rd_data_q[2]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr[2]),
    .bist_data(bist_data[2]),
    .bist_clear(bist_clear[2]),
    .bist_fail(bist_fail[2]),
    .ring_in(ring_chain[2]),
    .ring_shift(lane_ring_shift[2]),
    .ring_copy(lane_ring_copy[2]),
    .ring_commit(ring_commit[2]),
    .ring_out(ring_chain[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  cir_lane u_lane3 (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(lane_rst_core_n),
    .rst_ring_n(lane_rst_ring_n),
    .smp_valid(smp_valid[3]),
    .smp_i(lane_smp_i[3]),
    .smp_q(lane_smp_q[3]),
    .corr_valid(corr_valid[3]),
    .corr_i(corr_i[3]),
    .corr_q(corr_q[3]),
    .acc_valid(acc_valid[3]),
    .acc_tap(acc_tap[3]),
    .acc_buffer(acc_buffer[3]),
    .acc_load(acc_load[3]),
    .acc_i(acc_i[3]),
    .acc_q(acc_q[3]),
    .rd_valid(rd_valid[3]),
    .rd_tap(rd_tap[3]),
    .rd_buffer(rd_buffer[3]),
    .rd_data_valid(rd_data_valid[3]),
    .rd_data_i(rd_data_i[3]),
    .rd_data_q(rd_data_q[3]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen[3]),
    .bist_ren(bist_ren[3]),
    .bist_addr(bist_addr[3]),
    .bist_data(bist_data[3]),
    .bist_clear(bist_clear[3]),
    .bist_fail(bist_fail[3]),
    .ring_in(ring_chain[3]),
    .ring_shift(lane_ring_shift[3]),
    .ring_copy(lane_ring_copy[3]),
    .ring_commit(ring_commit[3]),
    .ring_out(ring_chain[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

endmodule
