// Detector read port of one lane
module cir_lane_read
  import cir_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_lane,
  input  logic                        rst_core_n,
  input  logic                        test_enable,
  input  logic                        rd_valid,
  input  logic [TAP_BITS-1:0]         rd_tap,
  input  logic                        rd_buffer,
  input  logic [3:0][2*ACC_WIDTH-1:0] read_data,
  output logic [3:0]                  read_select,
  output logic [TAP_BITS-2:0]         read_address,
  output logic                        rd_data_valid,
  output logic [ACC_WIDTH-1:0]        rd_data_i,
  output logic [ACC_WIDTH-1:0]        rd_data_q,
  output logic                        busy
);

  logic                   request_valid;
  logic [TAP_BITS-1:0]    request_tap;
  logic                   request_buffer;
  logic [3:0]             data_select;
  logic [2*ACC_WIDTH-1:0] word;
  logic                   clk_read;

  // port register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    request_tap <= rd_tap;
    request_buffer <= rd_buffer;
  end

  // macro read
  assign read_address = request_tap[TAP_BITS-1:1];

  always_comb begin
    read_select = '0;
    read_select[{request_buffer, request_tap[0]}] = request_valid;
  end

  // output register
  assign busy = request_valid | (|data_select) | rd_data_valid;

  cir_clock_gate u_read_gate (
    .clk(clk_lane),
    .rst_n(rst_core_n),
    .enable(busy),
    .test_enable(test_enable),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_select <= '0;
      rd_data_valid <= 1'b0;
    end else begin
      data_select <= read_select;
      rd_data_valid <= |data_select;
    end
  end

  always_comb begin
    word = '0;
    for (int m = 0; m < 4; m++) begin
      word = word | (read_data[m] & {2*ACC_WIDTH{data_select[m]}});
    end
  end

  always_ff @(posedge clk_read) begin
    rd_data_i <= word[ACC_WIDTH-1:0];
    rd_data_q <= word[2*ACC_WIDTH-1:ACC_WIDTH];
  end

endmodule
