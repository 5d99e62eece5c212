// Interleave onto the transmit lanes and mesochronous FIFO into the transmit clock.
module port_tx_fifo
  import arda_pkg::*;
(
  // CORE SIDE
  input  logic                 dp_clk,
  input  logic                 core_rst_n,
  input  logic                 dp_clear,
  input  logic [WORD_BITS-1:0] rw_data,      // lane j at [5j+4:5j]
  input  logic                 core_clk,     // free partition clock
  output logic                 tx_running,   // synchronized to core_clk

  // TRANSMIT SIDE
  input  logic                 tx_gclk,      // gated transmit clock
  input  logic                 tx_rst,       // synchronized, active high
  input  logic                 tx_en,        // port enable synchronized to the transmit clock
  output logic [WORD_BITS-1:0] tx_data
);

  assign tx_running = 1'b0;
  assign tx_data = '0;

endmodule
