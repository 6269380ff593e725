// Spine of Masthead-CIR, the top-level logic between the four lanes. Samples are captured
// on clk_sample and cross to the core in the sample FIFO, the frame control feeds each lane
// its phase, and the rotator returns every correlation to the lane and tap of the current
// offset. The detector reads the finished buffer into one record on the result link, and the
// ring segment, the commit of new settings and the memory BIST also sit here.
module cir_spine
  import cir_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         clk_sample,
  input  logic                         clk_ring,
  input  logic                         rst_core_n,
  input  logic                         rst_sample_n,
  input  logic                         rst_ring_n,
  input  logic [23:0]                  smp_i,
  input  logic [23:0]                  smp_q,
  input  logic                         sync_detect,
  input  logic                         sync_sfd,
  input  logic                         sync_symbol,
  input  logic                         sync_advance,
  input  logic                         sync_retard,
  output logic [127:0]                 res_data,
  output logic                         res_valid,
  input  logic                         res_ready,
  input  logic                         ring_in,
  input  logic                         ring_shift,
  input  logic                         ring_update,
  output logic                         ring_to_lanes,
  input  logic                         ring_from_lanes,
  output logic                         ring_out,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SPINE_SCAN_CHAINS-1:0] scan_in,
  output logic [SPINE_SCAN_CHAINS-1:0] scan_out,
  output logic                         lane_rst_core_n,
  output logic                         lane_rst_ring_n,
  output logic [LANES-1:0]             lane_smp_valid,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_i,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_q,
  input  logic [LANES-1:0]             lane_corr_valid,
  input  logic [LANES-1:0][CORR_WIDTH-1:0] lane_corr_i,
  input  logic [LANES-1:0][CORR_WIDTH-1:0] lane_corr_q,
  output logic [LANES-1:0]             lane_acc_valid,
  output logic [LANES-1:0][TAP_BITS-1:0] lane_acc_tap,
  output logic [LANES-1:0]             lane_acc_buffer,
  output logic [LANES-1:0]             lane_acc_load,
  output logic [LANES-1:0][CORR_WIDTH-1:0] lane_acc_i,
  output logic [LANES-1:0][CORR_WIDTH-1:0] lane_acc_q,
  output logic [LANES-1:0]             lane_rd_valid,
  output logic [LANES-1:0][TAP_BITS-1:0] lane_rd_tap,
  output logic [LANES-1:0]             lane_rd_buffer,
  input  logic [LANES-1:0]             lane_rd_data_valid,
  input  logic [LANES-1:0][ACC_WIDTH-1:0] lane_rd_data_i,
  input  logic [LANES-1:0][ACC_WIDTH-1:0] lane_rd_data_q,
  output logic [LANES-1:0]             lane_bist_en,
  output logic [LANES-1:0]             lane_bist_men,
  output logic [LANES-1:0]             lane_bist_wen,
  output logic [LANES-1:0]             lane_bist_ren,
  output logic [LANES-1:0][5:0]        lane_bist_addr,
  output logic [LANES-1:0]             lane_bist_data,
  output logic [LANES-1:0]             lane_bist_clear,
  input  logic [LANES-1:0][3:0]        lane_bist_fail,
  output logic [LANES-1:0]             lane_ring_shift,
  output logic [LANES-1:0]             lane_ring_copy,
  output logic [LANES-1:0]             lane_ring_commit
);

  logic test_enable;

  // resets
  logic core_rst_n;
  logic core_release_n;
  logic ring_rst_n_synced;
  logic lane_copy_pending;
  logic ring_seen_n;
  logic sample_synced_n;
  logic sample_seen_n;
  logic core_seen_sample_n;
  logic write_source_n;
  logic write_rst_n;
  logic read_rst_n;

  // samples and FIFO
  logic                               capture_valid;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] capture_i;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] capture_q;
  logic                               pop;
  logic                               fifo_ready;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fifo_i;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fifo_q;
  logic [31:0]                        group_count;
  logic                               fifo_overrun;

  // tags
  logic                               tag_load_input;
  logic [LANES-1:0]                   tag_accumulate;
  logic [LANES-1:0]                   tag_load;
  logic                               tag_buffer;
  logic [1:0]                         tag_steer;
  logic [TAP_BITS-1:0]                tag_base_tap;
  logic                               cancel;
  logic                               cancel_buffer;

  // settings
  logic [6:0]                         active_noise_first;
  logic [2:0]                         active_noise_log2;
  logic [7:0]                         active_noise_scale;
  logic [7:0]                         active_peak_scale;
  logic [8:0]                         active_search_len;
  logic [12:0]                        active_frame_symbols;
  logic [3:0]                         active_mag_shift;
  logic [6:0]                         frame_noise_first;
  logic [2:0]                         frame_noise_log2;
  logic [7:0]                         frame_noise_scale;
  logic [7:0]                         frame_peak_scale;
  logic [8:0]                         frame_search_len;
  logic [3:0]                         frame_mag_shift;
  logic [31:0]                        frame_group_zero;
  logic [12:0]                        frame_symbols;
  logic                               frame_no_sfd;
  logic                               frame_written_last;

  // frames, detector and result
  logic                               detect_seen;
  logic                               detect_start;
  logic                               detect_buffer;
  logic                               detect_done;
  logic                               record_load;
  logic [127:0]                       record;
  logic                               frame_active;
  logic                               detector_busy;
  logic                               buffers_free;
  logic                               frame_started;
  logic                               frame_refused;
  logic                               frame_abandoned;

  // BIST
  logic                               bist_request;
  logic                               bist_busy;
  logic                               bist_done;
  logic [4*LANES-1:0]                 bist_fail;

  assign test_enable = scan_en || test_mode;

  // The sample side sees the core reset through its own synchronizer, so a core release
  // reaches the FIFO write side two sample edges later than a sample release.
  cir_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_release_n)
  );

  // Each lane releases its core logic through a stage of its own on its early
  // clock branch, so the spine's logic waits one stage as well and every level
  // leaves the reset in the same cycle.
  cir_reset_stage u_core_release (
    .clk(clk_core),
    .rst_in_n(core_release_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  cir_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_n_synced)
  );

  // The core sees the ring reset released only after the ring domain has left
  // it, so no update is taken while the ring segments are still cleared.
  cir_reset_sync u_ring_seen_reset (
    .clk(clk_core),
    .rst_in_n(ring_rst_n_synced),
    .test_mode(test_mode),
    .rst_out_n(ring_seen_n)
  );

  // The core sees a sample reset through a plain synchronizer, so that its view asserts
  // at a core edge as well. An asynchronous assertion would clear the FIFO's read ready
  // part way through a cycle, and registers that only the core reset clears could then
  // take a pop that others miss. The core reset clears the view to a sample reset, so the
  // read side leaves it two cycles after the core and a sample reset still low at the
  // core's release is not seen a second time.
  cir_sync u_sample_seen_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(rst_sample_n),
    .q(sample_synced_n)
  );

  assign sample_seen_n = test_mode ? rst_sample_n : sample_synced_n;

  cir_reset_sync u_core_seen_reset (
    .clk(clk_sample),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_seen_sample_n)
  );

  assign write_source_n = rst_sample_n && core_seen_sample_n;

  cir_reset_sync u_write_reset (
    .clk(clk_sample),
    .rst_in_n(write_source_n),
    .test_mode(test_mode),
    .rst_out_n(write_rst_n)
  );

  assign read_rst_n = core_rst_n && sample_seen_n;
  assign lane_rst_core_n = core_release_n;
  // The lanes' ring reset waits while a copy strobe is on its way to them. The hold is one
  // core register, set by an update that the core takes, so the combined reset falls once,
  // at the later of the two. A ring reset that asserts within the update's cancel path can
  // still meet a rising hold, and the ring control's copy check then drops the update. In
  // test mode the pin drives it directly.
  assign lane_rst_ring_n = test_mode ? ring_rst_n_synced : (ring_rst_n_synced || lane_copy_pending);

  // sample input and FIFO
  cir_sample_capture u_capture (
    .clk_sample(clk_sample),
    .rst_n(write_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .group_valid(capture_valid),
    .group_i(capture_i),
    .group_q(capture_q)
  );

  cir_sample_fifo u_fifo (
    .clk_sample(clk_sample),
    .write_rst_n(write_rst_n),
    .clk_core(clk_core),
    .read_rst_n(read_rst_n),
    .test_enable(test_enable),
    .write_valid(capture_valid),
    .write_i(capture_i),
    .write_q(capture_q),
    .pop(pop),
    .read_ready(fifo_ready),
    .read_i(fifo_i),
    .read_q(fifo_q),
    .group_count(group_count),
    .overrun(fifo_overrun)
  );

  // frames
  cir_frame_control u_frame (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .sync_detect(sync_detect),
    .sync_sfd(sync_sfd),
    .sync_symbol(sync_symbol),
    .sync_advance(sync_advance),
    .sync_retard(sync_retard),
    .detect_seen(detect_seen),
    .fifo_rst_n(read_rst_n),
    .fifo_ready(fifo_ready),
    .fifo_i(fifo_i),
    .fifo_q(fifo_q),
    .group_count(group_count),
    .pop(pop),
    .lane_smp_valid(lane_smp_valid),
    .lane_smp_i(lane_smp_i),
    .lane_smp_q(lane_smp_q),
    .tag_load_input(tag_load_input),
    .tag_accumulate(tag_accumulate),
    .tag_load(tag_load),
    .tag_buffer(tag_buffer),
    .tag_steer(tag_steer),
    .tag_base_tap(tag_base_tap),
    .cancel(cancel),
    .cancel_buffer(cancel_buffer),
    .active_noise_first(active_noise_first),
    .active_noise_log2(active_noise_log2),
    .active_noise_scale(active_noise_scale),
    .active_peak_scale(active_peak_scale),
    .active_search_len(active_search_len),
    .active_frame_symbols(active_frame_symbols),
    .active_mag_shift(active_mag_shift),
    .bist_hold(bist_busy),
    .detect_start(detect_start),
    .detect_buffer(detect_buffer),
    .detect_done(detect_done),
    .record_waiting(res_valid),
    .record_load(record_load),
    .frame_noise_first(frame_noise_first),
    .frame_noise_log2(frame_noise_log2),
    .frame_noise_scale(frame_noise_scale),
    .frame_peak_scale(frame_peak_scale),
    .frame_search_len(frame_search_len),
    .frame_mag_shift(frame_mag_shift),
    .frame_group_zero(frame_group_zero),
    .frame_symbols(frame_symbols),
    .frame_no_sfd(frame_no_sfd),
    .frame_written_last(frame_written_last),
    .frame_active(frame_active),
    .detector_busy(detector_busy),
    .buffers_free(buffers_free),
    .frame_started(frame_started),
    .frame_refused(frame_refused),
    .frame_abandoned(frame_abandoned)
  );

  // rotator
  cir_rotator u_rotator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .tag_load_input(tag_load_input),
    .tag_accumulate(tag_accumulate),
    .tag_load(tag_load),
    .tag_buffer(tag_buffer),
    .tag_steer(tag_steer),
    .tag_base_tap(tag_base_tap),
    .cancel(cancel),
    .cancel_buffer(cancel_buffer),
    .lane_corr_valid(lane_corr_valid),
    .lane_corr_i(lane_corr_i),
    .lane_corr_q(lane_corr_q),
    .lane_acc_valid(lane_acc_valid),
    .lane_acc_tap(lane_acc_tap),
    .lane_acc_buffer(lane_acc_buffer),
    .lane_acc_load(lane_acc_load),
    .lane_acc_i(lane_acc_i),
    .lane_acc_q(lane_acc_q)
  );

  // detector and result link
  cir_detector u_detector (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .start(detect_start),
    .start_buffer(detect_buffer),
    .record_load(record_load),
    .done(detect_done),
    .noise_first(frame_noise_first),
    .noise_log2(frame_noise_log2),
    .noise_scale(frame_noise_scale),
    .peak_scale(frame_peak_scale),
    .search_len(frame_search_len),
    .mag_shift(frame_mag_shift),
    .written_last(frame_written_last),
    .group_zero(frame_group_zero),
    .symbols(frame_symbols),
    .no_sfd(frame_no_sfd),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_tap(lane_rd_tap),
    .lane_rd_buffer(lane_rd_buffer),
    .lane_rd_data_valid(lane_rd_data_valid),
    .lane_rd_data_i(lane_rd_data_i),
    .lane_rd_data_q(lane_rd_data_q),
    .record(record)
  );

  cir_result_link u_result (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .record_load(record_load),
    .record(record),
    .frame_refused(frame_refused),
    .frame_abandoned(frame_abandoned),
    .fifo_overrun(fifo_overrun),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready)
  );

  // ring segment and configuration
  cir_ring_spine u_ring (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n_synced),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .ring_seen_n(ring_seen_n),
    .test_enable(test_enable),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_to_lanes(ring_to_lanes),
    .ring_from_lanes(ring_from_lanes),
    .ring_out(ring_out),
    .sync_detect(sync_detect),
    .detect_seen(detect_seen),
    .frame_active(frame_active),
    .lane_ring_copy(lane_ring_copy),
    .lane_copy_pending(lane_copy_pending),
    .lane_ring_commit(lane_ring_commit),
    .active_noise_first(active_noise_first),
    .active_noise_log2(active_noise_log2),
    .active_noise_scale(active_noise_scale),
    .active_peak_scale(active_peak_scale),
    .active_search_len(active_search_len),
    .active_frame_symbols(active_frame_symbols),
    .active_mag_shift(active_mag_shift),
    .bist_request(bist_request),
    .bist_fail(bist_fail),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .detector_busy(detector_busy),
    .record_waiting(res_valid),
    .fifo_overrun(fifo_overrun),
    .frame_started(frame_started),
    .frame_refused(frame_refused),
    .frame_abandoned(frame_abandoned)
  );

  assign lane_ring_shift = {LANES{ring_shift}};

  // memory BIST
  cir_bist_control u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .request(bist_request),
    .buffers_free(buffers_free),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .lane_bist_en(lane_bist_en),
    .lane_bist_men(lane_bist_men),
    .lane_bist_wen(lane_bist_wen),
    .lane_bist_ren(lane_bist_ren),
    .lane_bist_addr(lane_bist_addr),
    .lane_bist_data(lane_bist_data),
    .lane_bist_clear(lane_bist_clear),
    .lane_bist_fail(lane_bist_fail)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
