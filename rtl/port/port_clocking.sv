// Clock gates, reset and enable synchronizers of one port partition.
module port_clocking
  import arda_pkg::*;
(
  // CORE
  input  logic core_clk,            // free partition clock
  input  logic core_rst_n,
  input  logic port_enable,
  output logic core_rst_n_q,
  output logic port_enable_q,
  output logic dp_clk,
  output logic dp_clear,
  output logic dp_active,           // dp_clk delivered the edge that started this cycle

  // RECEIVE
  input  logic rx_clk,
  input  logic rx_rst_n,
  output logic rx_gclk,
  output logic rx_rst,
  output logic rx_rst_n_sync,
  output logic rx_gate_en,

  // TRANSMIT
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic tx_gclk,
  output logic tx_rst,
  output logic tx_rst_n_sync,
  output logic tx_en,
  output logic tx_gate_en,

  // TEST
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en
);

  localparam int RESET_OPEN  = 8;    // gate cycles granted to a held reset
  localparam int CLEAR_CYCLES = 4;

  // BOUNDARY REGISTERS
  always_ff @(posedge core_clk) begin
    core_rst_n_q  <= core_rst_n;
    port_enable_q <= port_enable;
  end

  // CORE HOLD
  logic       core_rst;
  logic [4:0] core_release_count;
  logic       core_hold;
  logic       dp_gate_en;

  assign core_rst = !core_rst_n_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_release_count <= '0;
    end else if (core_release_count != 5'(K_CYCLES)) begin
      core_release_count <= core_release_count + 5'd1;
    end
  end

  assign core_hold = core_rst || core_release_count != 5'(K_CYCLES);

  // DATAPATH GATE
  always_ff @(posedge core_clk) begin
    dp_gate_en <= port_enable_q | core_hold;
    dp_active  <= dp_gate_en;
  end

  clock_gate u_dp_gate (
    .clk         (core_clk),
    .enable      (dp_gate_en),
    .test_enable (scan_en),
    .gated_clk   (dp_clk)
  );

  // DATAPATH CLEAR
  // The gate opens one cycle after port_enable_q rises, so the registered clear lines up with the first
  // four edges of dp_clk.
  logic       enable_seen;
  logic       enable_rise;
  logic [1:0] clear_count;

  assign enable_rise = port_enable_q && !enable_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_seen <= 1'b0;
      clear_count <= '0;
    end else begin
      enable_seen <= port_enable_q;
      if (enable_rise) begin
        clear_count <= 2'(CLEAR_CYCLES - 1);
      end else if (clear_count != 2'd0) begin
        clear_count <= clear_count - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    dp_clear <= core_rst || enable_rise || clear_count != 2'd0;
  end

  // RECEIVE CLOCK
  logic       rx_root;
  logic       rx_en;
  logic       rx_core_rst_n;
  logic       rx_core_rst;           // core reset seen on the receive side
  logic [3:0] rx_reset_count;
  logic [4:0] rx_release_count;

  clock_mux u_rx_mux (
    .clk0    (rx_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (rx_root)
  );

  reset_sync u_rx_reset (
    .clk       (rx_root),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_rst_n_sync)
  );

  sync_2ff #(.WIDTH(1)) u_rx_enable (
    .clk (rx_root),
    .d   (port_enable_q),
    .q   (rx_en)
  );

  // The core reset opens the gate and restarts the held-reset window, because the window counter has no
  // known value at power-up and a receive reset held from then on could otherwise leave the gate shut.
  sync_2ff #(.WIDTH(1)) u_rx_core_reset (
    .clk (rx_root),
    .d   (core_rst_n_q),
    .q   (rx_core_rst_n)
  );

  assign rx_core_rst = !rx_core_rst_n;

  assign rx_rst = !rx_rst_n_sync;

  always_ff @(posedge rx_root) begin
    if (!rx_rst || rx_core_rst) begin
      rx_reset_count <= '0;
    end else if (rx_reset_count != 4'(RESET_OPEN)) begin
      rx_reset_count <= rx_reset_count + 4'd1;
    end
  end

  always_ff @(posedge rx_root) begin
    if (rx_rst) begin
      rx_release_count <= '0;
    end else if (rx_release_count != 5'(K_CYCLES)) begin
      rx_release_count <= rx_release_count + 5'd1;
    end
  end

  always_ff @(posedge rx_root) begin
    rx_gate_en <= rx_en
                  || rx_core_rst
                  || (rx_rst && rx_reset_count != 4'(RESET_OPEN))
                  || (!rx_rst && rx_release_count != 5'(K_CYCLES));
  end

  clock_gate u_rx_gate (
    .clk         (rx_root),
    .enable      (rx_gate_en),
    .test_enable (scan_en),
    .gated_clk   (rx_gclk)
  );

  // TRANSMIT CLOCK
  logic       tx_root;
  logic       tx_en_delayed;
  logic       tx_core_rst_n;
  logic       tx_core_rst;           // core reset seen on the transmit side
  logic [3:0] tx_reset_count;
  logic [4:0] tx_release_count;

  clock_mux u_tx_mux (
    .clk0    (tx_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (tx_root)
  );

  reset_sync u_tx_reset (
    .clk       (tx_root),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_rst_n_sync)
  );

  sync_2ff #(.WIDTH(1)) u_tx_enable (
    .clk (tx_root),
    .d   (port_enable_q),
    .q   (tx_en)
  );

  sync_2ff #(.WIDTH(1)) u_tx_core_reset (
    .clk (tx_root),
    .d   (core_rst_n_q),
    .q   (tx_core_rst_n)
  );

  assign tx_core_rst = !tx_core_rst_n;

  assign tx_rst = !tx_rst_n_sync;

  always_ff @(posedge tx_root) begin
    tx_en_delayed <= tx_en;
  end

  always_ff @(posedge tx_root) begin
    if (!tx_rst || tx_core_rst) begin
      tx_reset_count <= '0;
    end else if (tx_reset_count != 4'(RESET_OPEN)) begin
      tx_reset_count <= tx_reset_count + 4'd1;
    end
  end

  always_ff @(posedge tx_root) begin
    if (tx_rst) begin
      tx_release_count <= '0;
    end else if (tx_release_count != 5'(K_CYCLES)) begin
      tx_release_count <= tx_release_count + 5'd1;
    end
  end

  // The extra cycle after tx_en falls lets the output register load its zero.
  always_ff @(posedge tx_root) begin
    tx_gate_en <= tx_en
                  || tx_en_delayed
                  || tx_core_rst
                  || (tx_rst && tx_reset_count != 4'(RESET_OPEN))
                  || (!tx_rst && tx_release_count != 5'(K_CYCLES));
  end

  clock_gate u_tx_gate (
    .clk         (tx_root),
    .enable      (tx_gate_en),
    .test_enable (scan_en),
    .gated_clk   (tx_gclk)
  );

endmodule
