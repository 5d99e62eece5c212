// Functional model of the kit's integrated clock gate, which the Liberty views leave out.
module CLOCK_GATE_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
