// Control outputs known after each reset, with X on the data and strobe inputs
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF_NS = 3.759;
  localparam real SAMPLE_HALF_NS = 4.006;
  localparam real RING_HALF_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam real SAMPLE_STEP_NS = 0.25;
  localparam int RING_BITS = 1124;
  localparam int CHAINS = 40;

  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sample_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;

  wire [127:0] res_data;
  wire res_valid;
  wire ring_out;
  wire [CHAINS-1:0] scan_out;

  // No frame starts, the ring stands still unless shifted, and the mode
  // pins are functional. Every other input is unknown throughout.
  masthead_cir dut (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_sample_n(rst_sample_n),
    .rst_ring_n(rst_ring_n),
    .smp_i(24'bx),
    .smp_q(24'bx),
    .sync_detect(1'b0),
    .sync_sfd(1'bx),
    .sync_symbol(1'bx),
    .sync_advance(1'bx),
    .sync_retard(1'bx),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(1'bx),
    .ring_in(1'bx),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'bx}}),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(SAMPLE_HALF_NS) clk_sample = ~clk_sample;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // checks on a fine time grid
  logic checking = 1'b0;
  logic check_ring = 1'b0;
  integer samples = 0;
  integer unknown_valid = 0;
  integer unknown_ring = 0;
  integer unknown_scan = 0;
  integer valid_in_reset = 0;
  integer valid_high = 0;
  integer unknown_data_valid = 0;
  integer reports = 0;

  task automatic fault(input string what);
    if (reports < 10) $display("%0.3f ns: %s", $realtime, what);
    reports = reports + 1;
  endtask

  always #(SAMPLE_STEP_NS) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(res_valid)) begin
        unknown_valid = unknown_valid + 1;
        fault("res_valid is unknown");
      end
      if (!rst_core_n && res_valid !== 1'b0) begin
        valid_in_reset = valid_in_reset + 1;
        fault("res_valid is not low during the core reset");
      end
      if (check_ring && $isunknown(ring_out)) begin
        unknown_ring = unknown_ring + 1;
        fault("ring_out is unknown");
      end
      if ($isunknown(scan_out)) begin
        unknown_scan = unknown_scan + 1;
        fault($sformatf("scan_out is %b", scan_out));
      end
      if (res_valid === 1'b1) begin
        valid_high = valid_high + 1;
        if ($isunknown(res_data)) begin
          unknown_data_valid = unknown_data_valid + 1;
          fault("res_data is unknown while res_valid is high");
        end
      end
    end
  end

  // One or more resets low for the minimum length, released away from any
  // clock edge. Checks start 1 ns into the first reset, because assertion
  // acts at once.
  task automatic pulse(input logic core, input logic sample, input logic ring, input string name);
    #(1.3);
    if (core) rst_core_n = 1'b0;
    if (sample) rst_sample_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(1.0);
    checking = 1'b1;
    if (ring) check_ring = 1'b1;
    #(RESET_NS - 1.0);
    rst_core_n = 1'b1;
    rst_sample_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("%0.3f ns: %s released after %0.1f ns", $realtime, name, RESET_NS);
  endtask

  integer bit_index;
  integer ones;
  integer unknown_bits;

  initial begin
    #(10.0);

    // every reset together, then idle
    pulse(1'b1, 1'b1, 1'b1, "all three resets");
    repeat (1500) @(posedge clk_core);

    // a status read: update, then the whole ring shifted out with an
    // unknown ring_in behind it
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    repeat (8) @(negedge clk_ring);
    ring_shift = 1'b1;
    ones = 0;
    for (bit_index = 0; bit_index < RING_BITS; bit_index = bit_index + 1) begin
      if (ring_out === 1'b1) ones = ones + 1;
      // the last shift brings the first unknown ring_in bit to ring_out
      if (bit_index == RING_BITS - 1) check_ring = 1'b0;
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    $display("%0.3f ns: ring read out, %0d of %0d bits high", $realtime, ones, RING_BITS);
    repeat (100) @(posedge clk_core);

    // each reset alone; the ring reset clears the unknown bits shifted in
    pulse(1'b1, 1'b0, 1'b0, "rst_core_n alone");
    repeat (300) @(posedge clk_core);
    pulse(1'b0, 1'b1, 1'b0, "rst_sample_n alone");
    repeat (300) @(posedge clk_core);
    pulse(1'b0, 1'b0, 1'b1, "rst_ring_n alone");
    repeat (300) @(posedge clk_core);

    unknown_bits = 0;
    for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
      if ($isunknown(res_data[bit_index])) unknown_bits = unknown_bits + 1;
    end
    $display("samples %0d every %0.2f ns", samples, SAMPLE_STEP_NS);
    $display("res_valid unknown %0d, high during core reset %0d, high %0d", unknown_valid, valid_in_reset, valid_high);
    $display("ring_out unknown %0d", unknown_ring);
    $display("scan_out unknown %0d", unknown_scan);
    $display("res_data unknown while res_valid high %0d, unknown bits at the end %0d of 128", unknown_data_valid,
             unknown_bits);
    if (samples > 0 && reports == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
