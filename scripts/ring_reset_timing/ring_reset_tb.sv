// Ring reset stepped across the core edge that takes a ring update, on the timed netlist
`timescale 1ns/1ps

module ring_reset_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam int CORE_PERIOD_PS = 7518;
  localparam real RING_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 8.012;
  localparam real RESET_LENGTH = 200.0;
  localparam int RING_BITS = 1124;
  localparam int CONFIG_BITS = 53;
  localparam int ACTIVE_BITS = 52;
  localparam int LANE_BITS = 254;
  localparam int LANES = 4;
  localparam int CHAINS = 40;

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
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // clocks
  // A stopped clock stays low. The clocks are asynchronous to each other, so a stopped
  // clock is a legal, very slow one. Core edges fall at exact multiples of the period
  // after each start.
  reg core_run = 1'b0;
  reg sample_run = 1'b0;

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

  // images
  reg [RING_BITS-1:0] image_old;
  reg [RING_BITS-1:0] image_new;

  // The core clock starts 5 ns after a ring clock fall, so ring_update reaches its
  // synchronizer near the middle of a core cycle.
  real core_start_delay = 5.0;
  real core_start = 0.0;
  real e1_time = 0.0;
  real fall_time = 0.0;
  integer e1_edge = 0;
  reg trace_update = 1'b0;

  // probes of the netlist's flops and monitors
  `include "probes.svh"

  function automatic [LANE_BITS-1:0] lane_part(input [RING_BITS-1:0] image, input integer lane);
    lane_part = image[LANE_BITS * (LANES - 1 - lane) +: LANE_BITS];
  endfunction

  function automatic [CONFIG_BITS-1:0] spine_part(input [RING_BITS-1:0] image);
    spine_part = image[LANES * LANE_BITS +: CONFIG_BITS];
  endfunction

  // O old image, N new image, Z cleared, X unknown bits, M anything else
  function automatic [7:0] code_of(input [LANE_BITS-1:0] value, input [LANE_BITS-1:0] old_value,
                                   input [LANE_BITS-1:0] new_value);
    if (^value === 1'bx) begin
      code_of = "X";
    end else if (value == old_value) begin
      code_of = "O";
    end else if (value == new_value) begin
      code_of = "N";
    end else if (value == 0) begin
      code_of = "Z";
    end else begin
      code_of = "M";
    end
  endfunction

  function automatic [39:0] active_codes(input dummy);
    integer lane;
    active_codes[39:32] = code_of(spine_active, spine_part(image_old) & {ACTIVE_BITS{1'b1}},
                                  spine_part(image_new) & {ACTIVE_BITS{1'b1}});
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      active_codes[31 - 8 * lane -: 8] = code_of(lane_code(lane), lane_part(image_old, lane),
                                                 lane_part(image_new, lane));
    end
  endfunction

  function automatic [39:0] pending_codes(input dummy);
    integer lane;
    pending_codes[39:32] = code_of(spine_pending, spine_part(image_old), spine_part(image_new));
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      pending_codes[31 - 8 * lane -: 8] = code_of(lane_pending(lane), lane_part(image_old, lane),
                                                  lane_part(image_new, lane));
    end
  endfunction

  function automatic [39:0] segment_codes(input dummy);
    integer lane;
    segment_codes[39:32] = code_of(spine_segment[CONFIG_BITS-1:0], spine_part(image_old),
                                   spine_part(image_new));
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      segment_codes[31 - 8 * lane -: 8] = code_of(lane_segment(lane), lane_part(image_old, lane),
                                                  lane_part(image_new, lane));
    end
  endfunction

  // host side of the ring
  task automatic shift_image(input [RING_BITS-1:0] image);
    integer bit_index;
    for (bit_index = 0; bit_index < RING_BITS; bit_index = bit_index + 1) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
      ring_in = image[bit_index];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic wait_until(input real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // One update with the core clock started for it. With a reset, rst_ring_n falls at
  // fall_offset from the core pin edge E1 and is held for its minimum length.
  task automatic update(input bit with_reset, input real fall_offset);
    real reference;
    real update_rise;
    real finish;
    @(negedge clk_ring);
    reference = $realtime;
    core_start = reference + core_start_delay;
    update_rise = reference + 2.0 * RING_PERIOD;
    e1_time = core_start + e1_edge * CORE_PERIOD;
    fall_time = e1_time + fall_offset;
    finish = update_rise + 9.0 * RING_PERIOD;
    if (with_reset) begin
      finish = fall_time + RESET_LENGTH + 8.0 * RING_PERIOD;
    end
    arm_monitors();
    fork
      begin
        wait_until(core_start);
        core_run = 1'b1;
      end
      begin
        wait_until(update_rise);
        ring_update = 1'b1;
        #(RING_PERIOD);
        ring_update = 1'b0;
      end
      begin
        if (with_reset) begin
          wait_until(fall_time);
          rst_ring_n = 1'b0;
          #(RESET_LENGTH);
          rst_ring_n = 1'b1;
        end
      end
    join
    wait_until(finish);
    core_run = 1'b0;
    @(negedge clk_ring);
    @(negedge clk_ring);
    armed = 1'b0;
    tracing = 1'b0;
  endtask

  // bad input: lane corrupt_lane keeps its old bits in each new image
  integer corrupt_lane = -1;
  integer seed = 1;
  integer found;

  function automatic [RING_BITS-1:0] random_image(input integer dummy);
    integer word;
    for (word = 0; word < (RING_BITS + 31) / 32; word = word + 1) begin
      random_image[word * 32 +: 32] = $random(seed);
    end
    // no BIST request
    random_image[LANES * LANE_BITS + CONFIG_BITS - 1] = 1'b0;
  endfunction

  integer first_step = 0;
  integer last_step = -1;
  integer from_ps = 0;
  integer to_ps = 0;
  integer step_ps = 50;
  integer step_count;
  integer margin_ps = 300;
  reg explicit_range = 1'b0;
  reg next_edge = 1'b0;
  integer step;
  integer lane;
  reg [RING_BITS-1:0] swap;
  reg [RING_BITS-1:0] loaded;
  reg [39:0] active_now;
  reg [39:0] pending_now;
  reg [39:0] segment_now;

  task automatic show(input [8*16-1:0] label, input integer index, input integer offset);
    active_now = active_codes(0);
    pending_now = pending_codes(0);
    segment_now = segment_codes(0);
    $display("%0s %0d offset_ps=%0d active=%s pending=%s segment=%s", label, index, offset,
             active_now, pending_now, segment_now);
  endtask

  // Every segment holds image_old after this, whatever the step left. The codes are
  // shown against an old image of zeros, so a good restore shows N everywhere.
  task automatic restore;
    swap = image_new;
    image_new = image_old;
    image_old = {RING_BITS{1'b0}};
    shift_image(image_new);
    update(1'b0, 0.0);
    show("RESTORE", step, 0);
    image_old = image_new;
    image_new = swap;
  endtask

  initial begin
    found = $value$plusargs("seed=%d", seed);
    found = $value$plusargs("first=%d", first_step);
    found = $value$plusargs("last=%d", last_step);
    explicit_range = $value$plusargs("from_ps=%d", from_ps);
    found = $value$plusargs("to_ps=%d", to_ps);
    found = $value$plusargs("margin_ps=%d", margin_ps);
    next_edge = $test$plusargs("next_edge");
    found = $value$plusargs("step_ps=%d", step_ps);
    found = $value$plusargs("corrupt_lane=%d", corrupt_lane);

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

    // every clock running through the resets, then the sample clock stops
    core_run = 1'b1;
    sample_run = 1'b1;
    #(RESET_LENGTH + 100.0);
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    rst_ring_n = 1'b1;
    #(1000.0);
    sample_run = 1'b0;
    core_run = 1'b0;
    #(RING_PERIOD);

`ifdef REFERENCE
    // Flops outside the reduced netlist, in the idle block and after a bare update
    show_boundary("BOUNDARY_IDLE");
    update(1'b0, 0.0);
    #(1000.0);
    show_boundary("BOUNDARY_UPDATED");
    $display("REFERENCE DONE");
    $finish;
`endif

    image_old = random_image(0);
    image_new = random_image(0);
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_part(image_old, lane) == lane_part(image_new, lane)) $display("ERROR images alike in lane %0d", lane);
    end
    if (spine_part(image_old) == spine_part(image_new)) $display("ERROR images alike in the spine");

    // image_old active everywhere
    step = -1;
    restore();

    // Calibration: one update without a reset finds E1, the core pin edge at which the
    // copy hold rises, and the clock arrivals at the ring control registers.
    shift_image(image_new);
    trace_update = 1'b1;
    update(1'b0, 0.0);
    trace_update = 1'b0;
    show("CALIBRATE", -1, 0);
    show_calibration(core_start);
    e1_edge = calibrated_e1_edge;
    active_now = active_codes(0);
    pending_now = pending_codes(0);
    if (active_now == "NNNNN" && pending_now == "NNNNN") begin
      swap = image_old;
      image_old = image_new;
      image_new = swap;
    end else begin
      restore();
    end

    // By default the range is one core period that ends margin_ps after E1 reaches the
    // latest of those registers, or the period after it.
    if (!explicit_range) begin
      to_ps = latest_control_ps + margin_ps + (next_edge ? CORE_PERIOD_PS : 0);
      from_ps = to_ps - CORE_PERIOD_PS;
    end
    step_count = (to_ps - from_ps + step_ps - 1) / step_ps + 1;
    $display("RANGE from_ps=%0d to_ps=%0d step_ps=%0d count=%0d", from_ps, to_ps, step_ps, step_count);
    if (last_step > step_count - 1) last_step = step_count - 1;

    for (step = first_step; step <= last_step; step = step + 1) begin
      loaded = image_new;
      if (corrupt_lane >= 0) begin
        loaded[LANE_BITS * (LANES - 1 - corrupt_lane) +: LANE_BITS] = lane_part(image_old, corrupt_lane);
      end
      shift_image(loaded);
      update(1'b1, (from_ps + step * step_ps) / 1000.0);
      show("STEP", step, from_ps + step * step_ps);
      show_timing(step, e1_time);
      active_now = active_codes(0);
      pending_now = pending_codes(0);
      if (active_now == "NNNNN" && pending_now == "NNNNN") begin
        swap = image_old;
        image_old = image_new;
        image_new = swap;
      end else if (active_now != "OOOOO" || pending_now != "OOOOO") begin
        restore();
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
