// Rotator: carries each slot's tag alongside the lanes' correlation latency, registers the
// four correlations at the spine edge, and steers phase p to lane (p + steer) mod 4 with its
// tap, buffer and load flag. The input register keeps a boundary group's correlations
// until its held new-symbol pass has been issued, two slots later. The source of each output
// lane is decoded a stage early into one-hot select flops, so the steering multiplexer is
// driven from registers.
module cir_rotator
  import cir_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             tag_load_input,
  input  logic [LANES-1:0]                 tag_accumulate,
  input  logic [LANES-1:0]                 tag_load,
  input  logic                             tag_buffer,
  input  logic [1:0]                       tag_steer,
  input  logic [TAP_BITS-1:0]              tag_base_tap,
  input  logic                             cancel,
  input  logic                             cancel_buffer,
  input  logic [LANES-1:0]                 lane_corr_valid,
  input  logic [LANES-1:0][CORR_WIDTH-1:0] lane_corr_i,
  input  logic [LANES-1:0][CORR_WIDTH-1:0] lane_corr_q,
  output logic [LANES-1:0]                 lane_acc_valid,
  output logic [LANES-1:0][TAP_BITS-1:0]   lane_acc_tap,
  output logic [LANES-1:0]                 lane_acc_buffer,
  output logic [LANES-1:0]                 lane_acc_load,
  output logic [LANES-1:0][CORR_WIDTH-1:0] lane_acc_i,
  output logic [LANES-1:0][CORR_WIDTH-1:0] lane_acc_q
);

  // stage s holds the tag of the group that entered the lanes s - 1 cycles earlier;
  // the lanes' correlation is registered with stage STAGES - 1 and steered with STAGES
  localparam int STAGES = CORR_LATENCY + 2;

  function automatic logic [1:0] source_phase(input logic [1:0] lane, input logic [1:0] steer);
    source_phase = lane - steer;
  endfunction

  logic [STAGES:1]                 stage_load_input;
  logic [STAGES:1][LANES-1:0]      stage_accumulate;
  logic [STAGES:1][LANES-1:0]      stage_load;
  logic [STAGES:1]                 stage_buffer;
  logic [STAGES:1][1:0]            stage_steer;
  logic [STAGES:1][TAP_BITS-1:0]   stage_base_tap;
  logic [STAGES:1]                 stage_kill;
  logic [STAGES:1]                 stage_live;
  logic [LANES-1:0][LANES-1:0]     source_select;

  logic [LANES-1:0][CORR_WIDTH-1:0] input_i;
  logic [LANES-1:0][CORR_WIDTH-1:0] input_q;

  logic [LANES-1:0]                 next_valid;
  logic [LANES-1:0][TAP_BITS-1:0]   next_tap;
  logic [LANES-1:0][CORR_WIDTH-1:0] steered_i;
  logic [LANES-1:0][CORR_WIDTH-1:0] steered_q;
  logic                             tag_live;
  logic                             enable;
  logic                             rotator_clk;
  logic                             input_clk;

  always_comb begin
    tag_live = tag_load_input || tag_accumulate != '0;
    for (int s = 1; s <= STAGES; s++) begin
      stage_live[s] = stage_load_input[s] || stage_accumulate[s] != '0;
      stage_kill[s] = cancel && stage_buffer[s] == cancel_buffer;
    end
    enable = tag_live || stage_live != '0 || lane_acc_valid != '0;
  end

  cir_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(rotator_clk)
  );

  // tag pipeline; a cancel clears the windows of the abandoned frame's buffer
  always_ff @(posedge rotator_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load_input <= '0;
      stage_accumulate <= '0;
    end else begin
      stage_load_input[1] <= tag_load_input;
      stage_accumulate[1] <= tag_accumulate;
      for (int s = 2; s <= STAGES; s++) begin
        stage_load_input[s] <= stage_load_input[s-1];
        stage_accumulate[s] <= stage_kill[s-1] ? '0 : stage_accumulate[s-1];
      end
    end
  end

  always_ff @(posedge rotator_clk) begin
    stage_load[1] <= tag_load;
    stage_buffer[1] <= tag_buffer;
    stage_steer[1] <= tag_steer;
    stage_base_tap[1] <= tag_base_tap;
    for (int s = 2; s <= STAGES; s++) begin
      stage_load[s] <= stage_load[s-1];
      stage_buffer[s] <= stage_buffer[s-1];
      stage_steer[s] <= stage_steer[s-1];
      stage_base_tap[s] <= stage_base_tap[s-1];
    end
    for (int q = 0; q < LANES; q++) begin
      for (int p = 0; p < LANES; p++) begin
        source_select[q][p] <= source_phase(2'(q), stage_steer[STAGES-1]) == 2'(p);
      end
    end
  end

  // rotator input, edge 1
  cir_clock_gate u_input_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(stage_load_input[STAGES-1]),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_i <= lane_corr_i;
    input_q <= lane_corr_q;
  end

  // rotator output, edge 2
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      next_valid[q] = stage_accumulate[STAGES][q] && !stage_kill[STAGES];
      next_tap[q] = stage_base_tap[STAGES] + TAP_BITS'(2'(q) < stage_steer[STAGES]);
      steered_i[q] = '0;
      steered_q[q] = '0;
      for (int p = 0; p < LANES; p++) begin
        steered_i[q] = steered_i[q] | ({CORR_WIDTH{source_select[q][p]}} & input_i[p]);
        steered_q[q] = steered_q[q] | ({CORR_WIDTH{source_select[q][p]}} & input_q[p]);
      end
    end
  end

  always_ff @(posedge rotator_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_acc_valid <= '0;
    end else begin
      lane_acc_valid <= next_valid;
      // a bank is never read in the cycle in which it is written
      for (int q = 0; q < LANES; q++) begin
        if (next_valid[q] && lane_acc_valid[q]) begin
          assert (stage_buffer[STAGES] != lane_acc_buffer[q] || next_tap[q][0] != lane_acc_tap[q][0]);
        end
      end
    end
  end

  always_ff @(posedge rotator_clk) begin
    for (int q = 0; q < LANES; q++) begin
      lane_acc_tap[q] <= next_tap[q];
      lane_acc_buffer[q] <= stage_buffer[STAGES];
      lane_acc_load[q] <= stage_load[STAGES][q];
      lane_acc_i[q] <= steered_i[q];
      lane_acc_q[q] <= steered_q[q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && stage_load_input[STAGES-1]) begin
      assert (lane_corr_valid == '1);
    end
  end

endmodule
