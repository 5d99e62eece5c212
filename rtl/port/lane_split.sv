// Splits each physical lane into its two bit-interleaved logical lanes.
module lane_split
  import arda_pkg::*;
(
  input  logic                 dp_clk,
  input  logic [WORD_BITS-1:0] rx_word,
  input  logic                 rx_valid,
  output logic [WORD_BITS-1:0] split,        // lane i at [5i+4:5i]
  output logic                 split_valid
);

  assign split = '0;
  assign split_valid = 1'b0;

endmodule
