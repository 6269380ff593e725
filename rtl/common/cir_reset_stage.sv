// Release stage for a reset whose release is already synchronous to clk.
// In test mode the reset input drives the flops directly, as in cir_reset_sync.
module cir_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
