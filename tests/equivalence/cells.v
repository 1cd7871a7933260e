// Clock-gate cell for the equivalence proof

// Both sides use the same cell, so a gate without its latch serves.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  assign GCLK = CLK & (GATE | SCE);
endmodule
