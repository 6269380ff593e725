// Kit cells that the RTL instantiates for the ring reset's hold latch, from
// their Liberty functions

module sg13g2_a21oi_1 (
  input  A1,
  input  A2,
  input  B1,
  output Y
);

  assign Y = ~((A1 & A2) | B1);

endmodule

module sg13g2_inv_1 (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
