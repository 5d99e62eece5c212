// Receive capture and mesochronous FIFO into the core clock.
module port_rx_fifo
  import arda_pkg::*;
(
  // RECEIVE SIDE
  input  logic                 rx_gclk,      // gated receive clock
  input  logic                 rx_rst,       // synchronized, active high
  input  logic [WORD_BITS-1:0] rx_data,

  // CORE SIDE
  input  logic                 dp_clk,
  input  logic                 core_rst_n,
  input  logic                 dp_clear,
  output logic [WORD_BITS-1:0] rx_word,
  output logic                 rx_valid,
  output logic                 rx_restart,   // one-cycle pulse
  output logic                 rx_running
);

  assign rx_word = '0;
  assign rx_valid = 1'b0;
  assign rx_restart = 1'b0;
  assign rx_running = 1'b0;

endmodule
