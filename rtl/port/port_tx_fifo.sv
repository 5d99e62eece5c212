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

  localparam int DEPTH = 8;
  localparam logic [2:0] LAST_CHANGE = 3'd3;  // start on the fourth pointer change
  localparam int PHYSICAL_LANES = LANES / 2;

  // INTERLEAVE
  logic [WORD_BITS-1:0] tx_word;

  for (genvar p = 0; p < PHYSICAL_LANES; p++) begin : g_physical
    for (genvar j = 0; j < GROUP_BITS; j++) begin : g_bit
      assign tx_word[10*p + 2*j] = rw_data[10*p + j];
      assign tx_word[10*p + 2*j + 1] = rw_data[10*p + 5 + j];
    end
  end

  // WRITE POINTER
  logic       writer_clear;
  logic [2:0] wptr;
  logic [2:0] wptr_next;
  logic [2:0] wgray;
  logic       wr_active;

  assign writer_clear = dp_clear | ~core_rst_n;
  assign wptr_next = wptr + 3'd1;

  always_ff @(posedge dp_clk) begin
    if (writer_clear) begin
      wptr <= '0;
      wgray <= '0;
      wr_active <= 1'b0;
    end else begin
      wptr <= wptr_next;
      wgray <= wptr_next ^ (wptr_next >> 1);
      wr_active <= 1'b1;
    end
  end

  // ENTRIES
  // As in the receive FIFO, the held entry 0 is not written while the writer is cleared, so a reader that is
  // still running before it sees wr_active fall reads only words in order.
  logic [WORD_BITS-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge dp_clk) begin
      if (!writer_clear && wptr == e) begin
        entry[e] <= tx_word;
      end
    end
  end

  // POINTER SYNCHRONIZERS
  logic [2:0] wgray_sync;
  logic       wr_active_sync;

  sync_2ff #(.WIDTH(3)) u_sync_wgray (
    .clk (tx_gclk),
    .d   (wgray),
    .q   (wgray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_active (
    .clk (tx_gclk),
    .d   (wr_active),
    .q   (wr_active_sync)
  );

  // READER START
  // The reader also idles while tx_en is low. The gate gives one edge after tx_en falls, and a restart
  // after enable must not trust synchronizer flops that were frozen while the gate was shut.
  logic       reader_clear;
  logic [2:0] wgray_last;
  logic [2:0] wptr_sync;
  logic       pointer_moved;
  logic [2:0] change_count;
  logic       running;
  logic [2:0] rptr;

  assign reader_clear = tx_rst | ~tx_en;
  assign wptr_sync[2] = wgray_sync[2];
  assign wptr_sync[1] = wgray_sync[2] ^ wgray_sync[1];
  assign wptr_sync[0] = wgray_sync[2] ^ wgray_sync[1] ^ wgray_sync[0];
  assign pointer_moved = wgray_sync != wgray_last;

  always_ff @(posedge tx_gclk) begin
    wgray_last <= wgray_sync;
  end

  always_ff @(posedge tx_gclk) begin
    if (reader_clear || !wr_active_sync) begin
      running <= 1'b0;
      change_count <= '0;
    end else if (!running && pointer_moved) begin
      change_count <= change_count + 3'd1;
      running <= change_count == LAST_CHANGE;
    end
  end

  always_ff @(posedge tx_gclk) begin
    if (running) begin
      rptr <= rptr + 3'd1;
    end else begin
      rptr <= wptr_sync - 3'd3;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge tx_gclk) begin
    tx_data <= (running && tx_en) ? entry[rptr] : '0;
  end

  // STATUS
  sync_2ff #(.WIDTH(1)) u_sync_running (
    .clk (core_clk),
    .d   (running),
    .q   (tx_running)
  );

endmodule
