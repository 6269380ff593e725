// Sample delay line of one lane phase
module cir_lane_delay_line
  import cir_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              clk_lane,
  input  logic                              rst_core_n,
  input  logic                              test_enable,
  input  logic                              smp_valid,
  input  logic [SAMPLE_WIDTH-1:0]           smp_i,
  input  logic [SAMPLE_WIDTH-1:0]           smp_q,
  output logic                              newest_valid,
  output logic [TAPS-1:0][SAMPLE_WIDTH-1:0] window_i,
  output logic [TAPS-1:0][SAMPLE_WIDTH-1:0] window_q
);

  logic [SAMPLE_WIDTH-1:0]           newest_i;
  logic [SAMPLE_WIDTH-1:0]           newest_q;
  logic [TAPS-2:0][SAMPLE_WIDTH-1:0] line_i;
  logic [TAPS-2:0][SAMPLE_WIDTH-1:0] line_q;
  logic                              clk_shift;

  // Stage 0 is the port register and runs on the ungated clock, because
  // it must see smp_valid before any gate can open for it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    newest_i <= smp_i;
    newest_q <= smp_q;
  end

  // older stages
  cir_clock_gate u_shift_gate (
    .clk(clk_lane),
    .rst_n(1'b1),
    .enable(newest_valid),
    .test_enable(test_enable),
    .gated_clk(clk_shift)
  );

  // The oldest sample sits at index 0, so a stage index is also the index
  // of the code chip that multiplies it.
  always_ff @(posedge clk_shift) begin
    line_i <= {newest_i, line_i[TAPS-2:1]};
    line_q <= {newest_q, line_q[TAPS-2:1]};
  end

  assign window_i = {newest_i, line_i};
  assign window_q = {newest_q, line_q};

endmodule
