// Frame control: pops the sample FIFO whenever it can, feeds the lanes while a frame takes
// its groups, and tags every group with the lane, tap, buffer and load flag of its four
// correlations. Base is the CIR position of the group's phase-0 window, so a negative
// position marks a window that reaches back before the frame. A boundary group is issued in
// two passes two slots apart with two FIFO reads withheld between them, and the unit also
// keeps the state and the per-frame settings of both buffers. The settings that the detector
// uses from its first cycle, and the record's shift, are registered at the detection start.
module cir_frame_control
  import cir_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               sync_detect,
  input  logic                               sync_sfd,
  input  logic                               sync_symbol,
  input  logic                               sync_advance,
  input  logic                               sync_retard,
  output logic                               detect_seen,
  input  logic                               fifo_rst_n,
  input  logic                               fifo_ready,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fifo_i,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] fifo_q,
  input  logic [31:0]                        group_count,
  output logic                               pop,
  output logic [LANES-1:0]                   lane_smp_valid,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_i,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_smp_q,
  output logic                               tag_load_input,
  output logic [LANES-1:0]                   tag_accumulate,
  output logic [LANES-1:0]                   tag_load,
  output logic                               tag_buffer,
  output logic [1:0]                         tag_steer,
  output logic [TAP_BITS-1:0]                tag_base_tap,
  output logic                               cancel,
  output logic                               cancel_buffer,
  input  logic [6:0]                         active_noise_first,
  input  logic [2:0]                         active_noise_log2,
  input  logic [7:0]                         active_noise_scale,
  input  logic [7:0]                         active_peak_scale,
  input  logic [8:0]                         active_search_len,
  input  logic [12:0]                        active_frame_symbols,
  input  logic [3:0]                         active_mag_shift,
  input  logic                               bist_hold,
  output logic                               detect_start,
  output logic                               detect_buffer,
  input  logic                               detect_done,
  input  logic                               record_waiting,
  output logic                               record_load,
  output logic [6:0]                         frame_noise_first,
  output logic [2:0]                         frame_noise_log2,
  output logic [7:0]                         frame_noise_scale,
  output logic [7:0]                         frame_peak_scale,
  output logic [8:0]                         frame_search_len,
  output logic [3:0]                         frame_mag_shift,
  output logic [31:0]                        frame_group_zero,
  output logic [12:0]                        frame_symbols,
  output logic                               frame_no_sfd,
  output logic                               frame_written_last,
  output logic                               frame_active,
  output logic                               detector_busy,
  output logic                               buffers_free,
  output logic                               frame_started,
  output logic                               frame_refused,
  output logic                               frame_abandoned
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_ACCUMULATING,
    BUFFER_WAITING,
    BUFFER_DETECTING
  } buffer_state_t;

  localparam int BASE_BITS = 11;
  localparam int SYMBOL_BITS = 12;
  localparam int COUNT_BITS = 13;
  localparam int BUFFERS = 2;
  localparam logic signed [BASE_BITS-1:0] WARMUP_BASE = BASE_BITS'(-4 * (TAPS - 1));
  localparam logic signed [BASE_BITS-1:0] DECISION_BASE = BASE_BITS'(POSITIONS - 4);
  localparam logic signed [BASE_BITS-1:0] LAST_POSITION = BASE_BITS'(POSITIONS - 1);
  localparam logic signed [BASE_BITS-1:0] SYMBOL_LENGTH = BASE_BITS'(POSITIONS);
  localparam logic [COUNT_BITS-1:0] MAX_SYMBOLS = COUNT_BITS'(4096);

  // a pop reaches the rotator output after CORR_LATENCY + 3 cycles and is written
  // three cycles later, so its write edge ends cycle pop + SWAP_DELAY
  localparam logic [3:0] SWAP_DELAY = 4'(CORR_LATENCY + 5);

  // phase whose window lands on lane q when the phase-0 window has position base
  function automatic logic [1:0] lane_offset(input logic [1:0] lane, input logic [1:0] steer);
    lane_offset = lane - steer;
  endfunction

  // packet-sync port registers
  logic detect_q;
  logic sfd_q;
  logic symbol_q;
  logic advance_q;
  logic retard_q;

  // frame state
  logic                          taking;
  logic                          frame_buffer;
  logic signed [BASE_BITS-1:0]   base;
  logic [SYMBOL_BITS-1:0]        symbol;
  logic                          decided;
  logic                          decided_advance;
  logic                          decided_retard;
  logic                          pending_advance;
  logic                          pending_retard;
  logic                          sfd_seen;
  logic [COUNT_BITS-1:0]         limit;
  logic [1:0]                    withhold;
  logic                          split_valid;
  logic [LANES-1:0]              split_accumulate_q;
  logic [1:0]                    split_steer_q;
  logic [TAP_BITS-1:0]           split_base_tap_q;
  logic                          split_buffer_q;
  logic [BUFFERS-1:0]            written_last;
  logic                          drain;
  logic                          drain_buffer;
  logic [3:0]                    drain_count;
  buffer_state_t                 buffer_state [BUFFERS];
  logic                          detector_buffer;
  logic                          fifo_up;
  logic                          fifo_up_last;

  // decisions of this cycle
  logic                          fifo_cleared;
  logic [BUFFERS-1:0]            free;
  logic                          restart;
  logic                          fresh_start;
  logic                          start;
  logic                          start_buffer;
  logic                          reset_abandon;
  logic                          frame_pop;
  logic                          in_frame_pop;
  logic                          request_step;
  logic                          step_advance;
  logic                          step_retard;
  logic                          sfd_now;
  logic                          limit_reached;
  logic                          deciding;
  logic                          ending;
  logic                          boundary;
  logic                          split;
  logic                          insert_split;
  logic signed [BASE_BITS-1:0]   new_length;
  logic signed [BASE_BITS-1:0]   length;
  logic signed [BASE_BITS-1:0]   old_position [LANES];
  logic [1:0]                    split_low;
  logic [LANES-1:0]              old_accumulate;
  logic [LANES-1:0]              old_load;
  logic [LANES-1:0]              split_accumulate;
  logic                          swap;
  logic                          detector_idle;
  logic                          waiting_any;
  logic                          waiting_buffer;

  // per-buffer copies
  logic [BUFFERS-1:0]            start_clk;
  logic [BUFFERS-1:0]            end_clk;
  logic                          detect_clk;
  logic [6:0]                    info_noise_first [BUFFERS];
  logic [2:0]                    info_noise_log2 [BUFFERS];
  logic [7:0]                    info_noise_scale [BUFFERS];
  logic [7:0]                    info_peak_scale [BUFFERS];
  logic [8:0]                    info_search_len [BUFFERS];
  logic [3:0]                    info_mag_shift [BUFFERS];
  logic [31:0]                   info_group_zero [BUFFERS];
  logic [12:0]                   info_symbols [BUFFERS];
  logic                          info_no_sfd [BUFFERS];
  logic                          sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_q <= 1'b0;
      sfd_q <= 1'b0;
      symbol_q <= 1'b0;
      advance_q <= 1'b0;
      retard_q <= 1'b0;
    end else begin
      detect_q <= sync_detect;
      sfd_q <= sync_sfd;
      symbol_q <= sync_symbol;
      advance_q <= sync_advance;
      retard_q <= sync_retard;
    end
  end

  assign detect_seen = detect_q;

  // FIFO read side cleared by a sample reset
  // The spine's view of the sample reset changes only at a core edge, so the read side
  // clears, the pops stop and the abandon follows in the same cycle.
  assign fifo_up = fifo_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_up_last <= 1'b0;
    end else begin
      fifo_up_last <= fifo_up;
    end
  end

  assign fifo_cleared = fifo_up_last && !fifo_up;

  // start, restart, refusal and abandon
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      free[b] = buffer_state[b] == BUFFER_FREE;
    end
    restart = detect_q && taking && !bist_hold;
    fresh_start = detect_q && !taking && !bist_hold && free != '0;
    start = restart || fresh_start;
    start_buffer = taking ? frame_buffer : !free[0];
    reset_abandon = fifo_cleared && taking && !restart;
    cancel = restart || reset_abandon;
    cancel_buffer = frame_buffer;
    frame_started = start;
    frame_refused = detect_q && !start;
    frame_abandoned = cancel;
  end

  // pop and symbol schedule
  assign pop = fifo_ready && withhold == 2'd0;
  assign frame_pop = pop && (start || (taking && !reset_abandon));
  assign in_frame_pop = frame_pop && !start;

  always_comb begin
    request_step = symbol_q && (advance_q != retard_q);
    step_advance = request_step ? advance_q : pending_advance;
    step_retard = request_step ? retard_q : pending_retard;
    sfd_now = sfd_seen || sfd_q;
    limit_reached = COUNT_BITS'(symbol) + 1'b1 == limit;
    deciding = in_frame_pop && !decided && base >= DECISION_BASE;
    ending = deciding && (sfd_now || limit_reached);

    new_length = SYMBOL_LENGTH;
    if (step_advance) begin
      new_length = SYMBOL_LENGTH + 1'b1;
    end else if (step_retard) begin
      new_length = SYMBOL_LENGTH - 1'b1;
    end

    length = SYMBOL_LENGTH;
    if (deciding) begin
      length = new_length;
    end else if (decided_advance) begin
      length = SYMBOL_LENGTH + 1'b1;
    end else if (decided_retard) begin
      length = SYMBOL_LENGTH - 1'b1;
    end

    boundary = in_frame_pop && (decided || (deciding && base + 3 >= new_length));
    split = boundary && !ending;

    // At a split the new-symbol base lies in -3..0, so its two low bits carry it
    // and no full-width subtraction is needed on this path.
    split_low = base[1:0] - length[1:0];

    for (int q = 0; q < LANES; q++) begin
      old_position[q] = base + BASE_BITS'(lane_offset(2'(q), base[1:0]));
      old_accumulate[q] = in_frame_pop && old_position[q] >= 0 && (old_position[q] < LAST_POSITION
                          || (old_position[q] == LAST_POSITION && !(deciding && step_retard)));
      old_load[q] = symbol == '0 || (old_position[q] == LAST_POSITION && !written_last[frame_buffer]);
      split_accumulate[q] = split && lane_offset(2'(q), split_low) >= 2'd0 - split_low;
    end

    insert_split = split_valid && withhold == 2'd1 && !cancel;
  end

  // tag of this slot: the popped group's old-symbol windows, or the held new-symbol ones
  always_comb begin
    if (insert_split) begin
      tag_load_input = 1'b0;
      tag_accumulate = split_accumulate_q;
      tag_load = '0;
      tag_buffer = split_buffer_q;
      tag_steer = split_steer_q;
      tag_base_tap = split_base_tap_q;
    end else begin
      tag_load_input = old_accumulate != '0 || split;
      tag_accumulate = old_accumulate;
      tag_load = old_accumulate & old_load;
      tag_buffer = frame_buffer;
      tag_steer = base[1:0];
      tag_base_tap = base[TAP_BITS+1:2];
    end
  end

  // frame and symbol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      frame_buffer <= 1'b0;
      base <= WARMUP_BASE;
      symbol <= '0;
      decided <= 1'b0;
      decided_advance <= 1'b0;
      decided_retard <= 1'b0;
      pending_advance <= 1'b0;
      pending_retard <= 1'b0;
      sfd_seen <= 1'b0;
      limit <= MAX_SYMBOLS;
    end else if (start) begin
      taking <= 1'b1;
      frame_buffer <= start_buffer;
      base <= frame_pop ? WARMUP_BASE + 4 : WARMUP_BASE;
      symbol <= '0;
      decided <= 1'b0;
      pending_advance <= 1'b0;
      pending_retard <= 1'b0;
      sfd_seen <= 1'b0;
      // 0 and any length above the accumulators' 4,096 symbols mean 4,096
      limit <= active_frame_symbols == '0 || active_frame_symbols > MAX_SYMBOLS ? MAX_SYMBOLS : active_frame_symbols;
    end else if (reset_abandon) begin
      taking <= 1'b0;
    end else if (taking) begin
      if (sfd_q) begin
        sfd_seen <= 1'b1;
      end
      if (deciding) begin
        pending_advance <= 1'b0;
        pending_retard <= 1'b0;
      end else if (request_step) begin
        pending_advance <= advance_q;
        pending_retard <= retard_q;
      end
      if (in_frame_pop) begin
        if (ending) begin
          taking <= 1'b0;
        end else if (split) begin
          base <= split_low == 2'd0 ? BASE_BITS'(4) : BASE_BITS'(split_low);
          symbol <= symbol + 1'b1;
          decided <= 1'b0;
        end else begin
          base <= base + 4;
          if (deciding) begin
            decided <= 1'b1;
            decided_advance <= step_advance;
            decided_retard <= step_retard;
          end
        end
      end
    end
  end

  // withheld reads and the held new-symbol pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withhold <= 2'd0;
      split_valid <= 1'b0;
      split_accumulate_q <= '0;
      split_steer_q <= 2'd0;
      split_base_tap_q <= '0;
      split_buffer_q <= 1'b0;
    end else begin
      if (split) begin
        assert (base - length >= -3 && base - length <= 0);
        withhold <= 2'd2;
      end else if (withhold != 2'd0) begin
        withhold <= withhold - 1'b1;
      end
      if (split) begin
        split_valid <= 1'b1;
        split_accumulate_q <= split_accumulate;
        split_steer_q <= split_low;
        split_base_tap_q <= split_low == 2'd0 ? '0 : '1;
        split_buffer_q <= frame_buffer;
      end else if (insert_split || cancel) begin
        split_valid <= 1'b0;
      end
    end
  end

  // position 507 written flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_last <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (start && start_buffer == 1'(b)) begin
          written_last[b] <= 1'b0;
        end else if (old_accumulate[LANES-1] && old_position[LANES-1] == LAST_POSITION && frame_buffer == 1'(b)) begin
          written_last[b] <= 1'b1;
        end
      end
    end
  end

  // drain to the buffer swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      drain_buffer <= 1'b0;
      drain_count <= '0;
    end else if (ending) begin
      drain <= 1'b1;
      drain_buffer <= frame_buffer;
      drain_count <= SWAP_DELAY - 1'b1;
    end else if (drain) begin
      if (drain_count == '0) begin
        drain <= 1'b0;
      end else begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign swap = drain && drain_count == '0;

  // buffer states
  always_comb begin
    detector_idle = 1'b1;
    waiting_any = 1'b0;
    waiting_buffer = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (buffer_state[b] == BUFFER_DETECTING) begin
        detector_idle = 1'b0;
      end
      if (buffer_state[b] == BUFFER_WAITING) begin
        waiting_any = 1'b1;
        waiting_buffer = 1'(b);
      end
    end
    detect_start = detector_idle && (swap || waiting_any);
    detect_buffer = swap ? drain_buffer : waiting_buffer;
    record_load = detect_done && !record_waiting;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BUFFERS; b++) begin
        buffer_state[b] <= BUFFER_FREE;
      end
      detector_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        case (buffer_state[b])
          BUFFER_FREE: begin
            if (fresh_start && start_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_ACCUMULATING;
            end
          end
          BUFFER_ACCUMULATING: begin
            if (reset_abandon && frame_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_FREE;
            end else if (swap && drain_buffer == 1'(b)) begin
              buffer_state[b] <= detector_idle ? BUFFER_DETECTING : BUFFER_WAITING;
            end
          end
          BUFFER_WAITING: begin
            if (detector_idle) begin
              buffer_state[b] <= BUFFER_DETECTING;
            end
          end
          default: begin
            if (record_load) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
      if (detect_start) begin
        detector_buffer <= detect_buffer;
      end
    end
  end

  always_comb begin
    frame_active = 1'b0;
    detector_busy = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (buffer_state[b] == BUFFER_ACCUMULATING) begin
        frame_active = 1'b1;
      end
      if (buffer_state[b] == BUFFER_WAITING || buffer_state[b] == BUFFER_DETECTING) begin
        detector_busy = 1'b1;
      end
    end
    buffers_free = free == '1;
  end

  // settings and group count copied at the start, symbol count at the end
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    cir_clock_gate u_start_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(start && start_buffer == 1'(b)),
      .test_enable(test_enable),
      .gated_clk(start_clk[b])
    );

    logic [6:0]  noise_first_copy;
    logic [2:0]  noise_log2_copy;
    logic [7:0]  noise_scale_copy;
    logic [7:0]  peak_scale_copy;
    logic [8:0]  search_len_copy;
    logic [3:0]  mag_shift_copy;
    logic [31:0] group_zero_copy;
    logic [12:0] symbols_copy;
    logic        no_sfd_copy;

    always_ff @(posedge start_clk[b]) begin
      noise_first_copy <= active_noise_first;
      noise_log2_copy <= active_noise_log2;
      noise_scale_copy <= active_noise_scale;
      peak_scale_copy <= active_peak_scale;
      search_len_copy <= active_search_len;
      mag_shift_copy <= active_mag_shift;
      group_zero_copy <= group_count;
    end

    cir_clock_gate u_end_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(ending && frame_buffer == 1'(b)),
      .test_enable(test_enable),
      .gated_clk(end_clk[b])
    );

    always_ff @(posedge end_clk[b]) begin
      symbols_copy <= COUNT_BITS'(symbol) + 1'b1;
      no_sfd_copy <= !sfd_now;
    end

    assign info_noise_first[b] = noise_first_copy;
    assign info_noise_log2[b] = noise_log2_copy;
    assign info_noise_scale[b] = noise_scale_copy;
    assign info_peak_scale[b] = peak_scale_copy;
    assign info_search_len[b] = search_len_copy;
    assign info_mag_shift[b] = mag_shift_copy;
    assign info_group_zero[b] = group_zero_copy;
    assign info_symbols[b] = symbols_copy;
    assign info_no_sfd[b] = no_sfd_copy;
  end

  // The noise window, the position 507 flag and the record's shift reach the detector's
  // logic over long wires in its first cycle or on the record path, so they leave from
  // flops loaded at the detection start. The shift is limited to 8 here, so that the
  // record path starts at the shifters' selects. They stay until the next start, which comes only
  // after the record has been loaded. The rest is read many cycles after the start.
  cir_clock_gate u_detect_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(detect_start),
    .test_enable(test_enable),
    .gated_clk(detect_clk)
  );

  always_ff @(posedge detect_clk) begin
    frame_noise_first <= info_noise_first[detect_buffer];
    frame_noise_log2 <= info_noise_log2[detect_buffer];
    frame_mag_shift <= info_mag_shift[detect_buffer] > 4'd8 ? 4'd8 : info_mag_shift[detect_buffer];
    frame_written_last <= written_last[detect_buffer];
  end

  assign frame_noise_scale = info_noise_scale[detector_buffer];
  assign frame_peak_scale = info_peak_scale[detector_buffer];
  assign frame_search_len = info_search_len[detector_buffer];
  assign frame_group_zero = info_group_zero[detector_buffer];
  assign frame_symbols = info_symbols[detector_buffer];
  assign frame_no_sfd = info_no_sfd[detector_buffer];

  // group register at the lane crossing
  cir_clock_gate u_sample_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(frame_pop),
    .test_enable(test_enable),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    lane_smp_i <= fifo_i;
    lane_smp_q <= fifo_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_smp_valid <= '0;
    end else begin
      lane_smp_valid <= {LANES{frame_pop}};
    end
  end

endmodule
