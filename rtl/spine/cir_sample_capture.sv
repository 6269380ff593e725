// Sample capture: the pins go straight into capture registers on clk_sample, and the
// requantizer (rounding and saturation to SAMPLE_WIDTH bits) sits between those and the
// group registers, so a group reaches the FIFO one sample edge after it is captured. Only
// the bits that rounding reads are captured.
module cir_sample_capture
  import cir_pkg::*;
(
  input  logic                               clk_sample,
  input  logic                               rst_n,
  input  logic [LANES*RAW_WIDTH-1:0]         smp_i,
  input  logic [LANES*RAW_WIDTH-1:0]         smp_q,
  output logic                               group_valid,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] group_i,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] group_q
);

  // Rounding adds half of the dropped range and shifts it away, so the bits below the
  // half step never reach the result and are not captured.
  localparam int SHIFT = RAW_WIDTH - SAMPLE_WIDTH;
  localparam int KEPT_WIDTH = SAMPLE_WIDTH + 1;
  localparam logic signed [SAMPLE_WIDTH:0] SAMPLE_MAX = (SAMPLE_WIDTH + 1)'(2 ** (SAMPLE_WIDTH - 1) - 1);
  localparam logic signed [SAMPLE_WIDTH:0] SAMPLE_MIN = (SAMPLE_WIDTH + 1)'(-(2 ** (SAMPLE_WIDTH - 1)));

  logic                             captured_valid;
  logic [LANES-1:0][KEPT_WIDTH-1:0] captured_i;
  logic [LANES-1:0][KEPT_WIDTH-1:0] captured_q;

  // Kept bits are the raw value from the half step up, so adding one and shifting by one
  // rounds exactly as (raw + 2^(SHIFT-1)) >>> SHIFT does.
  function automatic logic [SAMPLE_WIDTH-1:0] requantize(input logic [KEPT_WIDTH-1:0] kept);
    logic signed [KEPT_WIDTH:0] rounded;
    logic signed [SAMPLE_WIDTH:0] scaled;
    rounded = signed'({kept[KEPT_WIDTH-1], kept}) + signed'((KEPT_WIDTH + 1)'(1));
    scaled = (SAMPLE_WIDTH + 1)'(rounded >>> 1);
    if (scaled > SAMPLE_MAX) begin
      requantize = SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (scaled < SAMPLE_MIN) begin
      requantize = SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end else begin
      requantize = scaled[SAMPLE_WIDTH-1:0];
    end
  endfunction

  // capture registers
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_sample) begin
    for (int p = 0; p < LANES; p++) begin
      captured_i[p] <= smp_i[p*RAW_WIDTH+SHIFT-1 +: KEPT_WIDTH];
      captured_q[p] <= smp_q[p*RAW_WIDTH+SHIFT-1 +: KEPT_WIDTH];
    end
  end

  // requantized group
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= captured_valid;
    end
  end

  always_ff @(posedge clk_sample) begin
    for (int p = 0; p < LANES; p++) begin
      group_i[p] <= requantize(captured_i[p]);
      group_q[p] <= requantize(captured_q[p]);
    end
  end

endmodule
