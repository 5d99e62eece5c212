// Reads every lane back from the banks, applies its delay and emits five bits a cycle.
module lane_scatter
  import arda_pkg::*;
(
  input  logic                                dp_clk,
  input  logic                                dp_clear,
  input  logic                                core_clk,        // free partition clock
  input  logic                                port_enable_q,

  // SCHEDULE FROM THE WRITE SIDE
  input  logic [4:0]                          slot,
  input  logic [5:0]                          round_words,
  input  logic [5:0]                          round_ring,

  // LANE SETTINGS AND FRAME POSITION
  input  logic [LANES-1:0][DELAY_BITS-1:0]    lane_delay,      // DELAY[i], at most 4800
  input  logic [LANES-1:0][FRAME_POS_BITS-1:0] al_pos,
  input  logic [LANES-1:0]                    al_in_frame,
  input  logic [LANES-1:0][7:0]               al_llm,
  input  logic [LANES-1:0][7:0]               al_mfas,

  // BANK READ
  output logic                                bank_rd_en,      // core_clk
  output logic [9:0]                          bank_rd_addr,
  input  logic [BANK_BITS-1:0]                bank_rd_data,
  output logic                                parity_error,    // one-cycle pulse, core_clk

  // LANE OUTPUT
  output logic [WORD_BITS-1:0]                sc_data,         // lane r at [5r+4:5r]
  output logic [LANES-1:0]                    sc_empty,
  output logic [LANES-1:0]                    sc_tag,
  output logic [LANES-1:0][2:0]               sc_tag_off,
  output logic [LANES-1:0][7:0]               sc_llm,
  output logic [LANES-1:0][7:0]               sc_mfas
);

  assign bank_rd_en = 1'b0;
  assign bank_rd_addr = '0;
  assign parity_error = 1'b0;
  assign sc_data = '0;
  assign sc_empty = '1;
  assign sc_tag = '0;
  assign sc_tag_off = '0;
  assign sc_llm = al_llm;
  assign sc_mfas = al_mfas;

endmodule
