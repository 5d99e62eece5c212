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

  localparam int DEPTH = 8;
  localparam logic [2:0] LAST_CHANGE = 3'd3;  // start on the fourth pointer change

  // FALLING EDGE CAPTURE
  logic [WORD_BITS-1:0] rx_capture;

  always_ff @(negedge rx_gclk) begin
    rx_capture <= rx_data;
  end

  // WRITE POINTER
  logic [2:0] wptr;
  logic [2:0] wptr_next;
  logic [2:0] wgray;
  logic       wr_active;

  assign wptr_next = wptr + 3'd1;

  always_ff @(posedge rx_gclk) begin
    if (rx_rst) begin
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
  // No entry is written in reset. With wptr held at 0, entry 0 would take a new group every cycle, and the
  // reader, which runs on until it sees wr_active fall, could pass that group five cycles early.
  logic [WORD_BITS-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge rx_gclk) begin
      if (!rx_rst && wptr == e) begin
        entry[e] <= rx_capture;
      end
    end
  end

  // POINTER SYNCHRONIZERS
  logic [2:0] wgray_sync;
  logic       wr_active_sync;

  sync_2ff #(.WIDTH(3)) u_sync_wgray (
    .clk (dp_clk),
    .d   (wgray),
    .q   (wgray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_sync_active (
    .clk (dp_clk),
    .d   (wr_active),
    .q   (wr_active_sync)
  );

  // READER START
  logic       reader_clear;
  logic [2:0] wgray_last;
  logic [2:0] wptr_sync;
  logic       pointer_moved;
  logic [2:0] change_count;
  logic       running;
  logic [2:0] rptr;

  assign reader_clear = dp_clear | ~core_rst_n;
  assign wptr_sync[2] = wgray_sync[2];
  assign wptr_sync[1] = wgray_sync[2] ^ wgray_sync[1];
  assign wptr_sync[0] = wgray_sync[2] ^ wgray_sync[1] ^ wgray_sync[0];
  assign pointer_moved = wgray_sync != wgray_last;

  always_ff @(posedge dp_clk) begin
    wgray_last <= wgray_sync;
  end

  always_ff @(posedge dp_clk) begin
    if (reader_clear || !wr_active_sync) begin
      running <= 1'b0;
      change_count <= '0;
    end else if (!running && pointer_moved) begin
      change_count <= change_count + 3'd1;
      running <= change_count == LAST_CHANGE;
    end
  end

  // The pointer is loaded on every idle cycle, so the start cycle takes the current synchronized value.
  always_ff @(posedge dp_clk) begin
    if (running) begin
      rptr <= rptr + 3'd1;
    end else begin
      rptr <= wptr_sync - 3'd3;
    end
  end

  // STAGE A
  always_ff @(posedge dp_clk) begin
    rx_word <= running ? entry[rptr] : '0;
    rx_valid <= running;
  end

  always_ff @(posedge dp_clk) begin
    rx_restart <= running && !wr_active_sync && !reader_clear;
  end

  assign rx_running = running;

endmodule
