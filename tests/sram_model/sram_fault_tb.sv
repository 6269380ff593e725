// March C- and the start fill on the project's SRAM model, two lanes of four macros
`timescale 1ns/1ps

module sram_fault_tb;

  localparam int LANES = 2;

  logic                        clock = 1'b0;
  logic                        bist_enable = 1'b0;
  logic                        bist_memory_enable = 1'b0;
  logic                        bist_write_enable = 1'b0;
  logic                        bist_read_enable = 1'b0;
  logic [5:0]                  bist_address = '0;
  logic                        bist_background = 1'b0;
  logic [LANES-1:0][3:0][63:0] read_data;

  // failing cells, numbered ((lane * 4 + bank) * 64 + word) * 64 + bit
  int failing [$];
  int first_element [int];

  always #5 clock = !clock;

  sram_fault_lane u_lane0 (
    .clock(clock),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .read_data(read_data[0])
  );

  sram_fault_lane u_lane1 (
    .clock(clock),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .read_data(read_data[1])
  );

  function automatic string bank_name(input int bank);
    case (bank)
      0: return "a_even";
      1: return "a_odd";
      2: return "b_even";
      default: return "b_odd";
    endcase
  endfunction

  // BIST port, one operation per cycle
  // Inputs change on the falling edge, so a read's data is steady at the next one.
  task automatic idle();
    bist_memory_enable = 1'b0;
    bist_write_enable = 1'b0;
    bist_read_enable = 1'b0;
    @(negedge clock);
  endtask

  task automatic enter_bist();
    idle();
    bist_enable = 1'b1;
    idle();
  endtask

  task automatic leave_bist();
    idle();
    bist_enable = 1'b0;
    idle();
  endtask

  task automatic operate(input int element, input bit write, input logic [5:0] word, input bit value);
    bist_memory_enable = 1'b1;
    bist_write_enable = write;
    bist_read_enable = !write;
    bist_address = word;
    bist_background = value;
    @(negedge clock);
    if (!write) begin
      for (int macro = 0; macro < LANES * 4; macro++) begin
        logic [63:0] difference;
        difference = read_data[macro / 4][macro % 4] ^ {64{value}};
        for (int i = 0; difference != '0; i++) begin
          if (difference[i]) begin
            int cell_number;
            cell_number = (macro * 64 + int'(word)) * 64 + i;
            difference[i] = 1'b0;
            if (!first_element.exists(cell_number)) begin
              failing.push_back(cell_number);
              first_element[cell_number] = element;
            end
          end
        end
      end
    end
  endtask

  // march C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // The reversed march runs elements 1 to 3 in the other direction.
  task automatic march(input bit reversed);
    enter_bist();
    for (int element = 0; element < 6; element++) begin
      bit descending;
      descending = element == 3 || element == 4;
      if (reversed && element >= 1 && element <= 3) descending = !descending;
      for (int step = 0; step < 64; step++) begin
        logic [5:0] word;
        word = descending ? 6'(63 - step) : 6'(step);
        case (element)
          0: operate(element, 1'b1, word, 1'b0);
          5: operate(element, 1'b0, word, 1'b0);
          default: begin
            operate(element, 1'b0, word, element == 2 || element == 4);
            operate(element, 1'b1, word, element == 1 || element == 3);
          end
        endcase
      end
    end
    leave_bist();
  endtask

  // every word read once, nothing written before
  task automatic read_fill();
    enter_bist();
    for (int word = 0; word < 64; word++) begin
      bist_memory_enable = 1'b1;
      bist_read_enable = 1'b1;
      bist_address = 6'(word);
      @(negedge clock);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          $display("FILL %0d %s %0d %h", lane, bank_name(bank), word, read_data[lane][bank]);
        end
      end
    end
    leave_bist();
  endtask

  initial begin
    string test;
    string expect_bank;
    int    expect_lane;
    int    expect_word;
    int    expect_bit;
    bit    expecting;
    bit    pass;

    test = "march";
    void'($value$plusargs("test=%s", test));
    @(negedge clock);

    if (test == "fill") begin
      read_fill();
      $display("SRAM FILL DONE: %0d words read", LANES * 4 * 64);
      $finish;
    end

    if (test != "march") $fatal(1, "unknown test '%s'", test);
    expecting = $value$plusargs("expect_lane=%d", expect_lane);
    if (expecting) begin
      if (!$value$plusargs("expect_bank=%s", expect_bank) || !$value$plusargs("expect_word=%d", expect_word) ||
          !$value$plusargs("expect_bit=%d", expect_bit))
        $fatal(1, "expect_lane needs expect_bank, expect_word and expect_bit");
    end
    march($test$plusargs("reversed"));

    pass = !expecting || failing.size() == 1;
    foreach (failing[n]) begin
      int lane;
      int bank;
      int word;
      int bit_number;
      lane = failing[n] / (4 * 64 * 64);
      bank = failing[n] / (64 * 64) % 4;
      word = failing[n] / 64 % 64;
      bit_number = failing[n] % 64;
      $display("FAILING CELL lane %0d bank %s word %0d bit %0d, first in element %0d",
               lane, bank_name(bank), word, bit_number, first_element[failing[n]]);
      if (!expecting || lane != expect_lane || bank_name(bank) != expect_bank || word != expect_word ||
          bit_number != expect_bit)
        pass = 1'b0;
    end

    if (!pass) begin
      if (expecting)
        $display("SRAM MARCH FAIL: %0d failing cells, expected exactly lane %0d bank %s word %0d bit %0d",
                 failing.size(), expect_lane, expect_bank, expect_word, expect_bit);
      else
        $display("SRAM MARCH FAIL: %0d failing cells, expected none", failing.size());
      $fatal(1);
    end
    if (expecting)
      $display("SRAM MARCH PASS: lane %0d bank %s word %0d bit %0d found, no other cell failed",
               expect_lane, expect_bank, expect_word, expect_bit);
    else
      $display("SRAM MARCH PASS: no cell failed");
    $finish;
  end

endmodule
