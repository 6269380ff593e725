// Memory BIST port registers and read compare of one lane.
// The spine's march controls are registered here before they reach the
// macros. Each BIST read is compared on all 64 bits against the background
// that came with it, one edge after the read, in eight byte slices whose
// mismatch bits are registered before they set the sticky fail flag of that
// macro, which holds until bist_clear.
module cir_lane_bist
  import cir_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_lane,
  input  logic             rst_core_n,
  input  logic             test_enable,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [5:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_clear,
  input  logic [3:0][63:0] read_data,
  output logic             macro_enable,
  output logic             macro_memory_enable,
  output logic             macro_write_enable,
  output logic             macro_read_enable,
  output logic [5:0]       macro_address,
  output logic             macro_data,
  output logic             access,
  output logic [3:0]       bist_fail,
  output logic             busy
);

  logic clear;
  logic read_access;
  logic check_valid;
  logic check_data;
  logic slice_valid;
  logic compare_enable;
  logic clk_compare;

  // port registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      macro_enable <= 1'b0;
      macro_memory_enable <= 1'b0;
      macro_write_enable <= 1'b0;
      macro_read_enable <= 1'b0;
      macro_address <= '0;
      macro_data <= 1'b0;
      clear <= 1'b0;
    end else begin
      macro_enable <= bist_en;
      macro_memory_enable <= bist_men;
      macro_write_enable <= bist_wen;
      macro_read_enable <= bist_ren;
      macro_address <= bist_addr;
      macro_data <= bist_data;
      clear <= bist_clear;
    end
  end

  assign access = macro_enable & macro_memory_enable;
  assign read_access = access & macro_read_enable;

  // compare
  assign compare_enable = read_access | check_valid | slice_valid | clear;
  assign busy = access | compare_enable;

  cir_clock_gate u_compare_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(compare_enable),
    .test_enable(test_enable),
    .gated_clk(clk_compare)
  );

  always_ff @(posedge clk_compare or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid <= 1'b0;
      check_data <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      check_valid <= read_access;
      check_data <= macro_data;
      slice_valid <= check_valid;
    end
  end

  // The read data arrives late in the cycle and spreads along the macro's
  // whole data edge, so each byte is compared and registered near its pins
  // before the flag collects the slices. A mismatch in the same cycle as a
  // clear still sets its flag.
  for (genvar m = 0; m < 4; m++) begin : g_flag
    logic [7:0] slice_mismatch;

    for (genvar b = 0; b < 8; b++) begin : g_slice
      always_ff @(posedge clk_compare or negedge rst_core_n) begin
        if (!rst_core_n) begin
          slice_mismatch[b] <= 1'b0;
        end else begin
          slice_mismatch[b] <= check_valid & (read_data[m][8*b +: 8] != {8{check_data}});
        end
      end
    end

    always_ff @(posedge clk_compare or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bist_fail[m] <= 1'b0;
      end else begin
        bist_fail[m] <= (bist_fail[m] & ~clear) | (slice_valid & (|slice_mismatch));
      end
    end
  end

endmodule
