// Packs every lane into 100-bit words and schedules one bank write per cycle.
module lane_gather
  import arda_pkg::*;
(
  input  logic                 dp_clk,
  input  logic                 dp_clear,
  input  logic                 core_clk,       // free partition clock
  input  logic                 port_enable_q,

  // LANE GROUPS
  input  logic [WORD_BITS-1:0] split,

  // PARITY INJECTION
  input  logic                 inject_arm,
  input  logic [4:0]           inject_lane,
  output logic                 inject_done,    // one-cycle pulse, core_clk

  // SCHEDULE TO THE READ SIDE
  output logic [4:0]           slot,
  output logic [5:0]           round_words,    // words each lane held at the start of this round
  output logic [5:0]           round_ring,     // ring index written in this round

  // BANK WRITE
  output logic                 bank_wr_en,     // core_clk
  output logic [9:0]           bank_wr_addr,
  output logic [BANK_BITS-1:0] bank_wr_data
);

  assign inject_done = 1'b0;
  assign slot = '0;
  assign round_words = '0;
  assign round_ring = '0;
  assign bank_wr_en = 1'b0;
  assign bank_wr_addr = '0;
  assign bank_wr_data = '0;

endmodule
