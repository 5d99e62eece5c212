// Port partition: receive, align, delay, rotate, rewrite and transmit one OTU4.
module arda_port
  import arda_pkg::*;
#(
  parameter int EVENT_ENTRIES = PORT_EVENT_ENTRIES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_enable,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [99:0]  rx_data,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [99:0]  tx_data,
  output logic         bank_wr_en,
  output logic [9:0]   bank_wr_addr,
  output logic [109:0] bank_wr_data,
  output logic         bank_rd_en,
  output logic [9:0]   bank_rd_addr,
  input  logic [109:0] bank_rd_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // CLOCKS AND CONTROL
  logic core_rst_n_q;
  logic port_enable_q;
  logic dp_clk;
  logic dp_clear;
  logic dp_active;
  logic rx_gclk;
  logic rx_rst;
  logic rx_rst_n_sync;
  logic rx_gate_en;
  logic tx_gclk;
  logic tx_rst;
  logic tx_rst_n_sync;
  logic tx_en;
  logic tx_gate_en;

  port_clocking u_clocking (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .port_enable   (port_enable),
    .core_rst_n_q  (core_rst_n_q),
    .port_enable_q (port_enable_q),
    .dp_clk        (dp_clk),
    .dp_clear      (dp_clear),
    .dp_active     (dp_active),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_gclk       (rx_gclk),
    .rx_rst        (rx_rst),
    .rx_rst_n_sync (rx_rst_n_sync),
    .rx_gate_en    (rx_gate_en),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_gclk       (tx_gclk),
    .tx_rst        (tx_rst),
    .tx_rst_n_sync (tx_rst_n_sync),
    .tx_en         (tx_en),
    .tx_gate_en    (tx_gate_en),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // RECEIVE FIFO
  logic [WORD_BITS-1:0] rx_word;
  logic                 rx_valid;
  logic                 rx_restart;
  logic                 rx_running;

  port_rx_fifo u_rx_fifo (
    .rx_gclk    (rx_gclk),
    .rx_rst     (rx_rst),
    .rx_data    (rx_data),
    .dp_clk     (dp_clk),
    .core_rst_n (core_rst_n_q),
    .dp_clear   (dp_clear),
    .rx_word    (rx_word),
    .rx_valid   (rx_valid),
    .rx_restart (rx_restart),
    .rx_running (rx_running)
  );

  // LANE SPLIT
  logic [WORD_BITS-1:0] split;
  logic                 split_valid;

  lane_split u_split (
    .dp_clk      (dp_clk),
    .rx_word     (rx_word),
    .rx_valid    (rx_valid),
    .split       (split),
    .split_valid (split_valid)
  );

  // FRAME ALIGNERS
  logic [LANES-1:0][FRAME_POS_BITS-1:0] al_pos;
  logic [LANES-1:0]                     al_in_frame;
  logic [LANES-1:0][7:0]                al_llm;
  logic [LANES-1:0][7:0]                al_mfas;
  logic [LANES-1:0][1:0]                al_state;
  logic [LANES-1:0]                     al_loss;
  logic [LANES-1:0]                     al_marker_error;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_align u_align (
      .clk             (dp_clk),
      .clear           (dp_clear),
      .restart         (rx_restart),
      .scan_en         (scan_en),
      .group_in        (split[GROUP_BITS*i +: GROUP_BITS]),
      .al_pos          (al_pos[i]),
      .al_in_frame     (al_in_frame[i]),
      .al_llm          (al_llm[i]),
      .al_mfas         (al_mfas[i]),
      .al_state        (al_state[i]),
      .al_loss         (al_loss[i]),
      .al_marker_error (al_marker_error[i])
    );
  end

  // WRITE SIDE
  logic                   inject_arm;
  logic [4:0]             inject_lane;
  logic                   inject_done;
  logic [4:0]             slot;
  logic [LANES-1:0]       slot_onehot;
  logic [5:0]             round_words;
  logic [5:0]             round_ring;

  lane_gather u_gather (
    .dp_clk        (dp_clk),
    .dp_clear      (dp_clear),
    .core_clk      (core_clk),
    .port_enable_q (port_enable_q),
    .dp_active     (dp_active),
    .scan_en       (scan_en),
    .split         (split),
    .inject_arm    (inject_arm),
    .inject_lane   (inject_lane),
    .inject_done   (inject_done),
    .slot          (slot),
    .slot_onehot   (slot_onehot),
    .round_words   (round_words),
    .round_ring    (round_ring),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data)
  );

  // READ SIDE
  logic [LANES-1:0][DELAY_BITS-1:0] lane_delay;
  logic                             parity_error;
  logic [WORD_BITS-1:0]             sc_data;
  logic [LANES-1:0]                 sc_empty;
  logic [LANES-1:0]                 sc_tag;
  logic [LANES-1:0][2:0]            sc_tag_off;
  logic [LANES-1:0][7:0]            sc_llm;
  logic [LANES-1:0][7:0]            sc_mfas;

  lane_scatter u_scatter (
    .dp_clk        (dp_clk),
    .dp_clear      (dp_clear),
    .core_clk      (core_clk),
    .port_enable_q (port_enable_q),
    .dp_active     (dp_active),
    .scan_en       (scan_en),
    .slot          (slot),
    .slot_onehot   (slot_onehot),
    .round_words   (round_words),
    .round_ring    (round_ring),
    .lane_delay    (lane_delay),
    .al_pos        (al_pos),
    .al_in_frame   (al_in_frame),
    .al_llm        (al_llm),
    .al_mfas       (al_mfas),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .parity_error  (parity_error),
    .sc_data       (sc_data),
    .sc_empty      (sc_empty),
    .sc_tag        (sc_tag),
    .sc_tag_off    (sc_tag_off),
    .sc_llm        (sc_llm),
    .sc_mfas       (sc_mfas)
  );

  // CROSSBAR
  logic [LANES-1:0][4:0]  xbar_sel;
  logic [WORD_BITS-1:0]   xb_data;
  logic [LANES-1:0]       xb_empty;
  logic [LANES-1:0]       xb_tag;
  logic [LANES-1:0][2:0]  xb_tag_off;

  lane_xbar u_xbar (
    .clk        (dp_clk),
    .xbar_sel   (xbar_sel),
    .sc_data    (sc_data),
    .sc_empty   (sc_empty),
    .sc_tag     (sc_tag),
    .sc_tag_off (sc_tag_off),
    .xb_data    (xb_data),
    .xb_empty   (xb_empty),
    .xb_tag     (xb_tag),
    .xb_tag_off (xb_tag_off)
  );

  // MARKER REWRITER
  logic [EVENT_ENTRIES-1:0][31:0] event_table;
  logic [WORD_BITS-1:0]           rw_data;

  marker_rewrite #(
    .EVENT_ENTRIES (EVENT_ENTRIES)
  ) u_rewrite (
    .clk         (dp_clk),
    .clear       (dp_clear),
    .scan_en     (scan_en),
    .xb_data     (xb_data),
    .xb_tag      (xb_tag),
    .xb_tag_off  (xb_tag_off),
    .xbar_sel    (xbar_sel),
    .sc_llm      (sc_llm),
    .sc_mfas     (sc_mfas),
    .event_table (event_table),
    .rw_data     (rw_data)
  );

  // TRANSMIT FIFO
  logic tx_running;

  port_tx_fifo u_tx_fifo (
    .dp_clk     (dp_clk),
    .core_rst_n (core_rst_n_q),
    .dp_clear   (dp_clear),
    .rw_data    (rw_data),
    .core_clk   (core_clk),
    .tx_running (tx_running),
    .tx_gclk    (tx_gclk),
    .tx_rst     (tx_rst),
    .tx_en      (tx_en),
    .tx_data    (tx_data)
  );

  // REGISTERS
  port_regs #(
    .EVENT_ENTRIES (EVENT_ENTRIES)
  ) u_regs (
    .core_clk        (core_clk),
    .core_rst_n_q    (core_rst_n_q),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .rx_rst_n_sync   (rx_rst_n_sync),
    .tx_rst_n_sync   (tx_rst_n_sync),
    .rx_gate_en      (rx_gate_en),
    .tx_gate_en      (tx_gate_en),
    .port_enable_q   (port_enable_q),
    .dp_active       (dp_active),
    .rx_running      (rx_running),
    .tx_running      (tx_running),
    .parity_error    (parity_error),
    .inject_done     (inject_done),
    .al_in_frame     (al_in_frame),
    .al_state        (al_state),
    .al_llm          (al_llm),
    .al_mfas         (al_mfas),
    .al_loss         (al_loss),
    .al_marker_error (al_marker_error),
    .xbar_sel        (xbar_sel),
    .lane_delay      (lane_delay),
    .event_table     (event_table),
    .inject_arm      (inject_arm),
    .inject_lane     (inject_lane)
  );

  // SCAN
  assign scan_out = '0;

endmodule
