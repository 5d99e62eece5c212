// Lockup latch with a D-to-Q delay, open while its clock is low.
module LOCKUP_LATCH_CELL (Q, D, CLK);
  output Q;
  input  D, CLK;

  reg held;

  // The delay keeps a falling-edge flop behind the latch on the bit of the cycle before, as the shift-mode
  // hold check does. Without it, zero-delay simulation lets the new bit through in the same edge.
  always @*
    if (!CLK) held = D;

  assign #0.1 Q = held;
endmodule
