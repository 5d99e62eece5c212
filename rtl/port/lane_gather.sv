// Packs every lane into 100-bit words and schedules one bank write per cycle.
module lane_gather
  import arda_pkg::*;
(
  input  logic                 dp_clk,
  input  logic                 dp_clear,
  input  logic                 core_clk,       // free partition clock
  input  logic                 port_enable_q,
  input  logic                 dp_active,      // dp_clk delivered the edge that started this cycle
  input  logic                 scan_en,

  // LANE GROUPS
  input  logic [WORD_BITS-1:0] split,

  // PARITY INJECTION
  input  logic                 inject_arm,
  input  logic [4:0]           inject_lane,
  output logic                 inject_done,    // one-cycle pulse, core_clk

  // SCHEDULE TO THE READ SIDE
  output logic [4:0]           slot,
  output logic [LANES-1:0]     slot_onehot,
  output logic [5:0]           round_words,    // words each lane held at the start of this round
  output logic [5:0]           round_ring,     // ring index written in this round

  // BANK WRITE
  output logic                 bank_wr_en,     // core_clk
  output logic [9:0]           bank_wr_addr,
  output logic [BANK_BITS-1:0] bank_wr_data
);

  localparam int GROUPS = WORD_BITS / GROUP_BITS;
  localparam logic [5:0] FILL_LIMIT = 6'd63;

  // SLOT COUNTER
  logic             round_end;

  assign round_end = slot == 5'(SLOTS - 1);

  always_ff @(posedge dp_clk) begin
    if (dp_clear) begin
      slot <= '0;
      slot_onehot <= LANES'(1);
      round_words <= '0;
      round_ring <= '0;
    end else begin
      slot <= round_end ? '0 : slot + 5'd1;
      slot_onehot <= {slot_onehot[LANES-2:0], slot_onehot[LANES-1]};
      if (round_end) begin
        round_words <= (round_words == FILL_LIMIT) ? FILL_LIMIT : round_words + 6'd1;
        round_ring <= (round_ring == 6'(RING_WORDS - 1)) ? '0 : round_ring + 6'd1;
      end
    end
  end

  // GATHER BUFFERS
  // Group c of lane i is written in slot (i + c) mod 20, so lane i is complete in slot i.
  // The clear writes zeros into every group, so the first word after a clear carries no stale bits.
  // Each slot clocks its twenty groups through a gate of its own instead of a hold multiplexer.
  // The buffers hold the complement of the lane bits, because the kit's flops give only the
  // inverted output and the write mux then reads it directly.
  logic [LANES-1:0]     group_enable;
  logic [LANES-1:0]     group_clk;
  logic [WORD_BITS-1:0] split_clean_n;
  logic [LANES-1:0][WORD_BITS-1:0] buffer_n;    // complement of the gathered bits

  assign group_enable = slot_onehot | {LANES{dp_clear}};
  assign split_clean_n = ~split | {WORD_BITS{dp_clear}};

  for (genvar k = 0; k < LANES; k++) begin : g_slot
    clock_gate u_group_gate (
      .clk         (dp_clk),
      .enable      (group_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[k])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    for (genvar c = 0; c < GROUPS; c++) begin : g_group
      always_ff @(posedge group_clk[(i + c) % LANES]) begin
        buffer_n[i][GROUP_BITS*c +: GROUP_BITS] <= split_clean_n[GROUP_BITS*i +: GROUP_BITS];
      end
    end
  end

  // WRITE MUX
  logic [WORD_BITS-1:0] write_word;

  always_comb begin
    write_word = '0;
    for (int i = 0; i < LANES; i++) begin
      write_word = write_word | (~buffer_n[i] & {WORD_BITS{slot_onehot[i]}});
    end
  end

  // BANK AND RING BASE OF THE SLOT LANE
  logic [1:0] slot_bank;
  logic [2:0] slot_member;
  logic [7:0] slot_base;

  always_comb begin
    if (slot >= 5'd15) begin
      slot_bank = 2'd3;
    end else if (slot >= 5'd10) begin
      slot_bank = 2'd2;
    end else if (slot >= 5'd5) begin
      slot_bank = 2'd1;
    end else begin
      slot_bank = 2'd0;
    end
  end

  assign slot_member = 3'(slot - 5'd5 * 5'(slot_bank));
  assign slot_base = 8'(slot_member) * 8'(RING_WORDS);

  // STAGE W1
  logic                 w1_valid;
  logic [4:0]           w1_lane;
  logic [1:0]           w1_bank;
  logic [7:0]           w1_base;
  logic [5:0]           w1_ring;
  logic [WORD_BITS-1:0] w1_data_n;    // complement of the write word

  always_ff @(posedge dp_clk) begin
    w1_valid <= ~dp_clear;
    w1_lane <= slot;
    w1_bank <= slot_bank;
    w1_base <= slot_base;
    w1_ring <= round_ring;
    w1_data_n <= ~write_word;
  end

  // PARITY AND INJECTION
  logic [PARITY_BITS-1:0] parity;
  logic                   inject_hit;

  always_comb begin
    for (int g = 0; g < PARITY_BITS; g++) begin
      parity[g] = ^(~w1_data_n[10*g +: 10]);
    end
  end

  assign inject_hit = w1_valid && inject_arm && (w1_lane == inject_lane);

  // STAGE W2
  always_ff @(posedge dp_clk) begin
    bank_wr_addr <= {w1_bank, w1_base + 8'(w1_ring)};
    bank_wr_data <= {parity[PARITY_BITS-1:1], parity[0] ^ inject_hit, ~w1_data_n};
  end

  // Both flops run on the free clock, so they fall with port_enable_q even when dp_clk has stopped.
  // W1 keeps the state of the last disable until the first cleared edge, two cycles after port_enable_q
  // rises, so they also wait for dp_active.
  logic w1_live;

  assign w1_live = port_enable_q && dp_active;

  always_ff @(posedge core_clk) begin
    bank_wr_en <= w1_live && w1_valid;
    inject_done <= w1_live && inject_hit;
  end

endmodule
