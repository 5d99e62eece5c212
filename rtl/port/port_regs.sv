// Port register file on the free partition clock.
module port_regs
  import arda_pkg::*;
#(
  parameter int EVENT_ENTRIES = 16
) (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n_q,

  // REGISTER BUS
  input  logic                                 cfg_req,
  input  logic                                 cfg_write,
  input  logic [9:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  // STATUS FROM OTHER CLOCK DOMAINS
  input  logic                                 rx_rst_n_sync,
  input  logic                                 tx_rst_n_sync,
  input  logic                                 rx_gate_en,
  input  logic                                 tx_gate_en,

  // STATUS FROM THE CORE SIDE
  input  logic                                 port_enable_q,
  input  logic                                 dp_active,
  input  logic                                 rx_running,
  input  logic                                 tx_running,
  input  logic                                 parity_error,
  input  logic                                 inject_done,
  input  logic [LANES-1:0]                     al_in_frame,
  input  logic [LANES-1:0][1:0]                al_state,
  input  logic [LANES-1:0][7:0]                al_llm,
  input  logic [LANES-1:0][7:0]                al_mfas,
  input  logic [LANES-1:0]                     al_loss,
  input  logic [LANES-1:0]                     al_marker_error,

  // SETTINGS
  output logic [LANES-1:0][4:0]                xbar_sel,
  output logic [LANES-1:0][DELAY_BITS-1:0]     lane_delay,
  output logic [EVENT_ENTRIES-1:0][31:0]       event_table,
  output logic                                 inject_arm,
  output logic [4:0]                           inject_lane
);

  // WORD ADDRESSES
  localparam int ADDR_STATUS  = 'h000 / 4;
  localparam int ADDR_PARITY  = 'h004 / 4;
  localparam int ADDR_INJECT  = 'h008 / 4;
  localparam int ADDR_ALIGN   = 'h00C / 4;
  localparam int ADDR_LOSS    = 'h010 / 4;
  localparam int ADDR_MARKER  = 'h014 / 4;
  localparam int ADDR_LANE    = 'h040 / 4;
  localparam int ADDR_XBAR    = 'h100 / 4;
  localparam int ADDR_DELAY   = 'h200 / 4;
  localparam int ADDR_EVENT   = 'h400 / 4;

  // Only the defined event fields are stored.
  localparam logic [31:0] EVENT_FIELDS = 32'h9FF8_FFFF;

  logic core_rst;

  assign core_rst = !core_rst_n_q;

  // BOUNDARY REGISTERS
  logic        req_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // STATUS SYNCHRONIZERS
  logic [3:0] other_status;

  sync_2ff #(.WIDTH(4)) u_status_sync (
    .clk (core_clk),
    .d   ({tx_gate_en, rx_gate_en, tx_rst_n_sync, rx_rst_n_sync}),
    .q   (other_status)
  );

  // WRITE STROBES
  logic write_access;
  logic read_access;

  assign write_access = req_q && write_q;
  assign read_access  = req_q && !write_q;

  // PARITY COUNTER
  // A write clears the count, and an error in the same cycle is counted after the clear.
  logic [15:0] parity_count;
  logic [15:0] parity_base;

  assign parity_base = (write_access && addr_q == 10'(ADDR_PARITY)) ? 16'd0 : parity_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      parity_count <= '0;
    end else if (parity_error && parity_base != 16'hFFFF) begin
      parity_count <= parity_base + 16'd1;
    end else begin
      parity_count <= parity_base;
    end
  end

  // PARITY INJECTION
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inject_arm  <= 1'b0;
      inject_lane <= '0;
    end else if (write_access && addr_q == 10'(ADDR_INJECT)) begin
      inject_arm  <= wdata_q[8];
      inject_lane <= wdata_q[4:0];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // STICKY LANE FLAGS
  // The aligner pulses come from dp_clk flops, which hold their value while the gate is shut, so they
  // count only in cycles that dp_clk actually started.
  logic [LANES-1:0] loss_status;
  logic [LANES-1:0] marker_status;
  logic [LANES-1:0] loss_clear;
  logic [LANES-1:0] marker_clear;

  assign loss_clear   = (write_access && addr_q == 10'(ADDR_LOSS)) ? wdata_q[LANES-1:0] : '0;
  assign marker_clear = (write_access && addr_q == 10'(ADDR_MARKER)) ? wdata_q[LANES-1:0] : '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      loss_status   <= '0;
      marker_status <= '0;
    end else begin
      loss_status   <= (loss_status & ~loss_clear) | (al_loss & {LANES{dp_active}});
      marker_status <= (marker_status & ~marker_clear) | (al_marker_error & {LANES{dp_active}});
    end
  end

  // LANE SETTINGS
  logic [DELAY_BITS-1:0] delay_write;

  assign delay_write = (wdata_q[DELAY_BITS-1:0] > DELAY_BITS'(MAX_DELAY))
                     ? DELAY_BITS'(MAX_DELAY)
                     : wdata_q[DELAY_BITS-1:0];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (core_rst) begin
        xbar_sel[i]   <= 5'(i);
        lane_delay[i] <= '0;
      end else begin
        if (write_access && addr_q == 10'(ADDR_XBAR + i)) begin
          xbar_sel[i] <= wdata_q[4:0];
        end
        if (write_access && addr_q == 10'(ADDR_DELAY + i)) begin
          lane_delay[i] <= delay_write;
        end
      end
    end
  end

  // EVENT TABLE
  always_ff @(posedge core_clk) begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      if (core_rst) begin
        event_table[e] <= '0;
      end else if (write_access && addr_q == 10'(ADDR_EVENT + e)) begin
        event_table[e] <= wdata_q & EVENT_FIELDS;
      end
    end
  end

  // RECEIVE READER STATUS
  // The receive reader is a dp_clk flop and keeps its last state while the gate is shut, so it counts as
  // running only on an enabled port and after a delivered dp_clk edge.
  logic rx_reader_running;

  assign rx_reader_running = rx_running && port_enable_q && dp_active;

  // READ MUX
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (addr_q)
      10'(ADDR_STATUS): begin
        read_word[0] = !other_status[0];
        read_word[1] = !other_status[1];
        read_word[2] = port_enable_q;
        read_word[3] = rx_reader_running;
        read_word[4] = tx_running;
        read_word[5] = other_status[2];
        read_word[6] = other_status[3];
      end
      10'(ADDR_PARITY): begin
        read_word[15:0] = parity_count;
      end
      10'(ADDR_INJECT): begin
        read_word[8]   = inject_arm;
        read_word[4:0] = inject_lane;
      end
      10'(ADDR_ALIGN): begin
        read_word[LANES-1:0] = al_in_frame;
      end
      10'(ADDR_LOSS): begin
        read_word[LANES-1:0] = loss_status;
      end
      10'(ADDR_MARKER): begin
        read_word[LANES-1:0] = marker_status;
      end
      default: begin
        read_word = '0;
      end
    endcase
    for (int i = 0; i < LANES; i++) begin
      if (addr_q == 10'(ADDR_LANE + i)) begin
        read_word = {8'd0, al_mfas[i], al_llm[i], 6'd0, al_state[i]};
      end
      if (addr_q == 10'(ADDR_XBAR + i)) begin
        read_word = {27'd0, xbar_sel[i]};
      end
      if (addr_q == 10'(ADDR_DELAY + i)) begin
        read_word = {19'd0, lane_delay[i]};
      end
    end
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      if (addr_q == 10'(ADDR_EVENT + e)) begin
        read_word = event_table[e];
      end
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= req_q;
      cfg_rdata <= read_access ? read_word : 32'd0;
    end
  end

endmodule
