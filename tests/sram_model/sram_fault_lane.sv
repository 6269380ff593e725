// The four macros of one lane on a shared BIST port, functional port idle
module sram_fault_lane (
  input  logic             clock,
  input  logic             bist_enable,
  input  logic             bist_memory_enable,
  input  logic             bist_write_enable,
  input  logic             bist_read_enable,
  input  logic [5:0]       bist_address,
  input  logic             bist_background,
  output logic [3:0][63:0] read_data
);

  logic [63:0] bist_data;

  assign bist_data = {64{bist_background}};

  // buffer A, even taps
  cir_sram u_sram_a_even (
    .clk(clock),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('0),
    .dout(read_data[0]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  // buffer A, odd taps
  cir_sram u_sram_a_odd (
    .clk(clock),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('0),
    .dout(read_data[1]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  // buffer B, even taps
  cir_sram u_sram_b_even (
    .clk(clock),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('0),
    .dout(read_data[2]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

  // buffer B, odd taps
  cir_sram u_sram_b_odd (
    .clk(clock),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr('0),
    .din('0),
    .bm('0),
    .dout(read_data[3]),
    .bist_en(bist_enable),
    .bist_men(bist_memory_enable),
    .bist_wen(bist_write_enable),
    .bist_ren(bist_read_enable),
    .bist_addr(bist_address),
    .bist_din(bist_data),
    .bist_bm('1)
  );

endmodule
