// The project's SRAM model in lockstep with the kit's model
`timescale 1ns/1ps

module sram_lockstep_tb;

  localparam logic [63:0] FUNCTIONAL_MASK = 64'h0000_ffff_ffff_ffff;
  localparam logic [63:0] ALL_ONES = '1;

  // macro inputs, shared by both models
  logic        macro_clock = 1'b0;
  logic        men;
  logic        wen;
  logic        ren;
  logic [5:0]  address;
  logic [63:0] din;
  logic [63:0] bm;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_address;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  logic [63:0] kit_dout;
  logic [63:0] project_dout;

  bit    bist_mode = 1'b0;
  int    seed = 1;
  int    random_cycles = 200000;
  int    cycle = 0;
  int    compared = 0;
  int    mismatches = 0;
  bit    comparing = 1'b0;
  string phase = "unwritten";

  // operations seen at the edges
  int functional_reads = 0;
  int functional_writes = 0;
  int functional_write_throughs = 0;
  int bist_reads = 0;
  int bist_writes = 0;
  int bist_write_throughs = 0;
  int bist_enable_changes = 0;
  int skipped_edges = 0;
  int unknown_cycles = 0;
  int unknown_outputs = 0;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_kit (
    .A_CLK(macro_clock),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(address),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(kit_dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clock),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // The project's model takes a fault plusarg only in an instance whose path holds
  // u_lane<L>. and u_sram_<bank>., so it sits where the lane puts its macro.
  if (1) begin : u_lane0
    if (1) begin : u_sram_a_even
      RM_IHPSG13_1P_64x64_c2_bm_bist_project u_macro (
        .A_CLK(macro_clock),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(address),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(project_dout),
        .A_BM(bm),
        .A_BIST_CLK(macro_clock),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM(bist_bm)
      );
    end
  end

  // random values
  function automatic logic [63:0] random_word();
    return {$random(seed), $random(seed)};
  endfunction

  function automatic bit chance(input int percent);
    return $unsigned($random(seed)) % 100 < percent;
  endfunction

  function automatic logic [63:0] random_mask();
    case ($unsigned($random(seed)) % 4)
      0: return ALL_ONES;
      1: return FUNCTIONAL_MASK;
      2: return '0;
      default: return random_word();
    endcase
  endfunction

  // X on about one bit in eight
  function automatic logic [63:0] blur(input logic [63:0] value);
    logic [63:0] unknown;
    unknown = random_word() & random_word() & random_word();
    return (value & ~unknown) | (unknown & 64'bx);
  endfunction

  // port settings
  task automatic functional_idle();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    address = '0;
    din = '0;
    bm = '0;
  endtask

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_address = '0;
    bist_din = '0;
    bist_bm = '0;
  endtask

  task automatic functional_access(input logic write, input logic read, input logic [5:0] word,
                                   input logic [63:0] data, input logic [63:0] mask);
    men = 1'b1;
    wen = write;
    ren = read;
    address = word;
    din = data;
    bm = mask;
  endtask

  task automatic bist_access(input logic write, input logic [5:0] word, input logic value);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_address = word;
    bist_din = {64{value}};
    bist_bm = ALL_ONES;
  endtask

  // one clock cycle
  // Inputs change while the clock is low, and A_DOUT is compared late in the high phase.
  task automatic tick(input bit pulse);
    if (pulse) begin
      if (bist_en === 1'b0) begin
        if (men === 1'b1 && wen === 1'b1 && ren === 1'b1) functional_write_throughs++;
        else if (men === 1'b1 && wen === 1'b1) functional_writes++;
        else if (men === 1'b1 && ren === 1'b1) functional_reads++;
      end
      if (bist_en === 1'b1) begin
        if (bist_men === 1'b1 && bist_wen === 1'b1 && bist_ren === 1'b1) bist_write_throughs++;
        else if (bist_men === 1'b1 && bist_wen === 1'b1) bist_writes++;
        else if (bist_men === 1'b1 && bist_ren === 1'b1) bist_reads++;
      end
    end else begin
      skipped_edges++;
    end

    #5;
    macro_clock = pulse;
    #4;
    if (comparing) begin
      compared++;
      if ($isunknown(kit_dout)) unknown_outputs++;
      if (project_dout !== kit_dout) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d (%s): bist_en %b men %b wen %b ren %b addr %0d, bist_men %b bist_wen %b bist_ren %b bist_addr %0d",
                   cycle, phase, bist_en, men, wen, ren, address, bist_men, bist_wen, bist_ren, bist_address);
          $display("  kit     %h", kit_dout);
          $display("  project %h", project_dout);
        end
      end
    end
    #1;
    macro_clock = 1'b0;
    cycle++;
  endtask

  task automatic set_bist_mode(input bit value);
    if (value != bist_mode) bist_enable_changes++;
    bist_mode = value;
    bist_en = value;
  endtask

  // random traffic on every pin
  task automatic random_cycle(input bit unknowns);
    if (chance(5)) set_bist_mode(!bist_mode);
    bist_en = bist_mode;
    men = chance(60);
    wen = chance(50);
    ren = chance(50);
    address = 6'($random(seed));
    din = random_word();
    bm = random_mask();
    bist_men = chance(60);
    bist_wen = chance(50);
    bist_ren = chance(50);
    bist_address = 6'($random(seed));
    bist_din = random_word();
    bist_bm = random_mask();
    if (unknowns) begin
      unknown_cycles++;
      if (chance(3)) bist_en = 1'bx;
      if (chance(5)) men = chance(50) ? 1'bx : 1'bz;
      if (chance(5)) wen = 1'bx;
      if (chance(5)) ren = 1'bx;
      if (chance(10)) address = 6'(blur({58'b0, address}));
      if (chance(20)) din = blur(din);
      if (chance(20)) bm = blur(bm);
      if (chance(5)) bist_men = 1'bx;
      if (chance(5)) bist_wen = chance(50) ? 1'bx : 1'bz;
      if (chance(5)) bist_ren = 1'bx;
      if (chance(10)) bist_address = 6'(blur({58'b0, bist_address}));
      if (chance(20)) bist_din = blur(bist_din);
      if (chance(20)) bist_bm = blur(bist_bm);
    end
    tick(!chance(10));
  endtask

  // write-through of every word
  task automatic fill_all_words();
    set_bist_mode(1'b0);
    bist_idle();
    for (int word = 0; word < 64; word++) begin
      functional_access(1'b1, 1'b1, 6'(word), random_word(), ALL_ONES);
      tick(1'b1);
    end
    functional_idle();
    tick(1'b1);
  endtask

  // accumulation as the lane does it
  // Each tap is read at one edge and written back at the next with the upper 16 bits masked
  // off, and a first symbol writes without the read. The cycles in between stand for the
  // other bank's turn, with or without a clock edge.
  task automatic accumulate_symbol(input bit first);
    for (int word = 0; word < 64; word++) begin
      if (!first) begin
        functional_access(1'b0, 1'b1, 6'(word), random_word(), FUNCTIONAL_MASK);
        tick(1'b1);
      end
      functional_access(1'b1, 1'b0, 6'(word), {16'h0, 48'(random_word())}, FUNCTIONAL_MASK);
      tick(1'b1);
      if (chance(20)) begin
        functional_idle();
        tick(chance(50));
      end
    end
    functional_idle();
    tick(1'b1);
  endtask

  task automatic detector_sweep();
    for (int word = 0; word < 64; word++) begin
      functional_access(1'b0, 1'b1, 6'(word), random_word(), FUNCTIONAL_MASK);
      tick(1'b1);
    end
    functional_idle();
    tick(1'b1);
  endtask

  // march C- as the BIST runs it
  task automatic march(input bit reversed);
    functional_idle();
    bist_idle();
    tick(1'b1);
    set_bist_mode(1'b1);
    tick(1'b1);

    for (int element = 0; element < 6; element++) begin
      bit descending;
      descending = element == 3 || element == 4;
      if (reversed && element >= 1 && element <= 3) descending = !descending;
      for (int step = 0; step < 64; step++) begin
        logic [5:0] word;
        word = descending ? 6'(63 - step) : 6'(step);
        case (element)
          0: begin
            bist_access(1'b1, word, 1'b0);
            tick(1'b1);
          end
          5: begin
            bist_access(1'b0, word, 1'b0);
            tick(1'b1);
          end
          default: begin
            bist_access(1'b0, word, element == 2 || element == 4);
            tick(1'b1);
            bist_access(1'b1, word, element == 1 || element == 3);
            tick(1'b1);
          end
        endcase
      end
    end

    bist_idle();
    tick(1'b1);
    set_bist_mode(1'b0);
    tick(1'b1);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    set_bist_mode(1'b0);
    functional_idle();
    bist_idle();

    // Icarus starts both arrays at X, so reads of unwritten words are compared too. Verilator
    // gives each array its own random fill, so there the compare starts once every word has
    // been written.
`ifndef VERILATOR
    comparing = 1'b1;
    for (int word = 0; word < 64; word++) begin
      functional_access(1'b0, 1'b1, 6'(word), '0, '0);
      tick(1'b1);
    end
    functional_idle();
    set_bist_mode(1'b1);
    tick(1'b1);
    for (int word = 0; word < 64; word++) begin
      bist_access(1'b0, 6'(word), 1'b0);
      tick(1'b1);
    end
    bist_idle();
    tick(1'b1);
`endif

    phase = "fill";
    fill_all_words();
    comparing = 1'b1;

    phase = "random";
    for (int i = 0; i < random_cycles; i++) random_cycle(1'b0);

    phase = "accumulate";
    fill_all_words();
    accumulate_symbol(1'b1);
    for (int symbol = 0; symbol < 4; symbol++) begin
      accumulate_symbol(1'b0);
      detector_sweep();
    end

    phase = "march";
    march(1'b0);
    detector_sweep();
    accumulate_symbol(1'b0);
    march(1'b1);
    accumulate_symbol(1'b1);
    detector_sweep();

    phase = "unknown";
    for (int i = 0; i < random_cycles / 4; i++) random_cycle(1'b1);

    $display("edges: functional %0d reads, %0d writes, %0d write-throughs; BIST %0d reads, %0d writes, %0d write-throughs",
             functional_reads, functional_writes, functional_write_throughs, bist_reads, bist_writes, bist_write_throughs);
    $display("A_BIST_EN changes %0d, cycles without an edge %0d, cycles open to X or Z %0d, compares of an unknown A_DOUT %0d",
             bist_enable_changes, skipped_edges, unknown_cycles, unknown_outputs);
    if (functional_reads == 0 || functional_writes == 0 || functional_write_throughs == 0 || bist_reads == 0 ||
        bist_writes == 0 || bist_write_throughs == 0 || bist_enable_changes == 0 || skipped_edges == 0) begin
      $display("SRAM LOCKSTEP FAIL: an operation was never made");
      $fatal(1);
    end
`ifndef VERILATOR
    if (unknown_outputs == 0) begin
      $display("SRAM LOCKSTEP FAIL: A_DOUT was never unknown");
      $fatal(1);
    end
`endif
    if (mismatches != 0) begin
      $display("SRAM LOCKSTEP FAIL: A_DOUT differs in %0d of %0d compared cycles", mismatches, compared);
      $fatal(1);
    end
    $display("SRAM LOCKSTEP PASS: A_DOUT equal in %0d compared cycles of %0d", compared, cycle);
    $finish;
  end

endmodule
