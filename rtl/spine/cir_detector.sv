// Detector: reads one tap of every lane per cycle from the finished buffer. The first pass
// keeps each lane's peak and noise-window sum, which are then combined into the threshold
// by shift and add, every wide add split into a low and a high half on consecutive cycles.
// The lanes' peaks meet in a two-round tree, each round a compare and then a select from
// its registered result. The second pass reads the search window from its earliest position
// and stops at the first magnitude above the threshold, and a third pass reads the three
// positions of the fit, which ends in an 8-bit restoring divide.
module cir_detector
  import cir_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             start,
  input  logic                             start_buffer,
  input  logic                             record_load,
  output logic                             done,
  input  logic [6:0]                       noise_first,
  input  logic [2:0]                       noise_log2,
  input  logic [7:0]                       noise_scale,
  input  logic [7:0]                       peak_scale,
  input  logic [8:0]                       search_len,
  input  logic [3:0]                       mag_shift,
  input  logic                             written_last,
  input  logic [31:0]                      group_zero,
  input  logic [12:0]                      symbols,
  input  logic                             no_sfd,
  output logic [LANES-1:0]                 lane_rd_valid,
  output logic [LANES-1:0][TAP_BITS-1:0]   lane_rd_tap,
  output logic [LANES-1:0]                 lane_rd_buffer,
  input  logic [LANES-1:0]                 lane_rd_data_valid,
  input  logic [LANES-1:0][ACC_WIDTH-1:0]  lane_rd_data_i,
  input  logic [LANES-1:0][ACC_WIDTH-1:0]  lane_rd_data_q,
  output logic [127:0]                     record
);

  typedef enum logic [3:0] {
    IDLE,
    PEAK_READ,
    PEAK_DRAIN,
    COMBINE,
    SCALE,
    SEARCH_READ,
    SEARCH_DRAIN,
    FIT_READ,
    FIT_DRAIN,
    DIVIDE,
    FINISH,
    DONE
  } state_t;

  localparam logic [1:0] PASS_PEAK = 2'd0;
  localparam logic [1:0] PASS_SEARCH = 2'd1;
  localparam logic [1:0] PASS_FIT = 2'd2;

  // read data is registered at DATA_STAGE, its magnitude is ready at MAGNITUDE_STAGE and
  // its threshold compare at HIT_STAGE
  localparam int DATA_STAGE = READ_LATENCY + 1;
  localparam int MAGNITUDE_STAGE = DATA_STAGE + 3;
  localparam int HIT_STAGE = MAGNITUDE_STAGE + 1;
  localparam int SUM_BITS = ACC_WIDTH + 6;
  localparam int SUM_LOW_BITS = SUM_BITS / 2;
  localparam int PRODUCT_BITS = ACC_WIDTH + 8;
  localparam int HALF_BITS = PRODUCT_BITS / 2;
  localparam int THRESHOLD_BITS = PRODUCT_BITS - 3;
  localparam int CURVE_BITS = ACC_WIDTH + 3;
  localparam int DIVIDE_BITS = ACC_WIDTH + 2;
  localparam int PATH_BITS = POSITION_BITS + 8;
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(TAPS - 1);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(POSITIONS - 1);
  localparam logic [PATH_BITS:0] PATH_PERIOD = (PATH_BITS + 1)'(POSITIONS * 256);
  localparam logic [31:0] SYMBOL_GROUPS = 32'(TAPS);

  state_t                                state;
  logic [7:0]                            count;
  logic                                  buffer;
  logic                                  active;
  logic                                  finished;

  // read tags, stage 0 issued with the request
  logic [HIT_STAGE:0]                    tag_valid;
  logic [HIT_STAGE:0][1:0]               tag_pass;
  logic [HIT_STAGE:0][TAP_BITS-1:0]      tag_tap;
  logic [HIT_STAGE:0][LANES-1:0]         tag_mask;

  logic                                  issue_valid;
  logic [1:0]                            issue_pass;
  logic [TAP_BITS-1:0]                   issue_tap;
  logic [LANES-1:0]                      issue_mask;
  logic                                  pipeline_busy;

  // read data and magnitudes
  logic [LANES-1:0][ACC_WIDTH-1:0]       read_i;
  logic [LANES-1:0][ACC_WIDTH-1:0]       read_q;
  logic [LANES-1:0][ACC_WIDTH-1:0]       magnitude;

  // peak and noise
  logic                                  peak_take;
  logic [LANES-1:0]                      noise_take;
  logic [LANES-1:0][ACC_WIDTH-1:0]       lane_peak;
  logic [LANES-1:0][TAP_BITS-1:0]        lane_peak_tap;
  logic [LANES-1:0][ACC_WIDTH-1:0]       peak_delayed;
  logic [TAP_BITS-1:0]                   peak_delayed_tap;
  logic [LANES-1:0]                      peak_rising;
  logic [LANES-1:0][SUM_BITS-1:0]        lane_noise;
  logic [LANES-1:0]                      lane_noise_carry;
  logic [LANES-1:0][ACC_WIDTH-1:0]       lane_noise_addend;
  logic [LANES-1:0][SUM_LOW_BITS:0]      lane_noise_low_sum;
  logic [3:0]                            combine_step;
  logic [1:0]                            pair_pick;
  logic                                  final_pick;
  logic [POSITION_BITS-1:0]              pair_low_position;
  logic [POSITION_BITS-1:0]              pair_high_position;
  logic [ACC_WIDTH-1:0]                  peak;
  logic [POSITION_BITS-1:0]              peak_position;
  logic [ACC_WIDTH-1:0]                  noise;
  logic [PRODUCT_BITS-1:0]               noise_product;
  logic [PRODUCT_BITS-1:0]               peak_product;
  logic [THRESHOLD_BITS-1:0]             threshold;
  logic [2:0]                            window_log2;
  logic [7:0]                            noise_difference;
  logic [TAP_BITS-1:0]                   noise_index;
  logic [7:0]                            noise_multiplier;
  logic [7:0]                            peak_multiplier;
  logic [PRODUCT_BITS-1:0]               noise_addend;
  logic [PRODUCT_BITS-1:0]               peak_addend;
  logic [HALF_BITS-1:0]                  noise_low_left;
  logic [HALF_BITS-1:0]                  noise_low_right;
  logic [HALF_BITS-1:0]                  noise_high_left;
  logic [HALF_BITS-1:0]                  noise_high_right;
  logic [HALF_BITS-1:0]                  peak_low_left;
  logic [HALF_BITS-1:0]                  peak_low_right;
  logic [HALF_BITS-1:0]                  peak_high_left;
  logic [HALF_BITS-1:0]                  peak_high_right;
  logic [HALF_BITS:0]                    noise_low_sum;
  logic [HALF_BITS-1:0]                  noise_high_sum;
  logic [HALF_BITS:0]                    peak_low_sum;
  logic [HALF_BITS-1:0]                  peak_high_sum;
  logic                                  noise_carry;
  logic                                  peak_carry;
  logic                                  noise_shifted;
  logic                                  peak_shifted;

  // scaling steps, one flag each
  logic                                  step_pairs_low;
  logic                                  step_pairs_high;
  logic                                  step_total_low;
  logic                                  step_total_high;
  logic                                  step_noise;
  logic                                  step_product_low;
  logic                                  step_product_high;
  logic                                  step_threshold;

  // search
  logic [8:0]                            search_width;
  logic [POSITION_BITS-1:0]              search_start;
  logic [POSITION_BITS:0]                search_start_unwrapped;
  logic [7:0]                            search_reads;
  logic [TAP_BITS-1:0]                   search_tap;
  logic [LANES-1:0]                      search_mask;
  logic [LANES-1:0]                      above_threshold;
  logic [LANES-1:0]                      hit;
  logic [1:0]                            hit_lane;
  logic                                  found;
  logic                                  weak_path;
  logic [POSITION_BITS-1:0]              first_position;

  // fit
  logic [POSITION_BITS-1:0]              fit_position;
  logic [1:0]                            fit_index;
  logic [ACC_WIDTH-1:0]                  fit_magnitude;
  logic [ACC_WIDTH-1:0]                  fit_before;
  logic [ACC_WIDTH-1:0]                  fit_center;
  logic [ACC_WIDTH-1:0]                  fit_after;
  logic signed [CURVE_BITS-1:0]          curvature;
  logic [DIVIDE_BITS-1:0]                remainder;
  logic [DIVIDE_BITS:0]                  trial;
  logic [7:0]                            quotient;
  logic                                  slope_negative;
  logic [8:0]                            delta_magnitude;
  logic signed [PATH_BITS+1:0]           delta;
  logic signed [PATH_BITS+1:0]           path;
  logic [PATH_BITS-1:0]                  first_path;
  logic                                  wrapped;

  // record
  logic [16:0]                           peak_scaled;
  logic [16:0]                           first_scaled;
  logic [16:0]                           noise_scaled;

  logic                                  enable;
  logic                                  detector_clk;

  function automatic logic [16:0] scale_magnitude(input logic [ACC_WIDTH-1:0] value, input logic [3:0] amount);
    logic [ACC_WIDTH-1:0] shifted;
    shifted = value >> amount;
    if (shifted > ACC_WIDTH'(16'hffff)) begin
      scale_magnitude = {1'b1, 16'hffff};
    end else begin
      scale_magnitude = {1'b0, shifted[15:0]};
    end
  endfunction

  // The gate enable comes from flops, because the gate is clocked ahead of the detector's
  // own registers.
  assign enable = active || start || record_load;

  cir_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(detector_clk)
  );

  // read requests
  always_comb begin
    window_log2 = noise_log2 == 3'd7 ? 3'd6 : noise_log2;
    noise_difference = {1'b0, count[6:0]} - {1'b0, noise_first};
    noise_index = noise_difference[7] ? noise_difference[6:0] - 1'b1 : noise_difference[6:0];
    for (int q = 0; q < LANES; q++) begin
      search_mask[q] = {count[6:0], 2'(q)} >= {7'd0, search_start[1:0]}
                       && {1'b0, count[6:0], 2'(q)} <= {1'b0, search_width} + {8'd0, search_start[1:0]};
    end

    fit_position = first_position;
    if (count[1:0] == 2'd0) begin
      fit_position = first_position == '0 ? LAST_POSITION : first_position - 1'b1;
    end else if (count[1:0] == 2'd2) begin
      fit_position = first_position == LAST_POSITION ? '0 : first_position + 1'b1;
    end

    issue_valid = 1'b0;
    issue_pass = PASS_PEAK;
    issue_tap = count[6:0];
    issue_mask = {LANES{(noise_index >> window_log2) == '0}};
    case (state)
      PEAK_READ: begin
        issue_valid = 1'b1;
      end
      SEARCH_READ: begin
        issue_valid = !found;
        issue_pass = PASS_SEARCH;
        issue_tap = search_tap;
        issue_mask = search_mask;
      end
      FIT_READ: begin
        issue_valid = 1'b1;
        issue_pass = PASS_FIT;
        issue_tap = fit_position[POSITION_BITS-1:2];
        issue_mask = LANES'(1) << fit_position[1:0];
      end
      default: begin
      end
    endcase
    pipeline_busy = tag_valid != '0;
  end

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rd_valid <= '0;
      tag_valid <= '0;
    end else begin
      lane_rd_valid <= {LANES{issue_valid}};
      tag_valid <= {tag_valid[HIT_STAGE-1:0], issue_valid};
      if (tag_valid[READ_LATENCY]) begin
        assert (lane_rd_data_valid == '1);
      end
    end
  end

  always_ff @(posedge detector_clk) begin
    lane_rd_tap <= {LANES{issue_tap}};
    lane_rd_buffer <= {LANES{buffer}};
    tag_pass <= {tag_pass[HIT_STAGE-1:0], issue_pass};
    tag_tap <= {tag_tap[HIT_STAGE-1:0], issue_tap};
    tag_mask <= {tag_mask[HIT_STAGE-1:0], issue_mask};
  end

  // read data at the spine edge; position 507 reads as zero until it is written
  always_ff @(posedge detector_clk) begin
    read_i <= lane_rd_data_i;
    read_q <= lane_rd_data_q;
    if (tag_tap[DATA_STAGE-1] == LAST_TAP && !written_last) begin
      read_i[LANES-1] <= '0;
      read_q[LANES-1] <= '0;
    end
  end

  for (genvar q = 0; q < LANES; q++) begin : g_magnitude
    cir_magnitude u_magnitude (
      .clk(detector_clk),
      .data_i(read_i[q]),
      .data_q(read_q[q]),
      .magnitude(magnitude[q])
    );
  end

  // Threshold compares are registered before the first hit is picked, because the
  // magnitudes' wires and the compare took most of a cycle on their own.
  always_ff @(posedge detector_clk) begin
    for (int q = 0; q < LANES; q++) begin
      above_threshold[q] <= THRESHOLD_BITS'(magnitude[q]) > threshold;
    end
  end

  // magnitudes of the search and fit passes
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      hit[q] = tag_mask[HIT_STAGE][q] && above_threshold[q];
    end
    hit_lane = 2'd0;
    for (int q = LANES - 1; q >= 0; q--) begin
      if (hit[q]) begin
        hit_lane = 2'(q);
      end
    end
    fit_magnitude = '0;
    for (int q = 0; q < LANES; q++) begin
      if (tag_mask[MAGNITUDE_STAGE][q]) begin
        fit_magnitude = fit_magnitude | magnitude[q];
      end
    end
  end

  // first-pass tags, registered so that no enable is decoded from the tag pipeline
  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_take <= 1'b0;
      noise_take <= '0;
    end else begin
      peak_take <= tag_valid[MAGNITUDE_STAGE-1] && tag_pass[MAGNITUDE_STAGE-1] == PASS_PEAK;
      for (int q = 0; q < LANES; q++) begin
        noise_take[q] <= tag_valid[MAGNITUDE_STAGE-1] && tag_pass[MAGNITUDE_STAGE-1] == PASS_PEAK
                         && tag_mask[MAGNITUDE_STAGE-1][q];
      end
    end
  end

  // noise sums, low half first and the carry into the high half a cycle later
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      lane_noise_addend[q] = noise_take[q] ? magnitude[q] : '0;
      lane_noise_low_sum[q] = {1'b0, lane_noise[q][SUM_LOW_BITS-1:0]} + {1'b0, lane_noise_addend[q][SUM_LOW_BITS-1:0]};
    end
  end

  // Peak tracker. A magnitude is compared with the lane's peak and with the magnitude
  // before it, and only the one-bit result is registered. The peak takes the delayed
  // magnitude a cycle later, so the select of the wide peak register comes from a flop.
  always_ff @(posedge detector_clk) begin
    if (state == IDLE) begin
      lane_peak <= '0;
      lane_peak_tap <= '0;
      peak_rising <= '0;
      lane_noise <= '0;
      lane_noise_carry <= '0;
    end else begin
      if (peak_take) begin
        peak_delayed <= magnitude;
        peak_delayed_tap <= tag_tap[MAGNITUDE_STAGE];
      end
      for (int q = 0; q < LANES; q++) begin
        if (peak_rising[q]) begin
          peak_rising[q] <= peak_take && magnitude[q] > peak_delayed[q];
          lane_peak[q] <= peak_delayed[q];
          lane_peak_tap[q] <= peak_delayed_tap;
        end else begin
          peak_rising[q] <= peak_take && magnitude[q] > lane_peak[q];
        end
        lane_noise[q][SUM_LOW_BITS-1:0] <= lane_noise_low_sum[q][SUM_LOW_BITS-1:0];
        lane_noise_carry[q] <= lane_noise_low_sum[q][SUM_LOW_BITS];
        lane_noise[q][SUM_BITS-1:SUM_LOW_BITS] <= lane_noise[q][SUM_BITS-1:SUM_LOW_BITS]
                                                  + (SUM_BITS-SUM_LOW_BITS)'(lane_noise_addend[q][ACC_WIDTH-1:SUM_LOW_BITS])
                                                  + (SUM_BITS-SUM_LOW_BITS)'(lane_noise_carry[q]);
      end

      // first round of the peak tree, lanes 1 and 3 into lanes 0 and 2
      if (combine_step[1]) begin
        if (pair_pick[0]) begin
          lane_peak[0] <= lane_peak[1];
          lane_peak_tap[0] <= lane_peak_tap[1];
        end
        if (pair_pick[1]) begin
          lane_peak[2] <= lane_peak[3];
          lane_peak_tap[2] <= lane_peak_tap[3];
        end
      end
    end
  end

  // fit magnitudes
  always_ff @(posedge detector_clk) begin
    if (state == IDLE) begin
      fit_index <= 2'd0;
    end else if (tag_valid[MAGNITUDE_STAGE] && tag_pass[MAGNITUDE_STAGE] == PASS_FIT) begin
      fit_index <= fit_index + 1'b1;
      case (fit_index)
        2'd0: fit_before <= fit_magnitude;
        2'd1: fit_center <= fit_magnitude;
        default: fit_after <= fit_magnitude;
      endcase
    end
  end

  // Peak over the lanes, lowest position on a tie. Within a pair the taps decide a tie,
  // because the lower lane sits at the lower position of each tap.
  assign pair_low_position = {lane_peak_tap[0], 1'b0, pair_pick[0]};
  assign pair_high_position = {lane_peak_tap[2], 1'b1, pair_pick[1]};
  assign search_start_unwrapped = {1'b0, peak_position} - {1'b0, search_width};

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_step <= '0;
    end else begin
      combine_step <= {combine_step[2:0], state == PEAK_DRAIN && !pipeline_busy};
    end
  end

  always_ff @(posedge detector_clk) begin
    if (combine_step[0]) begin
      pair_pick[0] <= lane_peak[1] > lane_peak[0] || (lane_peak[1] == lane_peak[0] && lane_peak_tap[1] < lane_peak_tap[0]);
      pair_pick[1] <= lane_peak[3] > lane_peak[2] || (lane_peak[3] == lane_peak[2] && lane_peak_tap[3] < lane_peak_tap[2]);
    end
    if (combine_step[2]) begin
      final_pick <= lane_peak[2] > lane_peak[0] || (lane_peak[2] == lane_peak[0] && pair_high_position < pair_low_position);
    end
  end

  // Scaling steps. Each flag is a register of its own, so the wide multiplexers of the
  // products are selected straight from a flop. The sum of the four lanes takes four
  // steps, and each of the eight shift-and-add steps of the products takes two.
  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pairs_low <= 1'b0;
      step_pairs_high <= 1'b0;
      step_total_low <= 1'b0;
      step_total_high <= 1'b0;
      step_noise <= 1'b0;
      step_product_low <= 1'b0;
      step_product_high <= 1'b0;
      step_threshold <= 1'b0;
    end else begin
      step_pairs_low <= combine_step[3];
      step_pairs_high <= step_pairs_low;
      step_total_low <= step_pairs_high;
      step_total_high <= step_total_low;
      step_noise <= step_total_high;
      step_product_low <= step_noise || (step_product_high && count != 8'd7);
      step_product_high <= step_product_low;
      step_threshold <= step_product_high && count == 8'd7;
    end
  end

  // Split adders. A low step adds the low halves and keeps the carry, and the high step
  // after it adds the high halves with that carry. The lanes are added in pairs into the
  // two product registers, which then hold the noise sum until the products start.
  always_comb begin
    noise_addend = noise_multiplier[7] ? PRODUCT_BITS'(noise) : '0;
    peak_addend = peak_multiplier[7] ? PRODUCT_BITS'(peak) : '0;

    if (step_pairs_low || step_pairs_high) begin
      noise_low_left = lane_noise[0][HALF_BITS-1:0];
      noise_low_right = lane_noise[1][HALF_BITS-1:0];
      noise_high_left = HALF_BITS'(lane_noise[0][SUM_BITS-1:HALF_BITS]);
      noise_high_right = HALF_BITS'(lane_noise[1][SUM_BITS-1:HALF_BITS]);
    end else if (step_total_low || step_total_high) begin
      noise_low_left = noise_product[HALF_BITS-1:0];
      noise_low_right = peak_product[HALF_BITS-1:0];
      noise_high_left = noise_product[PRODUCT_BITS-1:HALF_BITS];
      noise_high_right = peak_product[PRODUCT_BITS-1:HALF_BITS];
    end else begin
      noise_low_left = {noise_product[HALF_BITS-2:0], 1'b0};
      noise_low_right = noise_addend[HALF_BITS-1:0];
      noise_high_left = {noise_product[PRODUCT_BITS-2:HALF_BITS], noise_shifted};
      noise_high_right = noise_addend[PRODUCT_BITS-1:HALF_BITS];
    end

    if (step_pairs_low || step_pairs_high) begin
      peak_low_left = lane_noise[2][HALF_BITS-1:0];
      peak_low_right = lane_noise[3][HALF_BITS-1:0];
      peak_high_left = HALF_BITS'(lane_noise[2][SUM_BITS-1:HALF_BITS]);
      peak_high_right = HALF_BITS'(lane_noise[3][SUM_BITS-1:HALF_BITS]);
    end else begin
      peak_low_left = {peak_product[HALF_BITS-2:0], 1'b0};
      peak_low_right = peak_addend[HALF_BITS-1:0];
      peak_high_left = {peak_product[PRODUCT_BITS-2:HALF_BITS], peak_shifted};
      peak_high_right = peak_addend[PRODUCT_BITS-1:HALF_BITS];
    end

    noise_low_sum = {1'b0, noise_low_left} + {1'b0, noise_low_right};
    noise_high_sum = noise_high_left + noise_high_right + HALF_BITS'(noise_carry);
    peak_low_sum = {1'b0, peak_low_left} + {1'b0, peak_low_right};
    peak_high_sum = peak_high_left + peak_high_right + HALF_BITS'(peak_carry);
  end

  // The high step of a product shifts in the bit that its low step replaced.
  always_ff @(posedge detector_clk) begin
    if (step_noise) begin
      noise_product <= '0;
    end
    if (step_pairs_low || step_total_low || step_product_low) begin
      noise_product[HALF_BITS-1:0] <= noise_low_sum[HALF_BITS-1:0];
      noise_carry <= noise_low_sum[HALF_BITS];
      noise_shifted <= noise_product[HALF_BITS-1];
    end
    if (step_pairs_high || step_total_high || step_product_high) begin
      noise_product[PRODUCT_BITS-1:HALF_BITS] <= noise_high_sum;
    end
  end

  always_ff @(posedge detector_clk) begin
    if (step_noise) begin
      peak_product <= '0;
    end
    if (step_pairs_low || step_product_low) begin
      peak_product[HALF_BITS-1:0] <= peak_low_sum[HALF_BITS-1:0];
      peak_carry <= peak_low_sum[HALF_BITS];
      peak_shifted <= peak_product[HALF_BITS-1];
    end
    if (step_pairs_high || step_product_high) begin
      peak_product[PRODUCT_BITS-1:HALF_BITS] <= peak_high_sum;
    end
  end

  // fit result
  // a positive curvature is below 2^25, and a remainder that outgrows the divisor
  // only occurs once the quotient has saturated
  assign trial = {1'b0, remainder} - {1'b0, curvature[DIVIDE_BITS-1:0]};

  always_comb begin
    delta_magnitude = quotient[7] ? 9'd128 : {2'b0, quotient[6:0]};
    delta = '0;
    if (!curvature[CURVE_BITS-1] && curvature != '0) begin
      delta = slope_negative ? -(PATH_BITS+2)'(delta_magnitude) : (PATH_BITS+2)'(delta_magnitude);
    end
    path = signed'((PATH_BITS+2)'({first_position, 8'd0})) + delta;
  end

  // sequence
  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      buffer <= 1'b0;
      active <= 1'b0;
      finished <= 1'b0;
      found <= 1'b0;
      weak_path <= 1'b0;
    end else begin
      assert (active == (state != IDLE && state != DONE));
      assert (finished == (state == DONE));
      case (state)
        IDLE: begin
          if (start) begin
            state <= PEAK_READ;
            active <= 1'b1;
            count <= '0;
            buffer <= start_buffer;
            found <= 1'b0;
            weak_path <= 1'b0;
          end
        end
        PEAK_READ: begin
          count <= count + 1'b1;
          if (count[6:0] == LAST_TAP) begin
            state <= PEAK_DRAIN;
          end
        end
        PEAK_DRAIN: begin
          count <= '0;
          if (!pipeline_busy) begin
            state <= COMBINE;
          end
        end
        COMBINE: begin
          if (combine_step[3]) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (step_product_high) begin
            count <= count + 1'b1;
          end
          if (step_threshold) begin
            state <= SEARCH_READ;
            count <= '0;
          end
        end
        SEARCH_READ: begin
          count <= count + 1'b1;
          if (found || count == search_reads - 1'b1) begin
            state <= SEARCH_DRAIN;
          end
        end
        SEARCH_DRAIN: begin
          count <= '0;
          if (!pipeline_busy) begin
            state <= FIT_READ;
          end
        end
        FIT_READ: begin
          count <= count + 1'b1;
          if (count[1:0] == 2'd2) begin
            state <= FIT_DRAIN;
          end
        end
        FIT_DRAIN: begin
          count <= '0;
          if (!pipeline_busy) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          count <= count + 1'b1;
          if (count == 8'd8) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= DONE;
          active <= 1'b0;
          finished <= 1'b1;
        end
        default: begin
          if (record_load) begin
            state <= IDLE;
            finished <= 1'b0;
          end
        end
      endcase

      if (state == SEARCH_READ || state == SEARCH_DRAIN) begin
        if (tag_valid[HIT_STAGE] && tag_pass[HIT_STAGE] == PASS_SEARCH && hit != '0) begin
          found <= 1'b1;
        end
      end
      if (state == SEARCH_DRAIN && !pipeline_busy && !found) begin
        weak_path <= 1'b1;
      end
    end
  end

  always_ff @(posedge detector_clk) begin
    case (state)
      COMBINE: begin
        if (combine_step[3]) begin
          peak <= final_pick ? lane_peak[2] : lane_peak[0];
          peak_position <= final_pick ? pair_high_position : pair_low_position;
        end
      end
      SCALE: begin
        if (step_pairs_low) begin
          search_width <= search_len > 9'(LAST_POSITION) ? 9'(LAST_POSITION) : search_len;
        end
        if (step_total_low) begin
          search_start <= search_start_unwrapped[POSITION_BITS] ? POSITION_BITS'(search_start_unwrapped + POSITIONS) : search_start_unwrapped[POSITION_BITS-1:0];
        end
        if (step_noise) begin
          noise <= ACC_WIDTH'(noise_product >> ({1'b0, window_log2} + 4'd2));
          noise_multiplier <= noise_scale;
          peak_multiplier <= peak_scale;
        end
        if (step_product_high) begin
          noise_multiplier <= noise_multiplier << 1;
          peak_multiplier <= peak_multiplier << 1;
        end
        if (step_threshold) begin
          threshold <= THRESHOLD_BITS'(noise_product >> 3) > THRESHOLD_BITS'(peak_product >> 8) ? THRESHOLD_BITS'(noise_product >> 3) : THRESHOLD_BITS'(peak_product >> 8);
          search_reads <= 8'(({7'd0, search_start[1:0]} + search_width) >> 2) + 1'b1;
          search_tap <= search_start[POSITION_BITS-1:2];
        end
      end
      SEARCH_READ: begin
        if (issue_valid) begin
          search_tap <= search_tap == LAST_TAP ? '0 : search_tap + 1'b1;
        end
        if (tag_valid[HIT_STAGE] && tag_pass[HIT_STAGE] == PASS_SEARCH && hit != '0 && !found) begin
          first_position <= {tag_tap[HIT_STAGE], hit_lane};
        end
      end
      SEARCH_DRAIN: begin
        if (tag_valid[HIT_STAGE] && tag_pass[HIT_STAGE] == PASS_SEARCH && hit != '0 && !found) begin
          first_position <= {tag_tap[HIT_STAGE], hit_lane};
        end
        if (!pipeline_busy && !found) begin
          first_position <= peak_position;
        end
      end
      DIVIDE: begin
        if (count == 8'd0) begin
          curvature <= signed'(CURVE_BITS'({fit_center, 1'b0})) - signed'(CURVE_BITS'(fit_before)) - signed'(CURVE_BITS'(fit_after));
          slope_negative <= fit_after < fit_before;
          remainder <= fit_after < fit_before ? DIVIDE_BITS'(fit_before - fit_after) : DIVIDE_BITS'(fit_after - fit_before);
          quotient <= '0;
        end else if (!trial[DIVIDE_BITS]) begin
          remainder <= trial[DIVIDE_BITS-1:0] << 1;
          quotient <= {quotient[6:0], 1'b1};
        end else begin
          remainder <= remainder << 1;
          quotient <= {quotient[6:0], 1'b0};
        end
      end
      FINISH: begin
        assert (mag_shift <= 4'd8);
        wrapped <= first_position > peak_position || path < 0;
        first_path <= path < 0 ? PATH_BITS'(path + signed'({1'b0, PATH_PERIOD})) : PATH_BITS'(path);
      end
      default: begin
      end
    endcase
  end

  assign done = finished;

  // record, less the event fields of the result link
  always_comb begin
    peak_scaled = scale_magnitude(peak, mag_shift);
    first_scaled = scale_magnitude(fit_center, mag_shift);
    noise_scaled = scale_magnitude(noise, mag_shift);
    record = '0;
    record[127:96] = wrapped ? group_zero - SYMBOL_GROUPS : group_zero;
    record[95:79] = first_path;
    record[78:70] = peak_position;
    record[69:54] = peak_scaled[15:0];
    record[53:38] = first_scaled[15:0];
    record[37:22] = noise_scaled[15:0];
    record[21:9] = symbols;
    record[3] = peak_scaled[16] || first_scaled[16] || noise_scaled[16];
    record[2] = weak_path;
    record[1] = no_sfd;
  end

endmodule
