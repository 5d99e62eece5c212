// Core clock root with the test mux, regional gates, port sequencers and core reset.
module clock_root
  import arda_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,          // raw pin
  input  logic             scan_clk,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [PORTS-1:0] port_enable_target,  // PORT_ENABLE register
  input  logic [PORTS-1:0] clock_request,
  input  logic             hub_busy,
  output logic             free_clk,
  output logic [PORTS-1:0] port_clk,
  output logic [PORTS-1:0] bank_clk,
  output logic             top_clk,
  output logic             hub_rst_n,
  output logic [PORTS-1:0] bank_rst_n,
  output logic [PORTS-1:0] port_rst_n,
  output logic [PORTS-1:0] port_enable,
  output logic [PORTS-1:0] gates_open
);

  typedef enum logic [1:0] {
    SEQ_OFF     = 2'd0,
    SEQ_OPENING = 2'd1,
    SEQ_ON      = 2'd2,
    SEQ_CLOSING = 2'd3
  } seq_state_t;

  logic                   root_clk;
  logic                   rst_sync_n;
  logic [1:0]             rst_stage_n;
  logic                   reset_active;
  logic [4:0]             hold_count;
  logic                   core_reset_hold;
  seq_state_t [PORTS-1:0] seq_state;
  logic [PORTS-1:0][3:0]  seq_count;
  logic [PORTS-1:0]       seq_gate_open;
  logic [PORTS-1:0]       port_gate_enable;   // drives u_g_port pins
  logic [PORTS-1:0]       bank_gate_enable;   // drives u_g_bank pins
  logic                   top_gate_enable;    // drives u_g_top pin

  // TEST CLOCK MUX
  clock_mux u_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (root_clk)
  );

  assign free_clk = root_clk;

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk       (root_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_sync_n)
  );

  // Third stage repeated per destination
  always_ff @(posedge root_clk) begin
    rst_stage_n[0] <= rst_sync_n;
    rst_stage_n[1] <= rst_stage_n[0];
    hub_rst_n      <= rst_stage_n[1];
    bank_rst_n     <= {PORTS{rst_stage_n[1]}};
    port_rst_n     <= {PORTS{rst_stage_n[1]}};
  end

  assign reset_active = ~(rst_sync_n & rst_stage_n[0] & rst_stage_n[1] & hub_rst_n);

  // RESET HOLD
  always_ff @(posedge root_clk) begin
    if (reset_active) begin
      hold_count <= '0;
    end else if (hold_count != 5'(K_CYCLES)) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  assign core_reset_hold = reset_active | (hold_count != 5'(K_CYCLES));

  // PORT SEQUENCERS
  for (genvar n = 0; n < PORTS; n++) begin : g_seq
    always_ff @(posedge root_clk) begin
      if (reset_active) begin
        seq_state[n]     <= SEQ_OFF;
        seq_count[n]     <= '0;
        seq_gate_open[n] <= 1'b0;
        port_enable[n]   <= 1'b0;
      end else begin
        case (seq_state[n])
          SEQ_OFF: begin
            if (port_enable_target[n]) begin
              seq_state[n]     <= SEQ_OPENING;
              seq_gate_open[n] <= 1'b1;
            end
          end
          SEQ_OPENING: begin
            if (seq_count[n] == 4'(K_CYCLES - 1)) begin
              seq_state[n]   <= SEQ_ON;
              seq_count[n]   <= '0;
              port_enable[n] <= 1'b1;
            end else begin
              seq_count[n] <= seq_count[n] + 4'd1;
            end
          end
          SEQ_ON: begin
            if (!port_enable_target[n]) begin
              seq_state[n]   <= SEQ_CLOSING;
              port_enable[n] <= 1'b0;
            end
          end
          SEQ_CLOSING: begin
            if (seq_count[n] == 4'(K_CYCLES - 1)) begin
              seq_state[n]     <= SEQ_OFF;
              seq_count[n]     <= '0;
              seq_gate_open[n] <= 1'b0;
            end else begin
              seq_count[n] <= seq_count[n] + 4'd1;
            end
          end
          default: begin
            seq_state[n] <= SEQ_OFF;
          end
        endcase
      end
    end
  end

  // GATE ENABLE REGISTERS
  // The full OR is taken ahead of each register, because the enable path to the gate has no time for logic.
  always_ff @(posedge root_clk) begin
    port_gate_enable <= seq_gate_open | clock_request | {PORTS{core_reset_hold}};
    bank_gate_enable <= seq_gate_open | clock_request | {PORTS{core_reset_hold}};
    top_gate_enable  <= hub_busy | core_reset_hold;
  end

  assign gates_open = port_gate_enable;

  // REGIONAL GATES
  clock_gate u_g_port0 (
    .clk         (root_clk),
    .enable      (port_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  clock_gate u_g_port1 (
    .clk         (root_clk),
    .enable      (port_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  clock_gate u_g_port2 (
    .clk         (root_clk),
    .enable      (port_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[2])
  );

  clock_gate u_g_port3 (
    .clk         (root_clk),
    .enable      (port_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[3])
  );

  clock_gate u_g_port4 (
    .clk         (root_clk),
    .enable      (port_gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[4])
  );

  clock_gate u_g_port5 (
    .clk         (root_clk),
    .enable      (port_gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[5])
  );

  clock_gate u_g_port6 (
    .clk         (root_clk),
    .enable      (port_gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[6])
  );

  clock_gate u_g_port7 (
    .clk         (root_clk),
    .enable      (port_gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[7])
  );

  clock_gate u_g_bank0 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_g_bank1 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  clock_gate u_g_bank2 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  clock_gate u_g_bank3 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  clock_gate u_g_bank4 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[4])
  );

  clock_gate u_g_bank5 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[5])
  );

  clock_gate u_g_bank6 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[6])
  );

  clock_gate u_g_bank7 (
    .clk         (root_clk),
    .enable      (bank_gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[7])
  );

  clock_gate u_g_top (
    .clk         (root_clk),
    .enable      (top_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

endmodule
