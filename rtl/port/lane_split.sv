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

  localparam int PHYSICAL_LANES = LANES / 2;

  // LANE MAP
  logic [WORD_BITS-1:0] lane_groups;

  for (genvar p = 0; p < PHYSICAL_LANES; p++) begin : g_physical
    for (genvar j = 0; j < GROUP_BITS; j++) begin : g_bit
      assign lane_groups[10*p + j] = rx_word[10*p + 2*j];
      assign lane_groups[10*p + 5 + j] = rx_word[10*p + 2*j + 1];
    end
  end

  // STAGE S
  always_ff @(posedge dp_clk) begin
    split <= lane_groups;
    split_valid <= rx_valid;
  end

endmodule
