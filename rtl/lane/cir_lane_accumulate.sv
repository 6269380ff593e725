// Accumulate read-modify-write of one lane.
// A request is registered at the port, its macro is read at the next edge,
// and the sum is written back into the same macro and word one edge later.
// Each macro has its own adder, fed straight from its data outputs and placed
// along its pins, so the read-to-write path is one mask and one add.
module cir_lane_accumulate
  import cir_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_lane,
  input  logic                      rst_core_n,
  input  logic                      test_enable,
  input  logic                      acc_valid,
  input  logic [TAP_BITS-1:0]       acc_tap,
  input  logic                      acc_buffer,
  input  logic                      acc_load,
  input  logic [CORR_WIDTH-1:0]     acc_i,
  input  logic [CORR_WIDTH-1:0]     acc_q,
  input  logic [3:0][2*ACC_WIDTH-1:0] read_data,
  output logic [3:0]                read_select,
  output logic [TAP_BITS-2:0]       read_address,
  output logic [3:0]                write_select,
  output logic [TAP_BITS-2:0]       write_address,
  output logic [3:0][2*ACC_WIDTH-1:0] write_data,
  output logic                      busy
);

  logic                  request_valid;
  logic [TAP_BITS-1:0]   request_tap;
  logic                  request_buffer;
  logic                  request_load;
  logic [CORR_WIDTH-1:0] request_i;
  logic [CORR_WIDTH-1:0] request_q;
  logic [1:0]            request_macro;
  logic                  write_valid;
  logic [1:0]            write_macro;
  logic                  keep;
  logic [CORR_WIDTH-1:0] write_i;
  logic [CORR_WIDTH-1:0] write_q;
  logic                  clk_accumulate;

  // port register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    request_tap <= acc_tap;
    request_buffer <= acc_buffer;
    request_load <= acc_load;
    request_i <= acc_i;
    request_q <= acc_q;
  end

  // read, skipped when the correlation is stored alone
  assign request_macro = {request_buffer, request_tap[0]};
  assign read_address = request_tap[TAP_BITS-1:1];

  always_comb begin
    read_select = '0;
    read_select[request_macro] = request_valid & ~request_load;
  end

  // write stage
  assign busy = request_valid | write_valid;

  cir_clock_gate u_accumulate_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(busy),
    .test_enable(test_enable),
    .gated_clk(clk_accumulate)
  );

  always_ff @(posedge clk_accumulate or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_accumulate) begin
    write_macro <= request_macro;
    write_address <= request_tap[TAP_BITS-1:1];
    keep <= ~request_load;
    write_i <= request_i;
    write_q <= request_q;
  end

  always_comb begin
    write_select = '0;
    write_select[write_macro] = write_valid;
  end

  // A load writes the correlation alone, so the old word is masked off. Only
  // the addressed macro is written, so the other adders' sums are dropped.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [2*ACC_WIDTH-1:0] old_word;

    assign old_word = read_data[m] & {2*ACC_WIDTH{keep}};

    assign write_data[m][ACC_WIDTH-1:0] = old_word[ACC_WIDTH-1:0] + ACC_WIDTH'(signed'(write_i));
    assign write_data[m][2*ACC_WIDTH-1:ACC_WIDTH] = old_word[2*ACC_WIDTH-1:ACC_WIDTH] + ACC_WIDTH'(signed'(write_q));
  end

endmodule
