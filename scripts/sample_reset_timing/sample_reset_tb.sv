// Sample reset across a frame's last group and core reset across a status load, on the timed netlist
`timescale 1ns/1ps

module sample_reset_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real SAMPLE_PERIOD = 8.012;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_RISE = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int RING_BITS = 1124;
  localparam int LANE_BITS = 254;
  localparam int LANES = 4;
  localparam int CONFIG_BITS = 53;
  localparam int ACTIVE_BITS = 52;
  localparam int STATUS_BITS = 55;
  localparam int CHAINS = 40;
  localparam int FRAME_SYMBOLS = 2;
  localparam int DETECT_EDGE = 40;
  localparam int RECORD_WAIT_CYCLES = 1400;

  // status fields within the 55 status bits
  localparam int ST_DETECTOR_BUSY = 20;
  localparam int ST_RECORD_WAITING = 21;

  reg clk_core = 1'b0;
  reg clk_sample = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_sample_n = 1'b0;
  reg rst_ring_n = 1'b0;
  reg ring_in = 1'b0;
  reg ring_shift = 1'b0;
  reg ring_update = 1'b0;
  reg sync_detect = 1'b0;
  reg res_ready = 1'b1;
  wire [127:0] res_data;
  wire res_valid;
  wire ring_out;
  wire [CHAINS-1:0] scan_out;

  masthead_cir dut (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n(rst_ring_n),
    .smp_i(24'd0),
    .smp_q(24'd0),
    .sync_detect(sync_detect),
    .sync_sfd(1'b0),
    .sync_symbol(1'b0),
    .sync_advance(1'b0),
    .sync_retard(1'b0),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks
  // The core and sample clocks start together at a fixed phase after a ring clock fall,
  // so every step sees the same edges. A stopped clock stays low, which the clocks'
  // independence allows.
  reg core_run = 1'b0;
  reg sample_run = 1'b0;
  real core_start = 0.0;
  real sample_lag = 3.137;

  always begin
    wait (core_run);
    clk_core = 1'b1;
    #(CORE_PERIOD / 2.0);
    clk_core = 1'b0;
    #(CORE_PERIOD / 2.0);
  end

  always begin
    wait (sample_run);
    clk_sample = 1'b1;
    #(SAMPLE_PERIOD / 2.0);
    clk_sample = 1'b0;
    #(SAMPLE_PERIOD / 2.0);
  end

  initial begin
    forever begin
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
    end
  end

  `include "probes.svh"

  function automatic integer picoseconds(input real time_ns);
    if (time_ns >= 0.0) begin
      picoseconds = $rtoi(time_ns * 1000.0 + 0.5);
    end else begin
      picoseconds = -$rtoi(-time_ns * 1000.0 + 0.5);
    end
  endfunction

  function automatic integer relative(input real event_time, input real origin);
    relative = event_time < 0.0 ? -999999 : picoseconds(event_time - origin);
  endfunction

  function automatic integer arrival(input real event_time, input real origin, input real period);
    real since;
    if (event_time < 0.0) begin
      arrival = -999999;
    end else begin
      since = event_time - origin;
      arrival = picoseconds(since - period * $floor(since / period));
    end
  endfunction

  task automatic wait_until(input real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  task automatic start_clocks;
    @(negedge clk_ring);
    core_start = $realtime + 5.0;
    wait_until(core_start);
    core_run = 1'b1;
    #(sample_lag);
    sample_run = 1'b1;
  endtask

  task automatic stop_clocks;
    core_run = 1'b0;
    sample_run = 1'b0;
    @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  // Group 0 is presented at the third sample edge after rst_sample_n rises.
  integer sample_edges = 0;
  integer group_at_detect = -1;

  always @(posedge clk_sample) sample_edges = rst_sample_n ? sample_edges + 1 : 0;
  always @(posedge clk_core) if (sync_detect) group_at_detect = sample_edges - 3;

  // records, judged at the falling core edge
  integer records = 0;
  reg [127:0] record = '0;

  always @(negedge clk_core) begin
    if (res_valid === 1'b1 && res_ready) begin
      records = records + 1;
      record = res_data;
    end
  end

  // images
  integer seed = 1;
  integer found;
  reg [RING_BITS-1:0] image;
  reg [ACTIVE_BITS-1:0] expected_active;

  // Settings that differ in every image, so that a commit shows in the active registers.
  // The frame length is 2 and BIST is never requested. The lanes' codes are zero and the
  // status bits ones, so a snapshot that never loads shows.
  function automatic [RING_BITS-1:0] make_image(input integer symbols);
    reg [CONFIG_BITS-1:0] settings;
    settings = {$random(seed), $random(seed)};
    settings[47:35] = symbols;
    settings[52] = 1'b0;
    make_image = '0;
    make_image[LANES * LANE_BITS +: CONFIG_BITS] = settings;
    make_image[RING_BITS-1 -: STATUS_BITS] = {STATUS_BITS{1'b1}};
  endfunction

  task automatic shift_image(input [RING_BITS-1:0] bits);
    integer bit_index;
    for (bit_index = 0; bit_index < RING_BITS; bit_index = bit_index + 1) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
      ring_in = bits[bit_index];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    expected_active = bits[LANES * LANE_BITS +: ACTIVE_BITS];
  endtask

  // one update with the clocks running; the snapshot is in the ring after eight ring cycles
  task automatic pulse_update;
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (8) @(negedge clk_ring);
  endtask

  // a new image, shifted in with the core stopped and updated with it running
  task automatic write_image(input [RING_BITS-1:0] bits);
    shift_image(bits);
    start_clocks();
    pulse_update();
  endtask

  task automatic sample_reset_hold;
    rst_sample_n = 1'b0;
    #(RESET_LENGTH);
  endtask

  task automatic core_reset_pulse;
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_ring);
  endtask

  // Sample reset sweep. A step starts with rst_sample_n low and the clocks stopped. The
  // clocks start, rst_sample_n rises, sync_detect starts a frame of two symbols, and
  // with swept set rst_sample_n falls offset_ps after the core pin edge last_edge for
  // its minimum length. A status read follows, then the record if the detector is busy,
  // then a new image with its status read, and a sample reset that ends the step.
  integer last_edge = 0;
  integer records_before;
  integer waited;
  real fall_time;
  reg [STATUS_BITS-1:0] status_after;
  reg [STATUS_BITS-1:0] status_final;
  reg [STATUS_BITS-1:0] status_next;
  reg [ACTIVE_BITS-1:0] active_final;

  task automatic frame_step(input integer index, input integer offset_ps, input bit swept);
    real origin;
    real edge_time;
    real detect_time;
    records_before = records;
    arm_monitors();
    start_clocks();
    origin = core_start;
    edge_time = origin + last_edge * CORE_PERIOD;
    detect_time = origin + (DETECT_EDGE - 0.5) * CORE_PERIOD;
    fall_time = swept ? edge_time + offset_ps / 1000.0 : -1.0;
    wait_until(origin + 40.3);
    rst_sample_n = 1'b1;
    wait_until(detect_time);
    sync_detect = 1'b1;
    #(CORE_PERIOD);
    sync_detect = 1'b0;
    if (swept) begin
      wait_until(fall_time);
      rst_sample_n = 1'b0;
      arm_fall();
      #(RESET_LENGTH);
      rst_sample_n = 1'b1;
    end else begin
      wait_until(detect_time + 500.0 * CORE_PERIOD);
    end
    repeat (4) @(negedge clk_core);

    pulse_update();
    status_after = spine_segment[107:53];
    waited = 0;
    while (records == records_before && waited < RECORD_WAIT_CYCLES
           && (status_after[ST_DETECTOR_BUSY] || status_after[ST_RECORD_WAITING])) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    repeat (4) @(negedge clk_core);
    if (index == -1) begin
      last_edge = $rtoi($floor((drain_rise - origin) / CORE_PERIOD)) - 1;
      edge_time = origin + last_edge * CORE_PERIOD;
      $display("FRAME_CALIBRATE detect_edge=%0d group_at_detect=%0d drain_edge=%0d drain_ps=%0d", DETECT_EDGE,
               group_at_detect, last_edge + 1, arrival(drain_rise, origin, CORE_PERIOD));
      show_arrivals(origin);
    end
    stop_clocks();

    image = make_image(FRAME_SYMBOLS);
    write_image(image);
    status_final = spine_segment[107:53];
    active_final = spine_active;

    // frames_abandoned saturates at 255, so a core reset and a bare update restart the
    // counts well before that
    if (status_final[54:47] >= 8'd200) begin
      core_reset_pulse();
      pulse_update();
    end
    status_next = spine_segment[107:53];
    sample_reset_hold();
    stop_clocks();

    $display("%0s %0d offset_ps=%0d swept=%0d records=%0d record=%h status_after=%h status=%h status_next=%h active=%h expected_active=%h",
             index == -2 ? "WARMUP" : "STEP", index, offset_ps, swept, records - records_before, record,
             status_after, status_final, status_next, active_final, expected_active);
    $display("TIMING %0d fall_ps=%0d seen_input_ps=%0d seen_first_ps=%0d seen_ps=%0d read_clear_ps=%0d drain_ps=%0d",
             index, relative(fall_time, edge_time), relative(seen_input_change, fall_time),
             relative(seen_first_change, edge_time),
             relative(seen_change, edge_time), relative(read_clear, edge_time), relative(drain_rise, edge_time));
  endtask

  // Core reset sweep. A step shifts in an image with ones in the status bits and starts
  // the clocks. Three sync_detect edges give a frame that accumulates, one start and two
  // restarts, and ring_update then takes a snapshot at the core pin edge capture_edge,
  // which the ring loads at the ring pin edge load_edge. With swept set rst_core_n falls
  // offset_ps after one of the two edges (window 0 the load, 1 the capture).
  real load_edge = 0.0;
  real capture_edge = 0.0;
  real update_rise;

  task automatic status_step(input integer window, input integer index, input integer offset_ps, input bit swept);
    real origin;
    image = make_image(FRAME_SYMBOLS);
    shift_image(image);
    arm_monitors();
    start_clocks();
    origin = core_start + (window == 1 ? capture_edge : load_edge);
    update_rise = core_start - 5.0 + 2.0 * RING_PERIOD;
    fall_time = swept ? origin + offset_ps / 1000.0 : -1.0;
    wait_until(core_start + 1.5 * CORE_PERIOD);
    sync_detect = 1'b1;
    #(3.0 * CORE_PERIOD);
    sync_detect = 1'b0;
    wait_until(update_rise);
    ring_update = 1'b1;
    if (swept && fall_time < update_rise + RING_PERIOD) begin
      wait_until(fall_time);
      rst_core_n = 1'b0;
    end
    wait_until(update_rise + RING_PERIOD);
    ring_update = 1'b0;
    if (swept) begin
      wait_until(fall_time);
      rst_core_n = 1'b0;
      #(fall_time + RESET_LENGTH - $realtime);
      rst_core_n = 1'b1;
    end
    repeat (10) @(negedge clk_ring);
    status_final = spine_segment[107:53];
    $display("STATUS_STEP %0d window=%0s offset_ps=%0d swept=%0d status=%h snapshot=%h toggle_ps=%0d load_ps=%0d capture_ps=%0d fall_ps=%0d clear_ps=%0d",
             index, window == 1 ? "capture" : "load", offset_ps, swept, status_final, snapshot,
             relative(toggle_flip, origin), relative(load_time, origin), relative(capture_time, origin),
             relative(fall_time, origin), swept ? relative(core_clear, fall_time) : -999999);
    if (!swept) begin
      load_edge = RING_RISE + RING_PERIOD * $floor((load_time - RING_RISE) / RING_PERIOD) - core_start;
      capture_edge = CORE_PERIOD * $floor((capture_time - core_start) / CORE_PERIOD);
      $display("STATUS_CALIBRATE load_edge_ps=%0d load_ps=%0d capture_edge_ps=%0d capture_ps=%0d toggle_ps=%0d",
               picoseconds(load_edge), relative(load_time, core_start), picoseconds(capture_edge),
               relative(capture_time, core_start), relative(toggle_flip, core_start));
      show_arrivals(core_start);
      core_reset_pulse();
    end
    stop_clocks();
  endtask

  integer first_step = 0;
  integer last_step = -1;
  integer from_ps = -16000;
  integer step_ps = 25;
  integer load_first = 0;
  integer load_last = -1;
  integer load_from_ps = -6000;
  integer load_step_ps = 25;
  integer capture_first = 0;
  integer capture_last = -1;
  integer capture_from_ps = -8500;
  integer capture_step_ps = 50;
  integer step;

  initial begin
    found = $value$plusargs("seed=%d", seed);
    found = $value$plusargs("first=%d", first_step);
    found = $value$plusargs("last=%d", last_step);
    found = $value$plusargs("from_ps=%d", from_ps);
    found = $value$plusargs("step_ps=%d", step_ps);
    found = $value$plusargs("load_first=%d", load_first);
    found = $value$plusargs("load_last=%d", load_last);
    found = $value$plusargs("load_from_ps=%d", load_from_ps);
    found = $value$plusargs("load_step_ps=%d", load_step_ps);
    found = $value$plusargs("capture_first=%d", capture_first);
    found = $value$plusargs("capture_last=%d", capture_last);
    found = $value$plusargs("capture_from_ps=%d", capture_from_ps);
    found = $value$plusargs("capture_step_ps=%d", capture_step_ps);

`ifndef REFERENCE
    begin : annotate
      reg [8*1024-1:0] sdf_file;
      if (!$value$plusargs("sdf=%s", sdf_file)) begin
        $display("ERROR no SDF file given");
        $finish;
      end
      $sdf_annotate(sdf_file, dut);
      $display("SDF annotated at %0t", $realtime);
    end
`endif

    // resets with every clock running, then the first image
    core_run = 1'b1;
    sample_run = 1'b1;
    #(RESET_LENGTH + 100.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(1000.0);
    stop_clocks();
    image = make_image(FRAME_SYMBOLS);
    write_image(image);
    sample_reset_hold();
    stop_clocks();

    // The first frame clocks every register of the record path once, since some have no
    // reset. The second finds the core edge that ends the cycle of the last group.
    frame_step(-2, 0, 1'b0);
    frame_step(-1, 0, 1'b0);

`ifdef REFERENCE
    // every kind of step once, with the lanes' registers watched
    watching = 1'b1;
    frame_step(0, -16000, 1'b1);
    frame_step(1, 5000, 1'b1);
    frame_step(2, -16000, 1'b1);
    start_clocks();
    core_reset_pulse();
    stop_clocks();
    status_step(0, -1, 0, 1'b0);
    status_step(0, 0, 0, 1'b1);
    status_step(1, 0, 0, 1'b1);
    status_step(1, 1, 15000, 1'b1);
    watching = 1'b0;
    show_watched();
    $display("REFERENCE DONE");
    $finish;
`endif

    for (step = first_step; step <= last_step; step = step + 1) begin
      frame_step(step, from_ps + step * step_ps, 1'b1);
    end
    $display("FRAME SWEEP DONE");

    if (load_last >= load_first || capture_last >= capture_first) begin
      // a core reset clears the counts of the frame sweep
      start_clocks();
      core_reset_pulse();
      stop_clocks();
      status_step(0, -1, 0, 1'b0);
      for (step = load_first; step <= load_last; step = step + 1) begin
        status_step(0, step, load_from_ps + step * load_step_ps, 1'b1);
      end
      for (step = capture_first; step <= capture_last; step = step + 1) begin
        status_step(1, step, capture_from_ps + step * capture_step_ps, 1'b1);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
