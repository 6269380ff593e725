// Delay line and correlation trees of one lane.
// Every valid sample shifts the delay line and starts the correlation of the
// 127 newest samples, which leaves the lane register CORR_LATENCY cycles after
// smp_valid at the port. The tree clock runs only while a stage holds a group.
module cir_lane_correlator
  import cir_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_lane,
  input  logic                    rst_core_n,
  input  logic                    test_enable,
  input  logic                    smp_valid,
  input  logic [SAMPLE_WIDTH-1:0] smp_i,
  input  logic [SAMPLE_WIDTH-1:0] smp_q,
  input  logic [TAPS-1:0][1:0]    code,
  output logic                    busy,
  output logic                    corr_valid,
  output logic [CORR_WIDTH-1:0]   corr_i,
  output logic [CORR_WIDTH-1:0]   corr_q
);

  localparam int TREE_LEVELS = CORR_LATENCY - 2;

  logic                              newest_valid;
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] window_i;
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] window_q;
  logic [TREE_LEVELS-1:0]            level_valid;
  logic                              tree_enable;
  logic                              clk_tree;

  cir_lane_delay_line u_delay_line (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .rst_core_n(rst_core_n),
    .test_enable(test_enable),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .newest_valid(newest_valid),
    .window_i(window_i),
    .window_q(window_q)
  );

  // tree clock
  assign tree_enable = newest_valid | (|level_valid) | corr_valid;
  assign busy = tree_enable;

  cir_clock_gate u_tree_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(tree_enable),
    .test_enable(test_enable),
    .gated_clk(clk_tree)
  );

  // valid pipeline
  always_ff @(posedge clk_tree or negedge rst_core_n) begin
    if (!rst_core_n) begin
      level_valid <= '0;
      corr_valid <= 1'b0;
    end else begin
      level_valid <= {level_valid[TREE_LEVELS-2:0], newest_valid};
      corr_valid <= level_valid[TREE_LEVELS-1];
    end
  end

  // trees
  cir_lane_tree u_tree_i (
    .clk(clk_tree),
    .window(window_i),
    .code(code),
    .sum(corr_i)
  );

  cir_lane_tree u_tree_q (
    .clk(clk_tree),
    .window(window_q),
    .code(code),
    .sum(corr_q)
  );

endmodule
