// Integrated clock gate with scan override
module cir_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate;

  // Open while rst_n is low, so the flops behind the gate also take their reset at a clock
  // edge. A derived reset that starts low never falls, and a simulation from a random start
  // would otherwise leave them at their start values.
  assign gate = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(gate),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
