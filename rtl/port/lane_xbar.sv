// Twenty-lane rotation crossbar with its output register.
module lane_xbar
  import arda_pkg::*;
(
  input  logic                          clk,
  input  logic [LANES-1:0][4:0]         xbar_sel,     // source input lane of each output lane
  input  logic [LANES*GROUP_BITS-1:0]   sc_data,
  input  logic [LANES-1:0]              sc_empty,
  input  logic [LANES-1:0]              sc_tag,
  input  logic [LANES-1:0][2:0]         sc_tag_off,
  output logic [LANES*GROUP_BITS-1:0]   xb_data,
  output logic [LANES-1:0]              xb_empty,
  output logic [LANES-1:0]              xb_tag,
  output logic [LANES-1:0][2:0]         xb_tag_off
);

  localparam int LANE_BITS = GROUP_BITS + 1 + 1 + 3;

  logic [LANES-1:0][LANE_BITS-1:0] source_lane;
  logic [LANES-1:0][LANES-1:0]     source_select;   // one-hot, zero for an unused select value
  logic [LANES-1:0][LANE_BITS-1:0] output_lane;

  // INPUT BUNDLES
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      source_lane[i] = {sc_tag_off[i], sc_tag[i], sc_empty[i], sc_data[GROUP_BITS*i +: GROUP_BITS]};
    end
  end

  // SELECT DECODE
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        source_select[j][i] = xbar_sel[j] == 5'(i);
      end
    end
  end

  // AND-OR SELECT
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      output_lane[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        output_lane[j] = output_lane[j] | ({LANE_BITS{source_select[j][i]}} & source_lane[i]);
      end
    end
  end

  // X REGISTER
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      {xb_tag_off[j], xb_tag[j], xb_empty[j], xb_data[GROUP_BITS*j +: GROUP_BITS]} <= output_lane[j];
    end
  end

endmodule
