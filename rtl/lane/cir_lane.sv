// Lane partition: correlator, CIR accumulator and ring segment of one phase.
// The lane correlates its phase of every group against the active code and
// sends the correlation to the spine, which returns it as an accumulate
// request for one tap of buffer A or B. The spine's detector reads finished
// buffers through the read port, and its march controller tests the four
// macros through the BIST port.
module cir_lane
  import cir_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ring,
  input  logic                        rst_core_n,
  input  logic                        rst_ring_n,
  input  logic                        smp_valid,
  input  logic [SAMPLE_WIDTH-1:0]     smp_i,
  input  logic [SAMPLE_WIDTH-1:0]     smp_q,
  output logic                        corr_valid,
  output logic [CORR_WIDTH-1:0]       corr_i,
  output logic [CORR_WIDTH-1:0]       corr_q,
  input  logic                        acc_valid,
  input  logic [TAP_BITS-1:0]         acc_tap,
  input  logic                        acc_buffer,
  input  logic                        acc_load,
  input  logic [CORR_WIDTH-1:0]       acc_i,
  input  logic [CORR_WIDTH-1:0]       acc_q,
  input  logic                        rd_valid,
  input  logic [TAP_BITS-1:0]         rd_tap,
  input  logic                        rd_buffer,
  output logic                        rd_data_valid,
  output logic [ACC_WIDTH-1:0]        rd_data_i,
  output logic [ACC_WIDTH-1:0]        rd_data_q,
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [5:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail,
  input  logic                        ring_in,
  input  logic                        ring_shift,
  input  logic                        ring_copy,
  input  logic                        ring_commit,
  output logic                        ring_out,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int WORD_BITS = 64;
  localparam int ADDRESS_BITS = TAP_BITS - 1;

  logic                             test_enable;
  logic                             core_rst_n;
  logic                             clk_lane;
  logic                             root_enable;
  logic [TAPS-1:0][1:0]             code;
  logic                             correlator_busy;
  logic                             accumulate_busy;
  logic                             read_busy;
  logic                             bist_busy;
  logic                             code_busy;
  logic [3:0]                       accumulate_read;
  logic [ADDRESS_BITS-1:0]          accumulate_address;
  logic [3:0]                       accumulate_write;
  logic [ADDRESS_BITS-1:0]          write_address;
  logic [3:0][2*ACC_WIDTH-1:0]      write_data;
  logic [3:0]                       detector_read;
  logic [ADDRESS_BITS-1:0]          detector_address;
  logic                             bist_enable;
  logic                             bist_memory_enable;
  logic                             bist_write_enable;
  logic                             bist_read_enable;
  logic [ADDRESS_BITS-1:0]          bist_address;
  logic                             bist_background;
  logic                             bist_access;
  logic [3:0]                       macro_read;
  logic [3:0]                       macro_write;
  logic [3:0]                       macro_men;
  logic [3:0]                       macro_clock_enable;
  logic [3:0][ADDRESS_BITS-1:0]     macro_address;
  logic [3:0][WORD_BITS-1:0]        macro_din;
  logic [3:0][WORD_BITS-1:0]        macro_dout;
  logic [3:0][2*ACC_WIDTH-1:0]      macro_word;
  logic [WORD_BITS-1:0]             write_mask;
  logic [WORD_BITS-1:0]             bist_din;
  logic [3:0]                       clk_macro;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // core reset release
  // The spine's synchronizer is clocked late in the block's tree, and the
  // root gate early on this lane's branch. The lane therefore releases its
  // core reset from a flop of its own beside the root gate, one cycle after
  // the spine's synchronizer, and the spine releases its own logic in the
  // same cycle.
  cir_reset_stage u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // root gate
  assign test_enable = scan_en | test_mode;
  assign root_enable = correlator_busy | accumulate_busy | read_busy | bist_busy | code_busy;

  cir_clock_gate u_root_gate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable(root_enable),
    .test_enable(test_enable),
    .gated_clk(clk_lane)
  );

  // units
  cir_lane_code u_code (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .clk_ring(clk_ring),
    .rst_core_n(core_rst_n),
    .rst_ring_n(rst_ring_n),
    .test_enable(test_enable),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_copy(ring_copy),
    .ring_commit(ring_commit),
    .ring_out(ring_out),
    .code(code),
    .busy(code_busy)
  );

  cir_lane_correlator u_correlator (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .rst_core_n(core_rst_n),
    .test_enable(test_enable),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .code(code),
    .busy(correlator_busy),
    .corr_valid(corr_valid),
    .corr_i(corr_i),
    .corr_q(corr_q)
  );

  cir_lane_accumulate u_accumulate (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .rst_core_n(core_rst_n),
    .test_enable(test_enable),
    .acc_valid(acc_valid),
    .acc_tap(acc_tap),
    .acc_buffer(acc_buffer),
    .acc_load(acc_load),
    .acc_i(acc_i),
    .acc_q(acc_q),
    .read_data(macro_word),
    .read_select(accumulate_read),
    .read_address(accumulate_address),
    .write_select(accumulate_write),
    .write_address(write_address),
    .write_data(write_data),
    .busy(accumulate_busy)
  );

  cir_lane_read u_read (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .rst_core_n(core_rst_n),
    .test_enable(test_enable),
    .rd_valid(rd_valid),
    .rd_tap(rd_tap),
    .rd_buffer(rd_buffer),
    .read_data(macro_word),
    .read_select(detector_read),
    .read_address(detector_address),
    .rd_data_valid(rd_data_valid),
    .rd_data_i(rd_data_i),
    .rd_data_q(rd_data_q),
    .busy(read_busy)
  );

  cir_lane_bist u_bist (
    .clk_core(clk_core),
    .clk_lane(clk_lane),
    .rst_core_n(core_rst_n),
    .test_enable(test_enable),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .read_data(macro_dout),
    .macro_enable(bist_enable),
    .macro_memory_enable(bist_memory_enable),
    .macro_write_enable(bist_write_enable),
    .macro_read_enable(bist_read_enable),
    .macro_address(bist_address),
    .macro_data(bist_background),
    .access(bist_access),
    .bist_fail(bist_fail),
    .busy(bist_busy)
  );

  // macro controls, index 0 A even, 1 A odd, 2 B even, 3 B odd
  assign macro_read = accumulate_read | detector_read;
  assign macro_write = accumulate_write;
  assign write_mask = {{(WORD_BITS - 2 * ACC_WIDTH){1'b0}}, {(2 * ACC_WIDTH){1'b1}}};
  assign bist_din = {WORD_BITS{bist_background}};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign macro_men[m] = (macro_read[m] | macro_write[m]) & ~bist_enable;
    assign macro_clock_enable[m] = macro_men[m] | bist_access;
    assign macro_din[m] = {{(WORD_BITS - 2 * ACC_WIDTH){1'b0}}, write_data[m]};
    assign macro_word[m] = macro_dout[m][2*ACC_WIDTH-1:0];

    always_comb begin
      if (macro_write[m]) begin
        macro_address[m] = write_address;
      end else if (accumulate_read[m]) begin
        macro_address[m] = accumulate_address;
      end else begin
        macro_address[m] = detector_address;
      end
    end
  end

  // The spine keeps every macro to one access per cycle: no bank is read
  // while it writes, and the detector never reads the macro that accumulates.
  // A simulation may start from any state, and an asynchronous reset that is
  // already low at the start acts only at the first clock edge, so the checks
  // begin once the core reset has been seen low at an edge.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (core_rst_n && reset_seen) begin
      assert ((macro_read & macro_write) == '0);
      assert ((accumulate_read & detector_read) == '0);
      assert (!(bist_enable && (macro_read != '0 || macro_write != '0)));
    end
  end

  // buffer A, even taps
  cir_clock_gate u_sram_a_even_gate (
    .clk(clk_lane),
    .rst_n(1'b1),
    .enable(macro_clock_enable[0]),
    .test_enable(test_enable),
    .gated_clk(clk_macro[0])
  );

  cir_sram u_sram_a_even (
    .clk(clk_macro[0]),
    .men(macro_men[0]),
    .wen(macro_write[0]),
    .ren(macro_read[0]),
    .addr(macro_address[0]),
    .din(macro_din[0]),
    .bm(write_mask),
    .dout(macro_dout[0]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  // buffer A, odd taps
  cir_clock_gate u_sram_a_odd_gate (
    .clk(clk_lane),
    .rst_n(1'b1),
    .enable(macro_clock_enable[1]),
    .test_enable(test_enable),
    .gated_clk(clk_macro[1])
  );

  cir_sram u_sram_a_odd (
    .clk(clk_macro[1]),
    .men(macro_men[1]),
    .wen(macro_write[1]),
    .ren(macro_read[1]),
    .addr(macro_address[1]),
    .din(macro_din[1]),
    .bm(write_mask),
    .dout(macro_dout[1]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  // buffer B, even taps
  cir_clock_gate u_sram_b_even_gate (
    .clk(clk_lane),
    .rst_n(1'b1),
    .enable(macro_clock_enable[2]),
    .test_enable(test_enable),
    .gated_clk(clk_macro[2])
  );

  cir_sram u_sram_b_even (
    .clk(clk_macro[2]),
    .men(macro_men[2]),
    .wen(macro_write[2]),
    .ren(macro_read[2]),
    .addr(macro_address[2]),
    .din(macro_din[2]),
    .bm(write_mask),
    .dout(macro_dout[2]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_din),
    .bist_bm('1)
  );

  // buffer B, odd taps
  cir_clock_gate u_sram_b_odd_gate (
    .clk(clk_lane),
    .rst_n(1'b1),
    .enable(macro_clock_enable[3]),
    .test_enable(test_enable),
    .gated_clk(clk_macro[3])
  );

  cir_sram u_sram_b_odd (
    .clk(clk_macro[3]),
    .men(macro_men[3]),
    .wen(macro_write[3]),
    .ren(macro_read[3]),
    .addr(macro_address[3]),
    .din(macro_din[3]),
    .bm(write_mask),
    .dout(macro_dout[3]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_din),
    .bist_bm('1)
  );

endmodule
