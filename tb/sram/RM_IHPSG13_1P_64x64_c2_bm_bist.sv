// Behavioural model of the kit's 64x64 single-port SRAM with BIST port, with plantable cell faults.
// It follows the macro's datasheet: A_BIST_EN selects which port drives the array, a write takes
// the bit mask, a read or write-through drives A_DOUT after the edge, and A_DOUT holds otherwise.
// With no fault plusarg the model is fault-free. A plusarg sram_fault0 to sram_fault3 plants one
// cell fault in the instance whose path holds both u_lane<L> and u_sram_<bank>:
//
//   +sram_fault0=<L>:<bank>:<kind>:<word>:<bit>[:<aggressor word>]
//
// with bank a_even, a_odd, b_even or b_odd, and kind one of
//   sa0, sa1           the cell reads as 0 or 1 whatever is written
//   tf_rise, tf_fall   the cell cannot go from 0 to 1, or from 1 to 0
//   cf_rise0, cf_rise1, cf_fall0, cf_fall1
//                      idempotent coupling: a write that makes the same bit of the aggressor
//                      word rise or fall forces the victim cell to 0 or 1
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int FAULTS = 4;

  typedef enum int {
    NONE,
    STUCK_0,
    STUCK_1,
    NO_RISE,
    NO_FALL,
    COUPLE_RISE_0,
    COUPLE_RISE_1,
    COUPLE_FALL_0,
    COUPLE_FALL_1
  } fault_kind_t;

  // Left without an initial value on purpose: a simulator's random start fills the array.
  logic [63:0] memory [0:63];
  logic [63:0] read_register;

  fault_kind_t fault_kind [FAULTS];
  int          fault_word [FAULTS];
  int          fault_bit [FAULTS];
  int          aggressor_word [FAULTS];

  // port selection
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = read_register;

  // plusarg parsing
  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int field_count(input string text);
    int count;
    count = 1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ":") count++;
    end
    return count;
  endfunction

  function automatic string field(input string text, input int index);
    int number;
    int start;
    number = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        if (number == index) begin
          if (i > start) return text.substr(start, i - 1);
          return "";
        end
        number++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  function automatic int to_number(input string text);
    return text.atoi();
  endfunction

  function automatic fault_kind_t kind_of(input string name);
    if (name == "sa0") return STUCK_0;
    if (name == "sa1") return STUCK_1;
    if (name == "tf_rise") return NO_RISE;
    if (name == "tf_fall") return NO_FALL;
    if (name == "cf_rise0") return COUPLE_RISE_0;
    if (name == "cf_rise1") return COUPLE_RISE_1;
    if (name == "cf_fall0") return COUPLE_FALL_0;
    if (name == "cf_fall1") return COUPLE_FALL_1;
    return NONE;
  endfunction

  initial begin
    string path;
    string text;
    path = $sformatf("%m");
    for (int f = 0; f < FAULTS; f++) begin
      fault_kind[f] = NONE;
      fault_word[f] = 0;
      fault_bit[f] = 0;
      aggressor_word[f] = 0;
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", f), text)) begin
        if (holds(path, {"u_lane", field(text, 0), "."}) && holds(path, {"u_sram_", field(text, 1), "."})) begin
          fault_kind[f] = kind_of(field(text, 2));
          fault_word[f] = to_number(field(text, 3));
          fault_bit[f] = to_number(field(text, 4));
          if (field_count(text) > 5) aggressor_word[f] = to_number(field(text, 5));
          if (fault_kind[f] == NONE || fault_word[f] > 63 || fault_bit[f] > 63 || aggressor_word[f] > 63)
            $fatal(1, "sram_fault%0d: cannot read '%s'", f, text);
          if (fault_kind[f] >= COUPLE_RISE_0 && field_count(text) != 6)
            $fatal(1, "sram_fault%0d: a coupling fault needs an aggressor word in '%s'", f, text);
          $display("%m: fault %s planted", text);
        end
      end
    end
  end

  // cell faults seen on a read
  function automatic logic [63:0] stored(input logic [5:0] word);
    logic [63:0] value;
    value = memory[word];
    for (int f = 0; f < FAULTS; f++) begin
      if (fault_word[f] == int'(word)) begin
        if (fault_kind[f] == STUCK_0) value[fault_bit[f]] = 1'b0;
        if (fault_kind[f] == STUCK_1) value[fault_bit[f]] = 1'b1;
      end
    end
    return value;
  endfunction

  // array write
  // The faulty cell keeps its old value where it cannot make the transition, and a coupling
  // fault acts after the aggressor's own write has landed.
  task automatic write_word(input logic [5:0] word, input logic [63:0] value);
    logic [63:0] old_value;
    logic [63:0] new_value;
    old_value = stored(word);
    new_value = value;
    for (int f = 0; f < FAULTS; f++) begin
      if (fault_word[f] == int'(word)) begin
        if (fault_kind[f] == NO_RISE && !old_value[fault_bit[f]]) new_value[fault_bit[f]] = 1'b0;
        if (fault_kind[f] == NO_FALL && old_value[fault_bit[f]]) new_value[fault_bit[f]] = 1'b1;
      end
    end
    memory[word] = new_value;
    for (int f = 0; f < FAULTS; f++) begin
      if (fault_kind[f] >= COUPLE_RISE_0 && aggressor_word[f] == int'(word)) begin
        if (!old_value[fault_bit[f]] && new_value[fault_bit[f]]) begin
          if (fault_kind[f] == COUPLE_RISE_0) memory[fault_word[f]][fault_bit[f]] = 1'b0;
          if (fault_kind[f] == COUPLE_RISE_1) memory[fault_word[f]][fault_bit[f]] = 1'b1;
        end
        if (old_value[fault_bit[f]] && !new_value[fault_bit[f]]) begin
          if (fault_kind[f] == COUPLE_FALL_0) memory[fault_word[f]][fault_bit[f]] = 1'b0;
          if (fault_kind[f] == COUPLE_FALL_1) memory[fault_word[f]][fault_bit[f]] = 1'b1;
        end
      end
    end
  endtask

  // access
  // A write-through returns the merged word as written, old_value any cell fault acts on it.
  always @(posedge clock) begin
    logic [63:0] merged;
    if (enable && write) begin
      merged = (stored(address) & ~mask) | (data & mask);
      write_word(address, merged);
      if (read) read_register <= merged;
    end else if (enable && read) begin
      read_register <= stored(address);
    end
  end

endmodule
