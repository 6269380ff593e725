// Masthead-CIR top-level testbench
`timescale 1ns/1ps

module masthead_cir_tb;

  import cir_pkg::*;

  // ring map
  localparam int RING_BITS = 1124;
  localparam int SPINE_RING_BASE = 1016;
  localparam int STATUS_RING_BASE = SPINE_RING_BASE + SPINE_CONFIG_BITS;
  localparam int STATUS_FIELD_BITS = SPINE_STATUS_BITS;

  // status fields, as bit offsets within the status word (spine bit 53 + s)
  localparam int ST_BIST_FAIL = 0;
  localparam int ST_BIST_DONE = 16;
  localparam int ST_BIST_BUSY = 17;
  localparam int ST_UPDATE_PENDING = 18;
  localparam int ST_FRAME_ACTIVE = 19;
  localparam int ST_DETECTOR_BUSY = 20;
  localparam int ST_RECORD_WAITING = 21;
  localparam int ST_FIFO_OVERRUN = 22;
  localparam int ST_FRAMES_STARTED = 23;
  localparam int ST_FRAMES_LOST = 39;
  localparam int ST_FRAMES_ABANDONED = 47;

  // case storage
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EVENT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam int IMAGE_DEPTH = 64;
  localparam int FRAME_DEPTH = 1024;
  localparam int STATUS_DEPTH = 1024;
  localparam int CANDIDATE_SET = 15;
  localparam int CANDIDATE_LEAD = 12;

  // event kinds
  localparam logic [7:0] EV_DETECT = 8'h01;
  localparam logic [7:0] EV_SFD = 8'h02;
  localparam logic [7:0] EV_ADVANCE = 8'h03;
  localparam logic [7:0] EV_RETARD = 8'h04;
  localparam logic [7:0] EV_BOTH = 8'h05;
  localparam logic [7:0] EV_HOLD = 8'h06;
  localparam logic [7:0] EV_RING_LOAD = 8'h07;
  localparam logic [7:0] EV_RING_UPDATE = 8'h08;
  localparam logic [7:0] EV_END = 8'hFF;
  localparam logic [23:0] UNCHECKED = 24'hFFFFFF;

  localparam real SAMPLE_PERIOD_NS = 8.012;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RESET_NS = 200.0;

  // design ports
  logic                   clk_core;
  logic                   clk_sample;
  logic                   clk_ring;
  logic                   rst_core_n;
  logic                   rst_sample_n;
  logic                   rst_ring_n;
  logic [23:0]            smp_i;
  logic [23:0]            smp_q;
  logic                   sync_detect;
  logic                   sync_sfd;
  logic                   sync_symbol;
  logic                   sync_advance;
  logic                   sync_retard;
  logic [127:0]           res_data;
  logic                   res_valid;
  logic                   res_ready;
  logic                   ring_in;
  logic                   ring_shift;
  logic                   ring_update;
  logic                   ring_out;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  masthead_cir dut (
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
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // The sample clock's edges fall on odd picoseconds and the core clock's falling edges
  // on even ones, so the bench never drives a core input in the time step of a sample edge.
  real core_period_ns = 7.518;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.518;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The overrun run changes the sample clock's half period at a rising edge, and the phase
  // origin moves to the falling edge after it.
  real sample_half_ns = SAMPLE_PERIOD_NS / 2.0;
  real sample_origin_ns = 1.001;

  initial begin
    clk_sample = 1'b0;
    #1.001;
    forever #(sample_half_ns) clk_sample = ~clk_sample;
  end

  task automatic set_sample_period(input real period_ns);
    @(posedge clk_sample);
    sample_origin_ns = $realtime + sample_half_ns;
    sample_half_ns = period_ns / 2.0;
  endtask

  initial begin
    clk_ring = 1'b0;
    #2.5;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // verdict
  string run_name = "";
  int fail_count = 0;
  int records_checked = 0;
  int snapshots_checked = 0;
  real deadline_ns = 4.0e6;

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 30) $display("BENCH FAIL at %t: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("run %s: %0d records and %0d status snapshots checked", run_name, records_checked,
               snapshots_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d failed checks", run_name, fail_count);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run %s did not finish by %0.0f ns", run_name, deadline_ns));
        finish_run();
      end
    end
  end

  // pseudo-random numbers of our own, so every simulator start gives the same traffic
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // case files
  logic [47:0]            stim       [0:STIM_DEPTH-1];
  logic [63:0]            events     [0:EVENT_DEPTH-1];
  logic [RING_BITS-1:0]   images     [0:IMAGE_DEPTH-1];
  logic [127:0]           candidates [0:EXPECT_DEPTH-1];
  logic [63:0]            frames     [0:FRAME_DEPTH-1];
  logic [55:0]            statuses   [0:STATUS_DEPTH-1];
  logic [63:0]            marks      [0:FRAME_DEPTH-1];
  logic [3:0]             marks_reached = '0;
  int                     frame_count = 0;
  int                     event_count = 0;
  string                  case_name = "";

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int g = 0; g < STIM_DEPTH; g++) stim[g] = '0;
    for (int e = 0; e < EVENT_DEPTH; e++) events[e] = {EV_END, 56'h0};
    for (int i = 0; i < IMAGE_DEPTH; i++) images[i] = '0;
    for (int l = 0; l < EXPECT_DEPTH; l++) candidates[l] = '0;
    for (int f = 0; f < FRAME_DEPTH; f++) frames[f] = '1;
    for (int s = 0; s < STATUS_DEPTH; s++) statuses[s] = '0;
    for (int f = 0; f < FRAME_DEPTH; f++) marks[f] = '0;
    marks_reached = '0;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "rings.hex"}, images);
    $readmemh({folder, "expect.hex"}, candidates);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "status.hex"}, statuses);
    $readmemh({folder, "marks.hex"}, marks);
    frame_count = 0;
    while (frame_count < FRAME_DEPTH && frames[frame_count] != '1) frame_count++;
    event_count = 0;
    while (event_count < EVENT_DEPTH - 1 && events[event_count][63:56] != EV_END) event_count++;
    if (events[event_count][63:56] != EV_END) fail({"case ", name, ": events.hex has no END"});
    note($sformatf("case %s: %0d events, %0d expected records, ends at group %0d", name,
                   event_count, frame_count, events[event_count][31:0]));
  endtask

  // group numbering
  // Group 0 is presented at the third sample edge after rst_sample_n rises, or the fifth
  // after rst_core_n rises, whichever comes later. case_base is the design's group count of the case's group 0, so a case
  // can be replayed after a reset restarted the count.
  int         edges_since_sample_reset = 0;
  int         edges_since_core_reset = 0;
  longint     presented_group = -1;
  longint     case_base = 0;
  int         core_cycle = 0;
  int         group_core_cycle [0:STIM_DEPTH-1];
  longint     group_time_ns [0:STIM_DEPTH-1];
  event       group_edge;
  real        group_edge_time = 0.0;

  function automatic longint group_at(input int sample_edges, input int core_edges);
    int count;
    count = (sample_edges - 3 < core_edges - 5) ? sample_edges - 3 : core_edges - 5;
    return (sample_edges > 0 && core_edges > 0 && count >= 0) ? longint'(count) : -1;
  endfunction

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge clk_sample) begin
    edges_since_sample_reset = rst_sample_n ? edges_since_sample_reset + 1 : 0;
    edges_since_core_reset = rst_core_n ? edges_since_core_reset + 1 : 0;
    presented_group = group_at(edges_since_sample_reset, edges_since_core_reset);
    group_edge_time = $realtime;
    if (presented_group >= 0 && presented_group < STIM_DEPTH) begin
      group_core_cycle[presented_group] = core_cycle;
      group_time_ns[presented_group] = $time;
    end
    -> group_edge;
  end

  // sample driver
  // A case with stim_period set holds one period of stimulus, repeated from its group 0.
  longint stim_period = 0;

  always @(negedge clk_sample) begin
    longint next_group;
    longint index;
    next_group = group_at(rst_sample_n ? edges_since_sample_reset + 1 : 0,
                          rst_core_n ? edges_since_core_reset + 1 : 0);
    index = next_group - case_base;
    if (stim_period > 0 && index >= 0) index = index % stim_period;
    if (next_group >= 0 && index >= 0 && index < STIM_DEPTH) {smp_q, smp_i} <= stim[index];
    else {smp_q, smp_i} <= '0;
  end

  task automatic wait_group(input longint group);
    while (presented_group < group) @(group_edge);
  endtask

  // packet-sync strobes, one core cycle each
  logic [4:0] strobe_request = '0;

  always @(negedge clk_core) begin
    {sync_retard, sync_advance, sync_symbol, sync_sfd, sync_detect} <= strobe_request;
    strobe_request = '0;
  end

  // power windows
  // The workload, idle and detection runs print the bounds of the phase that sign-off's power
  // check measures, so that reset, the ring loads and the frame before a detection stay out.
  // A frame's last write comes at most LAST_WRITE_GROUPS after its last group is taken
  // (Test cases, Timing margins).
  localparam int LAST_WRITE_GROUPS = 20;
  // The snapshot of an update is in the ring within six ring cycles of ring_update falling,
  // and the idle window waits eight, as ring_update_now does.
  localparam longint SNAPSHOT_NS = 8 * 40;

  bit     measure_swap = 1'b0;
  longint core_edge_ns = 0;
  longint first_detect_ns = -1;
  longint record_edge_ns = -1;
  longint swap_bound_ns = -1;
  longint update_fall_ns = -1;
  longint events_end_ns = -1;
  longint events_update_ns = -1;

  always @(posedge clk_core) begin
    core_edge_ns = $time;
    if (sync_detect && first_detect_ns < 0) first_detect_ns = $time;
  end

  always @(negedge ring_update) update_fall_ns = $time;

  task automatic power_window(input longint from_ns, input longint to_ns);
    if (from_ns < 0 || to_ns <= from_ns) begin
      note($sformatf("run %s: no power window (%0d ns to %0d ns)", run_name, from_ns, to_ns));
      return;
    end
    note($sformatf("power window %0d ns to %0d ns, %0d ns", from_ns, to_ns, to_ns - from_ns));
    $display("FIGURE power_from_ns %0d", from_ns);
    $display("FIGURE power_to_ns %0d", to_ns);
  endtask

  // The core logic leaves its reset at the third core edge after rst_core_n rises, so the
  // fourth edge is the first normal one. The ring segments leave theirs at the second ring
  // edge after rst_ring_n rises.
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int RING_RELEASE_EDGES = 2;

  // result link
  // Everything is judged at the falling edge of clk_core, where the outputs of the last
  // rising edge have settled and res_ready for the next one is chosen.
  longint hold_from = 0;
  longint hold_until = -1;
  bit     ready_toggling = 1'b0;
  bit     reset_applied = 1'b0;
  bit     previous_valid = 1'b0;
  bit     previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  int     frame_index = 0;
  int     records_taken = 0;
  int     last_take_cycle = -1;
  int     core_edges_since_reset = 0;
  int     matched_lead [0:FRAME_DEPTH-1];
  logic [8:0] event_force_set = '0;
  logic [8:0] event_force_clear = '0;
  bit     measure_detect = 1'b0;
  bit     backpressure_holds = 1'b0;
  int     hold_shortest = 200;
  int     hold_longest = 1500;
  bit     replaying = 1'b0;
  int     replay_number = 0;
  bit     matched_new = 1'b0;
  bit     literal_expected = 1'b0;
  logic [127:0] literal_record = '0;
  int     worst_detect_cycles = -1;
  int     detect_measured = 0;
  int     wait_cycles = 0;
  longint record_bases [$];
  bit     collect_records = 1'b0;
  logic [127:0] collected [$];

  function automatic string record_text(input logic [127:0] record);
    string text;
    text = $sformatf("group_count %0d first_path %0d+%0d/256 peak_position %0d peak %0d first_path_mag %0d",
                     record[127:96], record[95:87], record[86:79], record[78:70], record[69:54], record[53:38]);
    text = {text, $sformatf(" noise %0d symbols %0d lost %0d overrun %0d saturated %0d weak %0d",
                            record[37:22], record[21:9], record[8:5], record[4], record[3], record[2])};
    text = {text, $sformatf(" no_sfd %0d abandoned %0d", record[1], record[0])};
    return text;
  endfunction

  // Last group the frame needs: the group that completes the window of the last symbol's
  // position 507, replaying the step requests of the case against the decision points.
  function automatic longint frame_last_group(input longint first_group, input longint detect_group,
                                              input int symbols);
    longint start;
    longint decision;
    longint previous_decision;
    int step;
    start = 0;
    previous_decision = detect_group;
    for (int m = 0; m < symbols - 1; m++) begin
      decision = first_group + (start + 507) / 4 + 126;
      step = 0;
      for (int e = 0; e < event_count; e++) begin
        longint time_of_event;
        time_of_event = longint'(events[e][31:0]) + case_base;
        if (time_of_event > previous_decision && time_of_event <= decision) begin
          if (events[e][63:56] == EV_ADVANCE) step = 1;
          if (events[e][63:56] == EV_RETARD) step = -1;
        end
      end
      start = start + 508 + step;
      previous_decision = decision;
    end
    return first_group + (start + 507) / 4 + 126;
  endfunction

  task automatic check_record(input logic [127:0] record);
    logic [63:0] word;
    int first;
    int last;
    int match;
    int best;
    int best_distance;
    longint detect_group;
    longint first_group;
    longint base;
    logic [127:0] relative;
    logic [127:0] expected;
    if (frame_index >= frame_count) begin
      fail($sformatf("unexpected record %0d: %s", frame_index, record_text(record)));
      frame_index++;
      return;
    end
    if (literal_expected) begin
      records_checked++;
      if (record !== literal_record) begin
        fail($sformatf("record %0d differs from the bench's own prediction", frame_index));
        $display("  got      %s", record_text(record));
        $display("  expected %s", record_text(literal_record));
      end
      literal_expected = 1'b0;
      frame_index++;
      return;
    end
    word = replaying ? frames[replay_number] : frames[frame_index];
    first = int'(word[31:16]);
    last = int'(word[15:0]);
    base = (record_bases.size() != 0) ? record_bases.pop_front() : case_base;
    detect_group = longint'(word[55:32]) + base;
    relative = record;
    relative[127:96] = record[127:96] - base[31:0];
    match = -1;
    best = first;
    best_distance = 129;
    for (int l = first; l <= last; l++) begin
      int distance;
      expected = candidates[l];
      expected[8:0] = (expected[8:0] | event_force_set) & ~event_force_clear;
      distance = $countones(expected ^ relative);
      if (distance == 0 && match < 0) match = l;
      if (distance < best_distance) begin
        best_distance = distance;
        best = l;
      end
    end
    records_checked++;
    if (match < 0) begin
      expected = candidates[best];
      expected[8:0] = (expected[8:0] | event_force_set) & ~event_force_clear;
      fail($sformatf("record %0d of case %s matches none of candidates %0d to %0d", frame_index,
                     case_name, first, last));
      $display("  got      %s", record_text(relative));
      $display("  nearest  %s (line %0d)", record_text(expected), best);
    end else begin
      matched_lead[frame_index] = (match - first) % CANDIDATE_SET;
      matched_new = (match - first) >= CANDIDATE_SET;
      for (int m = 0; m < 4; m++) begin
        if (marks[replaying ? replay_number : frame_index][16 * m + matched_lead[frame_index]])
          marks_reached[m] = 1'b1;
      end
      first_group = detect_group - CANDIDATE_LEAD + matched_lead[frame_index];
      note($sformatf("record %0d matches line %0d (G0 = g_detect %0d): %s", frame_index, match,
                     matched_lead[frame_index] - CANDIDATE_LEAD, record_text(record)));
      // detect_cycles, workload run: rising clk_core edges from the first one after the sample
      // edge that presents the frame's last group (the one completing the window of its last
      // symbol's position 507) to the edge that raises res_valid. The buffer swap cannot come
      // earlier, so this is the specification's count plus the FIFO and pipeline latency.
      // Only frames whose previous record was taken before that first edge are measured.
      if (measure_detect || measure_swap) begin
        longint last_group;
        int start_cycle;
        last_group = frame_last_group(first_group, detect_group, int'(record[21:9]));
        if (measure_detect && last_group >= 0 && last_group < STIM_DEPTH && last_group <= presented_group) begin
          start_cycle = group_core_cycle[last_group] + 1;
          if (last_take_cycle < start_cycle) begin
            detect_measured++;
            if (core_cycle - start_cycle > worst_detect_cycles) worst_detect_cycles = core_cycle - start_cycle;
          end
        end

        // The buffer swap is not seen at the ports, so the detection window starts at its
        // latest time. The frame's G0 shows how many groups the core takes a group after its
        // sample edge; one more group covers the clock phase, then the pipeline drains.
        if (measure_swap) begin
          longint swap_group;
          swap_group = last_group + ((detect_group > first_group) ? detect_group - first_group : 0) + 1
                       + LAST_WRITE_GROUPS;
          if (swap_group >= 0 && swap_group < STIM_DEPTH && swap_group <= presented_group)
            swap_bound_ns = group_time_ns[swap_group];
        end
      end
    end
    event_force_set = '0;
    event_force_clear = '0;
    frame_index++;
  endtask

  function automatic bit hold_active();
    return presented_group >= hold_from && presented_group < hold_until;
  endfunction

  always @(posedge clk_core) core_edges_since_reset <= rst_core_n ? core_edges_since_reset + 1 : 0;

  always @(negedge clk_core) begin
    bit taken;
    bit ready_next;
    if (!rst_core_n) begin
      reset_applied = 1'b1;
      if (res_valid) fail("res_valid is high during a core reset");
      previous_valid = 1'b0;
    end else begin
      if (reset_applied) begin
        taken = previous_valid && previous_ready;
        if (core_edges_since_reset <= CORE_RELEASE_EDGES && res_valid)
          fail($sformatf("res_valid is high %0d core edges after a core reset", core_edges_since_reset));
        if (previous_valid && !taken) begin
          wait_cycles++;
          if (!res_valid) fail("res_valid fell before the record was taken");
          else if (res_data !== previous_data)
            fail($sformatf("res_data changed while waiting: %h to %h", previous_data, res_data));
        end
        if (taken) begin
          records_taken++;
          last_take_cycle = core_cycle;
        end
        if (res_valid && (!previous_valid || taken)) begin
          record_edge_ns = core_edge_ns;
          if (collect_records) collected.push_back(res_data);
          else check_record(res_data);
          // backpressure run: res_ready held low after each record appears, for at most
          // hold_longest groups, which ends before the next detection can finish
          if (backpressure_holds) begin
            hold_from = presented_group;
            hold_until = presented_group + random_range(hold_shortest, hold_longest);
          end
        end
        previous_valid = res_valid;
        previous_data = res_data;
      end
    end
    ready_next = !hold_active();
    if (ready_toggling) ready_next = ready_next && random_word()[9];
    res_ready <= ready_next;
    previous_ready = ready_next;
  end

  // register ring
  // Ring operations run one after another at falling edges of clk_ring. The bench keeps
  // what the ring must hold (ring_expected) and checks every bit shifted out against it.
  logic [RING_BITS-1:0] ring_expected = '0;
  logic [RING_BITS-1:0] ring_shifted_out = '0;
  int    ring_queue_kind [$];
  int    ring_queue_arg [$];
  bit    ring_busy = 1'b0;
  bit    ring_reset_applied = 1'b0;
  real   ring_reset_fall_ns = -1.0e9;
  int    ring_quiet = 100;
  int    ring_updates_since_load = 0;
  int    snapshot_to_check = -1;
  logic [STATUS_FIELD_BITS-1:0] ring_status_read = '0;
  bit    ring_status_read_valid = 1'b0;
  event  ring_request;

  // every ring drive starts at a falling edge of clk_ring; a task called between edges
  // first waits for the next one
  task automatic align_ring();
    real phase;
    phase = $realtime - 2.5 - RING_PERIOD_NS / 2.0;
    phase = phase - $floor(phase / RING_PERIOD_NS) * RING_PERIOD_NS;
    if (phase > 0.0005 && phase < RING_PERIOD_NS - 0.0005) @(negedge clk_ring);
  endtask

  // ring cycles with ring_update low since it was last high, counted at the rising edge
  always @(posedge clk_ring) begin
    if (ring_update) ring_quiet <= 0;
    else if (ring_quiet < 100) ring_quiet <= ring_quiet + 1;
  end

  always @(negedge rst_ring_n) begin
    ring_expected = '0;
    ring_updates_since_load = 0;
    snapshot_to_check = -1;
    ring_reset_applied = 1'b1;
    ring_reset_fall_ns = $realtime;
  end

  // ring_out in every ring cycle in which the ring stands still, reset included: bit 0 of
  // what the ring holds, judged a quarter period after the rising edge. A ring reset reaches
  // the lanes' segments up to three core cycles late while an update is copied. In scan
  // capture the lanes' segments move with ring_shift low, and run_scan_capture checks them.
  always @(posedge clk_ring) begin
    bit still;
    still = !ring_shift && !test_mode;
    #(RING_PERIOD_NS / 4.0);
    if (ring_reset_applied && still && ring_out !== ring_expected[0]
        && $realtime - ring_reset_fall_ns > 3.0 * core_period_ns + 1.0)
      fail($sformatf("ring_out is %b with the ring standing still, where its bit 0 is %b", ring_out,
                     ring_expected[0]));
  end

  task automatic ring_pulse_update(input int snapshot);
    align_ring();
    while (ring_quiet < 6) @(negedge clk_ring);
    ring_update <= 1'b1;
    @(negedge clk_ring);
    ring_update <= 1'b0;
    ring_updates_since_load++;
    snapshot_to_check = snapshot;
  endtask

  // shift in image, bit 0 first, and collect the old contents from ring_out
  // status_check 1: status bits follow the rules below; 0: not checked (a reset may have
  // let a snapshot load complete)
  task automatic ring_load(input logic [RING_BITS-1:0] image, input logic [1:0] status_check);
    logic [STATUS_FIELD_BITS-1:0] status;
    logic [STATUS_FIELD_BITS-1:0] mask;
    align_ring();
    while (ring_quiet < 6) @(negedge clk_ring);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_shifted_out[i] = ring_out;
      ring_in <= image[i];
      ring_shift <= 1'b1;
      @(negedge clk_ring);
    end
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
    ring_status_read = ring_shifted_out[RING_BITS-1:STATUS_RING_BASE];
    ring_status_read_valid = ring_updates_since_load > 0;
    begin
      if (ring_shifted_out[STATUS_RING_BASE-1:0] !== ring_expected[STATUS_RING_BASE-1:0]) begin
        int lowest;
        int highest;
        lowest = -1;
        highest = -1;
        for (int i = 0; i < STATUS_RING_BASE; i++) begin
          if (ring_shifted_out[i] !== ring_expected[i]) begin
            if (lowest < 0) lowest = i;
            highest = i;
          end
        end
        fail($sformatf("ring contents changed: %0d code and configuration bits (ring bits %0d to %0d) differ from what was loaded",
                       $countones(ring_shifted_out[STATUS_RING_BASE-1:0] ^ ring_expected[STATUS_RING_BASE-1:0]),
                       lowest, highest));
      end
      if (status_check == 2'd0) begin
      end else if (ring_updates_since_load == 0) begin
        if (ring_status_read !== ring_expected[RING_BITS-1:STATUS_RING_BASE])
          fail("ring status bits changed with no update since the last load");
      end else if (snapshot_to_check >= 0) begin
        status = statuses[2 * snapshot_to_check][STATUS_FIELD_BITS-1:0];
        mask = statuses[2 * snapshot_to_check + 1][STATUS_FIELD_BITS-1:0];
        snapshots_checked++;
        if (((ring_status_read ^ status) & mask) != '0) begin
          fail($sformatf("status snapshot %0d of case %s differs", snapshot_to_check, case_name));
          $display("  got      %s", status_text(ring_status_read));
          $display("  expected %s", status_text(status));
          $display("  mask     %h", mask);
        end
      end
    end
    ring_expected = image;
    ring_updates_since_load = 0;
    snapshot_to_check = -1;
  endtask

  // Shift image in as ring_load does, with rst_ring_n low from just before the rising edge
  // of shift reset_shift for low_cycles ring cycles. The bench keeps shifting through the
  // reset and its release. The shifts are ignored until the first ring edge after the
  // internal release, so the ring then holds image bits from that shift on and zeros below.
  task automatic ring_shift_through_reset(input logic [RING_BITS-1:0] image, input int reset_shift,
                                          input int low_cycles);
    int release_shift;
    int first_kept;
    logic [RING_BITS-1:0] held;
    logic [RING_BITS-1:0] kept;
    align_ring();
    while (ring_quiet < 6) @(negedge clk_ring);
    held = ring_expected;
    release_shift = reset_shift + low_cycles;
    first_kept = release_shift + RING_RELEASE_EDGES;
    for (int i = 0; i < RING_BITS; i++) begin
      ring_shifted_out[i] = ring_out;
      ring_in <= image[i];
      ring_shift <= 1'b1;
      if (i == reset_shift || i == release_shift) begin
        #(RING_PERIOD_NS / 4.0);
        wait_clear_of_edges();
        rst_ring_n = (i == release_shift);
      end
      @(negedge clk_ring);
    end
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
    for (int i = 0; i < RING_BITS; i++) begin
      if (ring_shifted_out[i] !== ((i <= reset_shift) ? held[i] : 1'b0)) begin
        fail($sformatf("ring_out during a shift through a ring reset: bit %0d is %b", i, ring_shifted_out[i]));
        break;
      end
    end
    kept = image;
    for (int i = 0; i < first_kept; i++) kept[i] = 1'b0;
    ring_expected = kept;
    ring_updates_since_load = 0;
    snapshot_to_check = -1;
  endtask

  function automatic string status_text(input logic [STATUS_FIELD_BITS-1:0] status);
    string text;
    text = $sformatf("bist_fail %h done %0d busy %0d update_pending %0d frame_active %0d detector_busy %0d",
                     status[15:0], status[16], status[17], status[18], status[19], status[20]);
    text = {text, $sformatf(" record_waiting %0d fifo_overrun %0d started %0d lost %0d abandoned %0d",
                            status[21], status[22], status[38:23], status[46:39], status[54:47])};
    return text;
  endfunction

  initial begin : ring_engine
    forever begin
      while (ring_queue_kind.size() == 0) @(ring_request);
      ring_busy = 1'b1;
      @(negedge clk_ring);
      if (ring_queue_kind[0] == EV_RING_LOAD) ring_load(images[ring_queue_arg[0]], 2'd1);
      else ring_pulse_update((ring_queue_arg[0] == UNCHECKED) ? -1 : ring_queue_arg[0]);
      void'(ring_queue_kind.pop_front());
      void'(ring_queue_arg.pop_front());
      ring_busy = 1'b0;
    end
  end

  task automatic ring_request_op(input logic [7:0] kind, input int arg);
    if (ring_busy || ring_queue_kind.size() != 0)
      fail($sformatf("case %s: ring event %h arrives while the ring is busy", case_name, kind));
    ring_queue_kind.push_back(int'(kind));
    ring_queue_arg.push_back(arg);
    -> ring_request;
  endtask

  task automatic wait_ring_idle();
    while (ring_busy || ring_queue_kind.size() != 0) @(negedge clk_ring);
  endtask

  // resets
  // Reset edges are placed away from every clock edge, so the group numbering above and the
  // first-cycle checks do not depend on the order of events within a time step.
  function automatic bit near_clock_edge(input real at);
    real phase;
    phase = at - sample_origin_ns - $floor((at - sample_origin_ns) / sample_half_ns) * sample_half_ns;
    if (phase < 0.2 || phase > sample_half_ns - 0.2) return 1'b1;
    phase = at - $floor(at / (core_period_ns / 2.0)) * (core_period_ns / 2.0);
    if (phase < 0.2 || phase > core_period_ns / 2.0 - 0.2) return 1'b1;
    phase = at - 2.5 - $floor((at - 2.5) / (RING_PERIOD_NS / 2.0)) * (RING_PERIOD_NS / 2.0);
    if (phase < 0.2 || phase > RING_PERIOD_NS / 2.0 - 0.2) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_clear_of_edges();
    while (near_clock_edge($realtime)) #0.25;
  endtask

  // pulse the selected resets (core, sample, ring) low together for length_ns
  task automatic pulse_resets(input bit core, input bit sample, input bit ring, input real length_ns);
    wait_clear_of_edges();
    if (core) rst_core_n = 1'b0;
    if (sample) rst_sample_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(length_ns);
    wait_clear_of_edges();
    if (core) rst_core_n = 1'b1;
    if (sample) rst_sample_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
  endtask

  // event player
  task automatic play_events();
    int e;
    logic [7:0] kind;
    int arg;
    longint at;
    e = 0;
    forever begin
      kind = events[e][63:56];
      arg = int'(events[e][55:32]);
      at = longint'(events[e][31:0]) + case_base;
      if (kind == EV_END) begin
        wait_group(at - 1);
        break;
      end
      wait_group(at);
      case (kind)
        EV_DETECT: strobe_request[0] = 1'b1;
        EV_SFD: strobe_request[1] = 1'b1;
        EV_ADVANCE: strobe_request[4:2] = strobe_request[4:2] | 3'b011;
        EV_RETARD: strobe_request[4:2] = strobe_request[4:2] | 3'b101;
        EV_BOTH: strobe_request[4:2] = 3'b111;
        EV_HOLD: begin
          hold_from = at;
          hold_until = at + arg;
        end
        EV_RING_LOAD, EV_RING_UPDATE: ring_request_op(kind, arg);
        default: fail($sformatf("case %s: unknown event kind %h", case_name, kind));
      endcase
      e++;
    end
  endtask

  // records still due at the end of a case
  task automatic check_case_end();
    repeat (4) @(negedge clk_core);
    wait_ring_idle();
    if (frame_index < frame_count)
      fail($sformatf("case %s: %0d of %0d records arrived", case_name, frame_index, frame_count));
    if (records_taken != frame_index)
      fail($sformatf("case %s: %0d records offered but %0d taken", case_name, frame_index, records_taken));
    if (res_valid) fail($sformatf("case %s: a record is still offered at the end", case_name));
    // a marked case must reach every mark it uses with some record, or it lost its purpose
    for (int m = 0; m < 4; m++) begin
      bit used;
      used = 1'b0;
      for (int f = 0; f < frame_count; f++) used = used || marks[f][16 * m +: 16] != '0;
      if (used && !marks_reached[m]) fail($sformatf("case %s: no record reached mark %0d", case_name, m));
      else if (used) note($sformatf("case %s: mark %0d reached", case_name, m));
    end
  endtask

  // Fresh start of a case: every reset low, the ring released alone and loaded with image 0,
  // then the core and sample resets released together.
  task automatic start_case(input string name);
    load_case(name);
    case_base = 0;
    hold_from = 0;
    hold_until = -1;
    frame_index = 0;
    records_taken = 0;
    last_take_cycle = -1;
    first_detect_ns = -1;
    record_edge_ns = -1;
    swap_bound_ns = -1;
    update_fall_ns = -1;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS + 20.0);
    wait_clear_of_edges();
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    ring_load(images[0], 2'd1);
    repeat (2) @(negedge clk_ring);
    wait_clear_of_edges();
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
  endtask

  task automatic play_case(input string name);
    start_case(name);
    deadline_ns = $realtime + 60000.0 + 1.2 * SAMPLE_PERIOD_NS * real'(events[event_count][31:0]);
    play_events();
    events_end_ns = $time;
    events_update_ns = update_fall_ns;
    check_case_end();
    if (frame_count > 0 && records_checked == 0) fail({"case ", name, ": no record was checked"});
  endtask


  // resets run
  // The run replays frame 0 of the detection case at chosen group counts (case_base), so
  // every reset is followed by a frame whose record comes from the reference model.
  localparam int RESET_TIMEOUT_CYCLES = 4000;
  // the detection case's frame (two symbols) takes its last group 381 groups after its
  // sync_detect at the latest, and a group is taken within 12 groups of its sample edge
  localparam int LAST_GROUP_AFTER_DETECT = 381;
  localparam int TAKE_MARGIN_GROUPS = 14;
  logic [RING_BITS-1:0] image_marked = '0;
  int   started_since_core_reset = 0;
  int   abandoned_since_core_reset = 0;
  int   replay_generation = 0;
  bit   skip_replay_detect = 1'b0;

  function automatic logic [STATUS_FIELD_BITS-1:0] quiet_status(input int started, input int abandoned);
    logic [STATUS_FIELD_BITS-1:0] status;
    status = '0;
    status[ST_FRAMES_STARTED +: 16] = started[15:0];
    status[ST_FRAMES_ABANDONED +: 8] = (abandoned > 255) ? 8'd255 : abandoned[7:0];
    return status;
  endfunction

  // record of a one-symbol frame under reset settings: every code chip is 0, so the CIR is
  // zero, the peak and first path are position 0 and nothing exceeds the threshold
  function automatic logic [127:0] zero_cir_record(input logic [31:0] first_group);
    logic [127:0] record;
    record = '0;
    record[127:96] = first_group;
    record[21:9] = 13'd1;
    record[2] = 1'b1;
    return record;
  endfunction

  task automatic expect_records(input int count);
    frame_index = 0;
    records_taken = 0;
    frame_count = count;
  endtask

  task automatic wait_records(input int offered, input int taken, input string what);
    int cycles;
    cycles = 0;
    while ((frame_index < offered || records_taken < taken) && cycles < RESET_TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      cycles++;
    end
    if (frame_index < offered || records_taken < taken) fail({"no record after ", what});
  endtask

  // the core events of frame 0, until a newer replay takes over
  task automatic replay_events(input int generation);
    longint case_detect;
    case_detect = longint'(frames[replay_number][55:32]);
    for (int e = 0; e < event_count; e++) begin
      logic [7:0] kind;
      longint at;
      kind = events[e][63:56];
      at = longint'(events[e][31:0]);
      if (at < case_detect) continue;
      if (kind == EV_DETECT && at > case_detect) break;
      if (kind == EV_DETECT && skip_replay_detect) continue;
      wait_group(at + case_base);
      if (generation != replay_generation) break;
      case (kind)
        EV_DETECT: strobe_request[0] = 1'b1;
        EV_SFD: strobe_request[1] = 1'b1;
        EV_ADVANCE: strobe_request[4:2] = strobe_request[4:2] | 3'b011;
        EV_RETARD: strobe_request[4:2] = strobe_request[4:2] | 3'b101;
        EV_BOTH: strobe_request[4:2] = 3'b111;
        default: ;
      endcase
    end
  endtask

  // frame 0 of the loaded case with its DETECT at the design's group detect_group; records
  // is 1 when its record must arrive and 0 when a reset will abandon it
  task automatic replay_frame(input longint detect_group, input int records, input logic [8:0] force_set,
                              input string what);
    case_base = detect_group - longint'(frames[replay_number][55:32]);
    expect_records(records);
    event_force_set = force_set;
    started_since_core_reset++;
    replay_generation++;
    fork
      begin
        automatic int generation = replay_generation;
        replay_events(generation);
      end
    join_none
    if (what != "") wait_records(records, records, what);
  endtask

  task automatic settle(input int groups);
    wait_group(presented_group + groups);
  endtask

  // sync_detect in the first core cycle after the internal core reset releases, with the
  // settings still at reset, then sync_sfd inside symbol 0. The strobe is also high at the
  // two edges before, which the design must ignore: a frame started there would be restarted
  // by the next strobe and its record would show the abandon.
  task automatic first_cycle_frame(input string what);
    replay_generation++;
    @(posedge clk_core);
    repeat (CORE_RELEASE_EDGES) begin
      strobe_request[0] = 1'b1;
      @(posedge clk_core);
    end
    expect_records(1);
    literal_expected = 1'b1;
    literal_record = zero_cir_record(32'd0);
    started_since_core_reset = 1;
    abandoned_since_core_reset = 0;
    wait_group(60);
    strobe_request[1] = 1'b1;
    wait_records(1, 1, what);
  endtask

  task automatic ring_update_now();
    align_ring();
    while (ring_quiet < 6) @(negedge clk_ring);
    ring_update <= 1'b1;
    @(negedge clk_ring);
    ring_update <= 1'b0;
    ring_updates_since_load++;
    snapshot_to_check = -1;
    repeat (8) @(negedge clk_ring);
  endtask

  // update, then read the snapshot back with a load of the marked image
  task automatic status_read(input logic [STATUS_FIELD_BITS-1:0] expected, input string what);
    ring_update_now();
    ring_load(image_marked, 2'd1);
    snapshots_checked++;
    if (ring_status_read !== expected) begin
      fail({"status after ", what});
      $display("  got      %s", status_text(ring_status_read));
      $display("  expected %s", status_text(expected));
    end
  endtask

  // a ring_update rising at the next falling clk_ring edge but one, and the selected resets
  // asserted cycles core cycles after that edge
  task automatic update_against_reset(input int cycles, input bit core, input bit ring);
    @(negedge clk_ring);
    fork
      begin
        @(negedge clk_ring);
        ring_update <= 1'b1;
        @(negedge clk_ring);
        ring_update <= 1'b0;
        ring_updates_since_load++;
        snapshot_to_check = -1;
      end
      begin
        #(RING_PERIOD_NS + real'(cycles) * core_period_ns + 0.5);
        pulse_resets(core, 1'b0, ring, RESET_NS);
      end
    join
  endtask

  task automatic run_resets();
    longint detect_group;
    load_case("detection");
    image_marked = images[0];
    // ones in the status bits, so a snapshot that never reaches the ring shows
    image_marked[RING_BITS-1:STATUS_RING_BASE] = '1;
    start_case("detection");
    replaying = 1'b1;
    deadline_ns = 9.0e6;
    expect_records(0);
    ring_update_now();
    settle(30);
    replay_frame(presented_group + 30, 1, 9'h0, "the first frame");
    status_read(quiet_status(started_since_core_reset, 0), "the first frame");

    // sample reset alone, mid-frame, its start stepped over consecutive core cycles; the next
    // frame starts at group 0, the group of the third sample edge after the release
    for (int k = 0; k < 18; k++) begin
      settle(20);
      replay_frame(presented_group + 20, 0, 9'h0, "");
      settle(150);
      repeat (k) @(negedge clk_core);
      replay_generation++;
      case_base = -longint'(frames[replay_number][55:32]);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      abandoned_since_core_reset++;
      replay_frame(0, 1, 9'h001, $sformatf("a sample reset %0d cycles into the step", k));
    end

    // sample reset alone mid-frame, with no sync_detect until long after the frame would have
    // ended, so that only the abandon keeps it from sending a record
    settle(20);
    replay_frame(presented_group + 20, 0, 9'h0, "");
    settle(150);
    replay_generation++;
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    abandoned_since_core_reset++;
    replay_frame(700, 1, 9'h001, "a sample reset with no sync_detect after it");

    // sample reset once the frame has taken its last group: the frame is not abandoned
    settle(20);
    detect_group = presented_group + 20;
    replay_frame(detect_group, 1, 9'h0, "");
    wait_group(detect_group + LAST_GROUP_AFTER_DETECT + TAKE_MARGIN_GROUPS);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    wait_records(1, 1, "a sample reset after the last group of a frame");
    status_read(quiet_status(started_since_core_reset, abandoned_since_core_reset), "the sample resets");

    // ring reset alone, mid-frame, with an update inside it, then a load from its first cycle.
    // An update just before the reset waits for the frame's end, and the one inside the reset
    // must not replace it in any segment, so the next frame keeps the loaded code.
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "");
    settle(60);
    ring_update_now();
    wait_clear_of_edges();
    rst_ring_n = 1'b0;
    @(negedge clk_ring);
    ring_update <= 1'b1;
    @(negedge clk_ring);
    ring_update <= 1'b0;
    #(2.0 * RESET_NS);
    wait_clear_of_edges();
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_load(image_marked, 2'd1);
    wait_records(1, 1, "a ring reset alone");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "a ring reset with an update inside it");
    status_read(quiet_status(started_since_core_reset, abandoned_since_core_reset), "a ring reset alone");

    // ring reset alone in mid-shift, shifting on through its release
    ring_shift_through_reset(image_marked, 300, 8);
    ring_load(image_marked, 2'd1);
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "a ring reset in mid-shift");

    // ring reset stepped over every core cycle of an update and its status handshake; the
    // settings must survive, and the next update must still bring its snapshot
    for (int k = -2; k <= 38; k++) begin
      update_against_reset(k, 1'b0, 1'b1);
      @(posedge clk_ring);
      @(posedge clk_ring);
      @(negedge clk_ring);
      ring_load(image_marked, 2'd0);
      settle(20);
      replay_frame(presented_group + 20, 1, 9'h0, $sformatf("a ring reset %0d cycles after an update", k));
      status_read(quiet_status(started_since_core_reset, abandoned_since_core_reset),
                  $sformatf("a ring reset %0d cycles after an update", k));
    end

    // core reset alone, with a record held and the next frame accumulating
    hold_from = presented_group;
    hold_until = presented_group + 1000000;
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "");
    wait_records(1, 0, "the frame before the core reset");
    settle(20);
    replay_frame(presented_group + 20, 0, 9'h0, "");
    settle(150);
    replay_generation++;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    hold_until = -1;
    first_cycle_frame("a core reset alone");
    ring_update_now();
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "a core reset alone");
    status_read(quiet_status(started_since_core_reset, 0), "a core reset alone");

    // core reset stepped over every core cycle of an update and its status handshake
    for (int k = -2; k <= 38; k++) begin
      update_against_reset(k, 1'b1, 1'b0);
      first_cycle_frame($sformatf("a core reset %0d cycles after an update", k));
      ring_update_now();
      settle(20);
      replay_frame(presented_group + 20, 1, 9'h0, $sformatf("the settings after a core reset at %0d", k));
      status_read(quiet_status(started_since_core_reset, 0), $sformatf("a core reset %0d cycles after an update", k));
    end

    // all three together at the minimum length, at random points of a frame
    for (int k = 0; k < 4; k++) begin
      settle(20);
      replay_frame(presented_group + 20, 0, 9'h0, "");
      settle(random_range(0, 400));
      #(real'(random_range(0, 7999)) / 1000.0);
      replay_generation++;
      pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
      first_cycle_frame("all three resets together");
      repeat (2) @(negedge clk_ring);
      ring_load(image_marked, 2'd0);
      ring_update_now();
      settle(20);
      replay_frame(presented_group + 20, 1, 9'h0, "all three resets together");
      status_read(quiet_status(started_since_core_reset, 0), "all three resets together");
    end

    run_ring_resets(1'b0);
  endtask

  // ring_update swept over every core cycle around sync_detect
  // Frames 6 and 7 of the ring case carry candidates for the settings before and after an
  // update, and each ends with the image the other starts from, so they alternate with one
  // load each. sync_detect comes cycles core cycles after the falling clk_ring edge that
  // raises ring_update. Every record must match one whole candidate set, never a mix, and
  // the sweep must see both outcomes at its ends.
  task automatic run_update_sweep();
    real update_time;
    real detect_time;
    longint detect_group;
    int first_outcome;
    int last_outcome;
    replaying = 1'b1;
    skip_replay_detect = 1'b1;
    for (int cycles = -4; cycles <= 16; cycles++) begin
      replay_number = (cycles % 2 == 0) ? 6 : 7;
      ring_load(images[(replay_number == 6) ? 4 : 5], 2'd1);
      settle(10);
      align_ring();
      update_time = $realtime + 8.0 * RING_PERIOD_NS;
      detect_time = update_time + real'(cycles) * core_period_ns + 0.001;
      detect_group = presented_group + longint'($floor((detect_time - group_edge_time) / SAMPLE_PERIOD_NS));
      case_base = detect_group - longint'(frames[replay_number][55:32]);
      expect_records(1);
      fork
        begin
          repeat (8) @(negedge clk_ring);
          ring_update <= 1'b1;
          @(negedge clk_ring);
          ring_update <= 1'b0;
          ring_updates_since_load++;
          snapshot_to_check = -1;
        end
        begin
          #(detect_time - $realtime);
          strobe_request[0] = 1'b1;
        end
      join
      replay_generation++;
      fork
        begin
          automatic int generation = replay_generation;
          replay_events(generation);
        end
      join_none
      wait_records(1, 1, $sformatf("sync_detect %0d core cycles after ring_update", cycles));
      note($sformatf("sync_detect %0d core cycles after ring_update: %s settings", cycles,
                     matched_new ? "new" : "old"));
      if (cycles == -4) first_outcome = matched_new;
      if (cycles == 16) last_outcome = matched_new;
    end
    if (first_outcome != 0) fail("a frame that started before ring_update rose used the new settings");
    if (last_outcome != 1) fail("a frame that started 16 core cycles after ring_update used the old settings");
    replaying = 1'b0;
    skip_replay_detect = 1'b0;
  endtask

  // scan capture
  // With test_mode high and scan_en low every clock gate is open, so the lanes' segments, held
  // only by their gates, move at every ring edge with ring_shift low. The spine's own logic
  // keeps its segment. Capture also loads the code and configuration, so every reset follows.
  localparam int CAPTURE_EDGES = SPINE_RING_BASE + 8;

  task automatic run_scan_capture();
    logic [RING_BITS-1:0] held;
    logic expected;
    int mismatches;
    string first_mismatch;
    deadline_ns = $realtime + 2.0e5;
    wait_ring_idle();
    align_ring();
    while (ring_quiet < 8) @(negedge clk_ring);
    held = ring_expected;
    mismatches = 0;

    // ring_out after edge k is ring bit k, and spine bit 0 from edge 1,016 on
    test_mode <= 1'b1;
    for (int k = 1; k <= CAPTURE_EDGES; k++) begin
      @(posedge clk_ring);
      #(RING_PERIOD_NS / 4.0);
      expected = held[(k < SPINE_RING_BASE) ? k : SPINE_RING_BASE];
      if (ring_out !== expected) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("first %b after edge %0d, where ring bit %0d is %b", ring_out, k,
                                     (k < SPINE_RING_BASE) ? k : SPINE_RING_BASE, expected);
        mismatches++;
      end
    end
    for (int i = 0; i < SPINE_RING_BASE; i++) ring_expected[i] = held[SPINE_RING_BASE];
    @(negedge clk_ring);
    test_mode <= 1'b0;
    if (mismatches != 0)
      fail($sformatf("scan capture: ring_out differs from the ring at %0d of %0d ring edges, %s", mismatches,
                     CAPTURE_EDGES, first_mismatch));
    else note($sformatf("scan capture: ring_out followed the ring for %0d ring edges", CAPTURE_EDGES));

    // leave capture, then every reset and a status read of the cleared ring
    @(negedge clk_ring);
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    repeat (4) @(negedge clk_ring);
    image_marked = '0;
    status_read(quiet_status(0, 0), "scan capture and a reset of every domain");
  endtask

  // memory BIST run
  // BIST is requested by an update while the ring holds an image with bist_start set, and
  // every status read afterwards goes through an image without it.
  localparam int BIST_START_RING_BIT = SPINE_RING_BASE + 52;
  localparam int REFUSED_IN_MARCH = 20;

  // planted macro faults
  // The macro model plants one cell fault for each plusarg sram_fault0 to sram_fault3, given as
  // <lane>:<bank>:<kind>:<word>:<bit>[:<aggressor word>]. The march finds each of them, so that
  // macro fails every run. Fail bit 4q + m is macro m of lane q.
  localparam int SRAM_FAULTS = 4;
  logic [4*LANES-1:0] expected_bist_fail = '0;

  function automatic string fault_field(input string text, input int index);
    int number;
    int start;
    number = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ":") begin
        if (number == index) return (i > start) ? text.substr(start, i - 1) : "";
        number++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  task automatic read_planted_faults();
    string text;
    int lane;
    int macro;
    expected_bist_fail = '0;
    for (int f = 0; f < SRAM_FAULTS; f++) begin
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", f), text)) continue;
      lane = fault_field(text, 0).atoi();
      case (fault_field(text, 1))
        "a_even": macro = 0;
        "a_odd": macro = 1;
        "b_even": macro = 2;
        "b_odd": macro = 3;
        default: macro = -1;
      endcase
      if (macro < 0 || lane < 0 || lane >= LANES || fault_field(text, 0) != $sformatf("%0d", lane)) begin
        fail($sformatf("sram_fault%0d: no macro named in '%s'", f, text));
        continue;
      end
      expected_bist_fail[4 * lane + macro] = 1'b1;
    end
    note($sformatf("planted faults: bist_fail %h expected after every run", expected_bist_fail));
  endtask

  // The fail bits reach the status only when a run ends, so they read zero until the first one
  // is done and keep the last run's result through the next.
  function automatic logic [STATUS_FIELD_BITS-1:0] bist_status(input int started, input int lost,
                                                             input bit done, input bit busy);
    logic [STATUS_FIELD_BITS-1:0] status;
    status = quiet_status(started, 0);
    status[ST_FRAMES_LOST +: 8] = lost[7:0];
    status[ST_BIST_DONE] = done;
    status[ST_BIST_BUSY] = busy;
    if (done) status[ST_BIST_FAIL +: 4 * LANES] = expected_bist_fail;
    return status;
  endfunction

  // load the BIST image now, so that a later update_at_group requests the run
  task automatic load_bist_image(input logic [RING_BITS-1:0] image_bist);
    ring_load(image_bist, 2'd1);
  endtask

  task automatic update_at_group(input longint group);
    wait_group(group);
    @(negedge clk_ring);
    ring_update_now();
  endtask

  task automatic run_bist();
    logic [RING_BITS-1:0] image_bist;
    int lost;
    longint detect_group;
    real request_time;
    read_planted_faults();
    load_case("detection");
    image_marked = images[0];
    image_marked[RING_BITS-1:STATUS_RING_BASE] = '1;
    image_bist = image_marked;
    image_bist[BIST_START_RING_BIT] = 1'b1;
    start_case("detection");
    replaying = 1'b1;
    deadline_ns = 3.0e6;
    expect_records(0);
    started_since_core_reset = 0;
    lost = 0;
    ring_update_now();

    // BIST alone: busy in the snapshot of the requesting update, done with no fail bit later
    load_bist_image(image_bist);
    ring_update_now();
    ring_load(image_marked, 2'd1);
    snapshots_checked++;
    if (ring_status_read !== bist_status(0, 0, 1'b0, 1'b1)) begin
      fail("status of the update that requested BIST");
      $display("  got      %s", status_text(ring_status_read));
    end
    status_read(bist_status(0, 0, 1'b1, 1'b0), "BIST alone");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "the frame after BIST alone");

    // BIST requested during a frame: it waits for the frame and its detection, and every
    // sync_detect during the march is refused and counted, so the next record's lost field
    // saturates at 15
    load_bist_image(image_bist);
    settle(20);
    detect_group = presented_group + 20;
    replay_frame(detect_group, 1, 9'h0, "");
    update_at_group(detect_group + 150);
    wait_records(1, 1, "BIST requested during a frame");
    repeat (150) @(negedge clk_core);
    for (int k = 0; k < REFUSED_IN_MARCH; k++) begin
      strobe_request[0] = 1'b1;
      lost++;
      repeat (3) @(negedge clk_core);
    end
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0), "BIST requested during a frame");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h1e0, "sync_detects refused during the march");

    // BIST requested during detection, just after the frame's last group
    load_bist_image(image_bist);
    settle(20);
    detect_group = presented_group + 20;
    replay_frame(detect_group, 1, 9'h0, "");
    update_at_group(detect_group + 440);
    wait_records(1, 1, "BIST requested during detection");
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0), "BIST requested during detection");

    // BIST requested with a record waiting on res_ready: it runs at once, the record stays
    load_bist_image(image_bist);
    hold_from = presented_group;
    hold_until = presented_group + 1000000;
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "");
    wait_records(1, 0, "the frame before BIST with a record waiting");
    ring_update_now();
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0) | (1 << ST_RECORD_WAITING),
                "BIST with a record waiting");
    hold_until = -1;
    wait_records(1, 1, "BIST with a record waiting");

    // BIST requested with a buffer held: a second frame finishes behind the waiting record,
    // and the run waits until that buffer's record is formed
    load_bist_image(image_bist);
    hold_from = presented_group;
    hold_until = presented_group + 1000000;
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "");
    wait_records(1, 0, "the first frame before BIST with a buffer held");
    settle(20);
    detect_group = presented_group + 20;
    case_base = detect_group - longint'(frames[replay_number][55:32]);
    frame_count = 2;
    started_since_core_reset++;
    replay_generation++;
    fork
      begin
        automatic int generation = replay_generation;
        replay_events(generation);
      end
    join_none
    wait_group(detect_group + 2 * 127 + 1100);
    ring_update_now();
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b1) | (1 << ST_RECORD_WAITING)
                | (1 << ST_DETECTOR_BUSY), "BIST with a buffer held");
    hold_until = -1;
    wait_records(2, 2, "BIST with a buffer held");
    repeat (3000) @(negedge clk_core);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0), "BIST after a held buffer");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "the frame after BIST with a buffer held");

    // BIST requested with a buffer waiting: a record waits on res_ready, the next frame's
    // buffer is held behind it and a third frame finishes into the other buffer, so it waits
    // for the detector. The run must wait for both records, which must still be right.
    load_bist_image(image_bist);
    hold_from = presented_group;
    hold_until = presented_group + 1000000;
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "");
    wait_records(1, 0, "the first frame before BIST with a buffer waiting");
    frame_count = 3;
    for (int f = 0; f < 2; f++) begin
      settle(20);
      detect_group = presented_group + 20;
      case_base = detect_group - longint'(frames[replay_number][55:32]);
      record_bases.push_back(case_base);
      started_since_core_reset++;
      replay_generation++;
      fork
        begin
          automatic int generation = replay_generation;
          replay_events(generation);
        end
      join_none
      // first the held frame's detection (at most 1,024 cycles after its last write), then the
      // waiting frame's last write
      wait_group(detect_group + LAST_GROUP_AFTER_DETECT + TAKE_MARGIN_GROUPS + ((f == 0) ? 1000 : 40));
    end
    ring_update_now();
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b1) | (1 << ST_RECORD_WAITING)
                | (1 << ST_DETECTOR_BUSY), "BIST with a buffer waiting");
    hold_until = -1;
    wait_records(3, 3, "BIST with a buffer waiting");
    repeat (3000) @(negedge clk_core);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0), "BIST after a waiting buffer");
    if (record_bases.size() != 0) fail("records with a buffer waiting did not all arrive");
    record_bases.delete();

    // a second request during the march runs the march again. Every run takes at least 640
    // cycles (64 words, ten operations each, one per cycle), so a sync_detect 1,100 cycles
    // after the first request comes before the second run can have ended and is refused.
    load_bist_image(image_bist);
    request_time = $realtime;
    ring_update_now();
    ring_update_now();
    while ($realtime < request_time + 1100.0 * core_period_ns) @(negedge clk_core);
    strobe_request[0] = 1'b1;
    lost++;
    repeat (3000) @(negedge clk_core);
    ring_load(image_marked, 2'd0);
    status_read(bist_status(started_since_core_reset, lost, 1'b1, 1'b0), "two BIST requests");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h020, "a sync_detect refused during the second run");

    run_commit_sweep(image_bist, lost);
  endtask

  // commit against the end of a frame
  // An update with bist_start set comes during frame F1 on zero samples, and a second
  // sync_detect follows the first one offset core cycles later. Before F1 has taken its last
  // group the strobe restarts F1. From then until F1's last write it starts F2 behind F1, and
  // the commit and its BIST request wait for F2. Once the commit has been issued, the BIST
  // request refuses F2. The last write is 12 edges after the take (the lane-edge register,
  // CORR_LATENCY and the five pipeline edges), and the commit comes in the first cycle after
  // it, so exactly 13 offsets start F2 behind F1.
  localparam int PROBE_RESTART = 0;
  localparam int PROBE_BEHIND = 1;
  localparam int PROBE_REFUSED = 2;
  // 1,948 groups are 2,076 core cycles to within 8 ps, so every probe meets the FIFO
  // crossing at the same phase and takes its groups in the same cycles
  localparam int PROBE_CYCLES = 2076;
  localparam int PROBE_SETTLE_CYCLES = 1990;
  localparam int PROBE_EARLY = 390;
  localparam int PROBE_LATE = 430;
  localparam int BEHIND_CYCLES = 13;

  int   probe_started = 0;
  int   probe_lost = 0;
  int   probe_abandoned = 0;
  int   probe_outcome [int];

  // record of a two-symbol frame on zero samples, with its event fields
  function automatic logic [127:0] zero_frame_record(input logic [31:0] first_group, input bit lost,
                                                     input bit abandoned);
    logic [127:0] record;
    record = '0;
    record[127:96] = first_group;
    record[21:9] = 13'd2;
    record[5] = lost;
    record[2] = 1'b1;
    record[1] = 1'b1;
    record[0] = abandoned;
    return record;
  endfunction

  function automatic void check_zero_record(input logic [127:0] record, input longint detect_group,
                                            input bit lost, input bit abandoned, input string what);
    longint first_group;
    first_group = longint'(record[127:96]);
    records_checked++;
    if (first_group < detect_group - CANDIDATE_LEAD || first_group > detect_group + CANDIDATE_SET - CANDIDATE_LEAD - 1
        || record !== zero_frame_record(record[127:96], lost, abandoned)) begin
      fail({"record of ", what});
      $display("  got      %s", record_text(record));
      $display("  expected %s, group_count %0d to %0d", record_text(zero_frame_record(32'(detect_group), lost, abandoned)),
               detect_group - CANDIDATE_LEAD, detect_group + CANDIDATE_SET - CANDIDATE_LEAD - 1);
    end
  endfunction

  task automatic strobe_detect_at(input int cycle, output longint detect_group);
    if (core_cycle > cycle) fail($sformatf("commit probe: strobe for core cycle %0d is late", cycle));
    while (core_cycle < cycle) @(negedge clk_core);
    @(posedge clk_core);
    detect_group = presented_group;
    strobe_request[0] = 1'b1;
  endtask

  task automatic commit_probe(input int offset, output int outcome);
    int start;
    longint first_detect;
    longint second_detect;
    string what;
    if (probe_outcome.exists(offset)) begin
      outcome = probe_outcome[offset];
      return;
    end
    what = $sformatf("the commit probe at %0d core cycles", offset);
    start = core_cycle + PROBE_CYCLES - ((core_cycle - probe_started) % PROBE_CYCLES);
    probe_started = start;
    collected.delete();
    collect_records = 1'b1;
    strobe_detect_at(start, first_detect);
    repeat (30) @(negedge clk_core);
    ring_update_now();
    strobe_detect_at(start + offset, second_detect);
    while (core_cycle < start + PROBE_SETTLE_CYCLES) @(negedge clk_core);
    collect_records = 1'b0;

    outcome = -1;
    if (collected.size() == 2) begin
      outcome = PROBE_BEHIND;
      check_zero_record(collected[0], first_detect, 1'b0, 1'b0, {"F1 in ", what});
      check_zero_record(collected[1], second_detect, 1'b0, 1'b0, {"F2 in ", what});
      started_since_core_reset += 2;
    end else if (collected.size() == 1 && collected[0][0]) begin
      outcome = PROBE_RESTART;
      check_zero_record(collected[0], second_detect, 1'b0, 1'b1, {"the restarted frame in ", what});
      started_since_core_reset += 2;
      probe_abandoned++;
    end else if (collected.size() == 1) begin
      outcome = PROBE_REFUSED;
      check_zero_record(collected[0], first_detect, 1'b1, 1'b0, {"F1 with F2 refused in ", what});
      started_since_core_reset += 1;
      probe_lost++;
    end else begin
      fail($sformatf("%0d records in %s", collected.size(), what));
    end
    probe_outcome[offset] = outcome;
    if (outcome == PROBE_RESTART) what = "F1 restarted";
    else if (outcome == PROBE_BEHIND) what = "F2 behind F1";
    else if (outcome == PROBE_REFUSED) what = "F2 refused";
    else what = "no outcome";
    note($sformatf("commit probe at %0d core cycles: %s", offset, what));
  endtask

  task automatic run_commit_sweep(input logic [RING_BITS-1:0] image_bist, input int lost);
    int early;
    int late;
    int middle;
    int outcome;
    logic [STATUS_FIELD_BITS-1:0] expected;
    load_bist_image(image_bist);

    // zero samples, since every group now lies before the case
    case_base = presented_group + 1000000;
    probe_started = core_cycle - PROBE_CYCLES + 20;

    // first offset that does not restart F1
    commit_probe(PROBE_EARLY, outcome);
    if (outcome != PROBE_RESTART) fail($sformatf("a sync_detect %0d cycles after F1's did not restart it", PROBE_EARLY));
    commit_probe(PROBE_LATE, outcome);
    if (outcome != PROBE_REFUSED) fail($sformatf("a sync_detect %0d cycles after F1's was not refused", PROBE_LATE));
    early = PROBE_EARLY;
    late = PROBE_LATE;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      commit_probe(middle, outcome);
      if (outcome == PROBE_RESTART) early = middle;
      else late = middle;
    end
    note($sformatf("F1 takes its last group in the cycle of a sync_detect %0d cycles after its own", late));

    // the commit follows the last write
    commit_probe(late + BEHIND_CYCLES - 1, outcome);
    if (outcome != PROBE_BEHIND)
      fail($sformatf("a sync_detect %0d cycles after F1's last group was not started behind F1", BEHIND_CYCLES - 1));
    commit_probe(late + BEHIND_CYCLES, outcome);
    if (outcome != PROBE_REFUSED)
      fail($sformatf("a sync_detect %0d cycles after F1's last group came before the commit", BEHIND_CYCLES));

    // counts of the sweep, in the snapshot of an update that requests one more run
    ring_update_now();
    ring_load(image_marked, 2'd0);
    expected = bist_status(started_since_core_reset, lost + probe_lost, 1'b1, 1'b1);
    expected[ST_FRAMES_ABANDONED +: 8] = 8'(probe_abandoned);
    snapshots_checked++;
    if (ring_status_read !== expected) begin
      fail("status after the commit probes");
      $display("  got      %s", status_text(ring_status_read));
      $display("  expected %s", status_text(expected));
    end
  endtask

  // FIFO overrun run
  // The front end's clock runs out of specification, faster than the core takes groups, so
  // the FIFO overruns between frames. The group count then no longer tracks sample time,
  // and a sample reset restarts it before the next frame.
  localparam real OVERRUN_PERIOD_NS = 6.0;
  localparam int OVERRUN_EDGES = 1000;

  task automatic run_overrun();
    load_case("detection");
    image_marked = images[0];
    image_marked[RING_BITS-1:STATUS_RING_BASE] = '1;
    start_case("detection");
    replaying = 1'b1;
    deadline_ns = 1.5e6;
    expect_records(0);
    started_since_core_reset = 0;
    abandoned_since_core_reset = 0;
    ring_update_now();
    settle(30);
    replay_frame(presented_group + 30, 1, 9'h0, "the frame before the overrun");
    status_read(quiet_status(started_since_core_reset, 0), "the frame before the overrun");

    set_sample_period(OVERRUN_PERIOD_NS);
    repeat (OVERRUN_EDGES) @(posedge clk_sample);
    set_sample_period(SAMPLE_PERIOD_NS);
    settle(20);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);

    // the next record carries the overrun, the one after it does not, and the status keeps it
    replay_frame(100, 1, 9'h010, "the frame after the overrun");
    status_read(quiet_status(started_since_core_reset, 0) | (1 << ST_FIFO_OVERRUN), "the overrun");
    settle(20);
    replay_frame(presented_group + 20, 1, 9'h0, "the second frame after the overrun");
    status_read(quiet_status(started_since_core_reset, 0) | (1 << ST_FIFO_OVERRUN),
                "the second frame after the overrun");

    // a core reset clears the status flag
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    first_cycle_frame("a core reset after the overrun");
    ring_update_now();
    status_read(quiet_status(started_since_core_reset, 0), "a core reset after the overrun");
  endtask

  // ring resets against updates
  // Frames 0 (60 symbols) and 1 (two symbols) of the ringreset case have candidates for ring
  // images 0 and 1, and frame 2 for image 2 or for the zero image. A record that mixes images
  // between the spine and the lanes, or holds zeros in some segments, matches no candidate.
  localparam int RING_RESET_LONG = 0;
  localparam int RING_RESET_SHORT = 1;
  localparam int RING_RESET_HELD = 2;
  localparam int RING_RESET_FIRST_STEP = -1;
  localparam int RING_RESET_LAST_STEP = 6;

  task automatic run_ring_resets(input bit fresh);
    logic [STATUS_FIELD_BITS-1:0] expected;
    longint detect_group;
    int failures;
    if (fresh) begin
      start_case("ringreset");
      started_since_core_reset = 0;
      abandoned_since_core_reset = 0;
    end else begin
      load_case("ringreset");
      ring_load(images[0], 2'd1);
    end
    replaying = 1'b1;
    deadline_ns = $realtime + 2.5e6;
    image_marked = images[2];
    image_marked[RING_BITS-1:STATUS_RING_BASE] = '1;
    ring_update_now();

    // A second update while the first waits for a frame's end, with the ring reset stepped
    // from one core cycle before its rise to six after. The next frame must use one image
    // in every segment: the first when the reset came before the rise, the second when it
    // came after the lanes' copy, at the fifth or sixth core edge after the rise.
    for (int k = RING_RESET_FIRST_STEP; k <= RING_RESET_LAST_STEP + 1; k++) begin
      replay_number = (k <= RING_RESET_LAST_STEP) ? RING_RESET_LONG : RING_RESET_SHORT;
      if (k <= RING_RESET_LAST_STEP) ring_load(images[0], 2'd1);
      settle(20);
      detect_group = presented_group + 20;
      replay_frame(detect_group, 1, 9'h0, "");
      if (k <= RING_RESET_LAST_STEP) begin
        wait_group(detect_group + 60);
        ring_update_now();
        ring_load(images[1], 2'd1);

        // the first update's snapshot: it still waits
        expected = quiet_status(started_since_core_reset, abandoned_since_core_reset);
        expected[ST_UPDATE_PENDING] = 1'b1;
        expected[ST_FRAME_ACTIVE] = 1'b1;
        snapshots_checked++;
        if (ring_status_read !== expected) begin
          fail($sformatf("status of an update waiting for a frame, ring reset step %0d", k));
          $display("  got      %s", status_text(ring_status_read));
          $display("  expected %s", status_text(expected));
        end
        update_against_reset(k, 1'b0, 1'b1);
      end
      failures = fail_count;
      wait_records(1, 1, $sformatf("the frame after ring reset step %0d", k - 1));
      if (k > RING_RESET_FIRST_STEP && fail_count != failures) begin
        note($sformatf("ring reset %0d core cycles after the second update: no whole image", k - 1));
      end else if (k > RING_RESET_FIRST_STEP) begin
        note($sformatf("ring reset %0d core cycles after the second update: image %0d", k - 1, matched_new));
        if (k - 1 == RING_RESET_FIRST_STEP && matched_new)
          fail("an update that rose inside a ring reset was taken");
        if (k - 1 == RING_RESET_LAST_STEP && !matched_new)
          fail($sformatf("an update %0d core cycles before a ring reset was not taken", RING_RESET_LAST_STEP));
      end
    end
    status_read(quiet_status(started_since_core_reset, abandoned_since_core_reset),
                "the ring reset steps against an update");

    // An update rising in ring cycle j after rst_ring_n rises, the ring holding zeros. The
    // ring segments leave their reset at the second ring edge after the pin, so from j = 1
    // the update comes after the release and must be taken; at j = 0 it rises inside the
    // reset and is ignored or taken, by every segment alike.
    replay_number = RING_RESET_HELD;
    for (int j = 0; j <= 3; j++) begin
      ring_load(images[2], 2'd1);
      ring_update_now();
      @(negedge clk_ring);
      #(RING_PERIOD_NS / 4.0);
      wait_clear_of_edges();
      rst_ring_n = 1'b0;
      #(RESET_NS);
      @(negedge clk_ring);
      #(RING_PERIOD_NS / 4.0);
      wait_clear_of_edges();
      rst_ring_n = 1'b1;
      repeat (j + 1) @(negedge clk_ring);
      ring_update <= 1'b1;
      @(negedge clk_ring);
      ring_update <= 1'b0;
      ring_updates_since_load++;
      snapshot_to_check = -1;
      settle(20);
      failures = fail_count;
      replay_frame(presented_group + 20, 1, 9'h0, $sformatf("an update in ring cycle %0d after a ring reset", j));
      if (fail_count != failures) begin
        note($sformatf("update in ring cycle %0d after a ring reset: no whole image", j));
      end else begin
        note($sformatf("update in ring cycle %0d after a ring reset: %s", j, matched_new ? "taken" : "ignored"));
        if (j >= 1 && !matched_new) fail($sformatf("an update in ring cycle %0d after a ring reset was ignored", j));
      end
    end
    status_read(quiet_status(started_since_core_reset, abandoned_since_core_reset),
                "updates after a ring reset");
  endtask

  // frame length limit above 4,096, outside the bench's time budget
  localparam int FRAME_LIMIT_PERIOD = 127;

  task automatic run_frame_limit();
    stim_period = FRAME_LIMIT_PERIOD;
    play_case("framelimit");
    stim_period = 0;
  endtask

  // protocol assertions
  property record_waits;
    @(posedge clk_core) disable iff (!rst_core_n)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty
  assert property (record_waits) else $error("record dropped or changed before it was taken");

  assert property (@(posedge clk_core) disable iff (!reset_applied) !rst_core_n |-> !res_valid)
    else $error("res_valid high during a core reset");

  assert property (@(posedge clk_ring) ring_update |-> !ring_shift)
    else $error("bench drove ring_shift with ring_update");

  // ring rules that the bench's own driver must keep
  int ring_low_cycles = 100;

  always @(posedge clk_ring) begin
    if (rst_ring_n) begin
      assert (!ring_shift || (!ring_update && ring_low_cycles >= 6))
        else $error("bench shifted the ring within six cycles of an update");
      assert (!ring_update || ring_low_cycles == 0 || ring_low_cycles >= 6)
        else $error("bench raised ring_update again within six cycles");
    end
    if (ring_update) ring_low_cycles = 0;
    else if (ring_low_cycles < 100) ring_low_cycles++;
  end

  // runs
  initial begin
    // The resets fall after time 0, so that every asynchronous clear sees an edge even
    // when the flops start at random values.
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    rst_ring_n = 1'b1;
    smp_i = '0;
    smp_q = '0;
    sync_detect = 1'b0;
    sync_sfd = 1'b0;
    sync_symbol = 1'b0;
    sync_advance = 1'b0;
    sync_retard = 1'b0;
    res_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $timeformat(-9, 3, " ns", 12);
    #1.0;
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_ring_n = 1'b0;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    case (run_name)
      "workload": begin
        measure_detect = 1'b1;
        play_case("workload");
        if (detect_measured == 0) fail("no frame of the workload ended with the detector idle");
        else begin
          note($sformatf("detect_cycles measured on %0d frames", detect_measured));
          $display("FIGURE detect_cycles %0d", worst_detect_cycles);
        end

        // full load: the first sync_detect to the edge that offers the last record
        power_window(first_detect_ns, record_edge_ns);
      end
      "idle": begin
        play_case("idle");
        image_marked = images[0];
        image_marked[RING_BITS-1:STATUS_RING_BASE] = '1;
        status_read(quiet_status(0, 0), "an idle run");

        // idle: from the snapshot of the case's ring update to its last group, before the
        // status read
        power_window((events_update_ns < 0) ? -1 : events_update_ns + SNAPSHOT_NS, events_end_ns);
      end
      "detection": begin
        measure_swap = 1'b1;
        play_case("detection");

        // detection: the latest buffer swap to the edge that offers the record
        power_window(swap_bound_ns, record_edge_ns);
      end
      "drift", "backtoback": play_case(run_name);
      "edge": begin
        play_case("edge");
        play_case("limits");
        stim_period = FRAME_LIMIT_PERIOD;
        play_case("fullscale");
        stim_period = 0;
      end
      "ring": begin
        play_case("ring");
        deadline_ns = $realtime + 2.0e6;
        run_update_sweep();
        play_case("ringsweep");
        run_scan_capture();
      end
      "bist": run_bist();
      "backpressure": begin
        ready_toggling = 1'b1;
        backpressure_holds = 1'b1;
        play_case("workload");
        hold_shortest = 100;
        hold_longest = 600;
        play_case("wrap");
        // the run must have made records wait, or it tested nothing of the link
        if (wait_cycles < 1000) fail($sformatf("records waited only %0d cycles in all", wait_cycles));
        else note($sformatf("records waited %0d cycles in all", wait_cycles));
      end
      "resets": run_resets();
      "ring_resets": run_ring_resets(1'b1);
      "frame_limit": run_frame_limit();
      "overrun": run_overrun();
      "wrap_sfd": begin
        play_case("wrap");
        play_case("sfd");
      end
      default: fail({"unknown run ", run_name});
    endcase
    finish_run();
  end

endmodule
