// Reads every lane back from the banks, applies its delay and emits five bits a cycle.
module lane_scatter
  import arda_pkg::*;
(
  input  logic                                 dp_clk,
  input  logic                                 dp_clear,
  input  logic                                 core_clk,        // free partition clock
  input  logic                                 port_enable_q,
  input  logic                                 dp_active,       // dp_clk delivered the edge that started this cycle
  input  logic                                 scan_en,

  // SCHEDULE FROM THE WRITE SIDE
  input  logic [4:0]                           slot,
  input  logic [LANES-1:0]                     slot_onehot,
  input  logic [5:0]                           round_words,
  input  logic [5:0]                           round_ring,

  // LANE SETTINGS AND FRAME POSITION
  input  logic [LANES-1:0][DELAY_BITS-1:0]     lane_delay,      // DELAY[i], at most 4800
  input  logic [LANES-1:0][FRAME_POS_BITS-1:0] al_pos,
  input  logic [LANES-1:0]                     al_in_frame,
  input  logic [LANES-1:0][7:0]                al_llm,
  input  logic [LANES-1:0][7:0]                al_mfas,

  // BANK READ
  output logic                                 bank_rd_en,      // core_clk
  output logic [9:0]                           bank_rd_addr,
  input  logic [BANK_BITS-1:0]                 bank_rd_data,
  output logic                                 parity_error,    // one-cycle pulse, core_clk

  // LANE OUTPUT
  output logic [WORD_BITS-1:0]                 sc_data,         // lane r at [5r+4:5r]
  output logic [LANES-1:0]                     sc_empty,
  output logic [LANES-1:0]                     sc_tag,
  output logic [LANES-1:0][2:0]                sc_tag_off,
  output logic [LANES-1:0][7:0]                sc_llm,
  output logic [LANES-1:0][7:0]                sc_mfas
);

  localparam logic [5:0]  FILL_LIMIT = 6'd63;
  localparam logic [5:0]  LAST_RING = 6'(RING_WORDS - 1);
  localparam int          BANK_STAGES = 5;       // address register to read data register
  // A tagged group is emitted in the cycle after al_pos lies in [delay + 181, delay + 185].
  localparam logic [12:0] TAG_LEAD = 13'd181;

  // LANE PICK
  // Lane r is read in slot (r + 10) mod 20, and its read is prepared from slot (r + 5) mod 20 on.
  // By then the lane has made its write of this round, and it makes no other before the read.
  logic       pick_written;
  logic [4:0] pick_lane;
  logic [5:0] pick_count;
  logic [5:0] pick_ring;
  logic [LANES-1:0][5:0] last_words;

  assign pick_written = slot >= 5'd5;
  assign pick_lane = pick_written ? slot - 5'd5 : slot + 5'd15;
  assign pick_count = (pick_written && round_words != FILL_LIMIT) ? round_words + 6'd1 : round_words;
  assign pick_ring = pick_written ? round_ring : ((round_ring == '0) ? LAST_RING : round_ring - 6'd1);

  logic [12:0] pick_delay;
  logic [5:0]  pick_last;

  always_comb begin
    pick_delay = '0;
    pick_last = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick_lane == 5'(l)) begin
        pick_delay = lane_delay[l];
        pick_last = last_words[l];
      end
    end
  end

  // STAGE X1
  logic              x1_valid;
  logic [4:0]        x1_lane;
  logic [12:0]       x1_delay;
  logic [5:0]        x1_last;
  logic [5:0]        x1_count;
  logic [5:0]        x1_ring;

  always_ff @(posedge dp_clk) begin
    x1_valid <= ~dp_clear;
    x1_lane <= pick_lane;
    x1_delay <= pick_delay;
    x1_last <= pick_last;
    x1_count <= pick_count;
    x1_ring <= pick_ring;
  end

  // STAGE X2, WORDS 32 AND 16
  logic        step_3200;
  logic [12:0] rest_3200;
  logic        step_1600;
  logic [10:0] rest_1600;

  assign step_3200 = x1_delay >= 13'd3200;
  assign rest_3200 = step_3200 ? x1_delay - 13'd3200 : x1_delay;
  assign step_1600 = rest_3200 >= 13'd1600;
  assign rest_1600 = 11'(step_1600 ? rest_3200 - 13'd1600 : rest_3200);

  logic        x2_valid;
  logic [4:0]  x2_lane;
  logic [5:0]  x2_last;
  logic [5:0]  x2_count;
  logic [5:0]  x2_ring;
  logic [12:0] x2_window;
  logic [1:0]  x2_words;
  logic [10:0] x2_rest;

  always_ff @(posedge dp_clk) begin
    x2_valid <= x1_valid && !dp_clear;
    x2_lane <= x1_lane;
    x2_last <= x1_last;
    x2_count <= x1_count;
    x2_ring <= x1_ring;
    x2_window <= x1_delay + TAG_LEAD;
    x2_words <= {step_3200, step_1600};
    x2_rest <= rest_1600;
  end

  // STAGE X3, WORDS 8 AND 4
  logic        step_800;
  logic [10:0] rest_800;
  logic        step_400;
  logic [8:0]  rest_400;

  assign step_800 = x2_rest >= 11'd800;
  assign rest_800 = step_800 ? x2_rest - 11'd800 : x2_rest;
  assign step_400 = rest_800 >= 11'd400;
  assign rest_400 = 9'(step_400 ? rest_800 - 11'd400 : rest_800);

  logic        x3_valid;
  logic [4:0]  x3_lane;
  logic [5:0]  x3_last;
  logic [5:0]  x3_count;
  logic [5:0]  x3_ring;
  logic [12:0] x3_window;
  logic [3:0]  x3_words;
  logic [8:0]  x3_rest;

  always_ff @(posedge dp_clk) begin
    x3_valid <= x2_valid && !dp_clear;
    x3_lane <= x2_lane;
    x3_last <= x2_last;
    x3_count <= x2_count;
    x3_ring <= x2_ring;
    x3_window <= x2_window;
    x3_words <= {x2_words, step_800, step_400};
    x3_rest <= rest_400;
  end

  // STAGE X4, WORDS 2 AND 1
  logic       step_200;
  logic [8:0] rest_200;
  logic       step_100;
  logic [6:0] rest_100;

  assign step_200 = x3_rest >= 9'd200;
  assign rest_200 = step_200 ? x3_rest - 9'd200 : x3_rest;
  assign step_100 = rest_200 >= 9'd100;
  assign rest_100 = 7'(step_100 ? rest_200 - 9'd100 : rest_200);

  logic        x4_valid;
  logic [4:0]  x4_lane;
  logic [5:0]  x4_last;
  logic [5:0]  x4_count;
  logic [5:0]  x4_ring;
  logic [12:0] x4_window;
  logic [5:0]  x4_words;    // Q = delay / 100
  logic [6:0]  x4_bits;     // R = delay mod 100

  always_ff @(posedge dp_clk) begin
    x4_valid <= x3_valid && !dp_clear;
    x4_lane <= x3_lane;
    x4_last <= x3_last;
    x4_count <= x3_count;
    x4_ring <= x3_ring;
    x4_window <= x3_window;
    x4_words <= {x3_words, step_200, step_100};
    x4_bits <= rest_100;
  end

  // STAGE X5, EMPTY READS AND RING ROW
  // A read is short while the ring does not yet hold word k - Q. A change of Q still reads, to load the
  // tail, but the word it gives out is empty.
  logic       fill_short;
  logic       words_changed;
  logic [6:0] ring_back;
  logic [5:0] ring_read;

  assign fill_short = x4_count <= x4_words;
  assign words_changed = x4_words != x4_last;
  assign ring_back = {1'b0, x4_ring} - {1'b0, x4_words};
  assign ring_read = ring_back[6] ? 6'(ring_back + 7'(RING_WORDS)) : ring_back[5:0];

  for (genvar l = 0; l < LANES; l++) begin : g_last
    logic last_clk;

    clock_gate u_last_gate (
      .clk         (dp_clk),
      .enable      (dp_clear || (x4_valid && x4_lane == 5'(l))),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_words[l] <= dp_clear ? '0 : x4_words;
    end
  end

  logic        x5_valid;
  logic [4:0]  x5_lane;
  logic        x5_short;
  logic        x5_changed;
  logic [6:0]  x5_bits;
  logic [12:0] x5_window;
  logic [5:0]  x5_ring;

  always_ff @(posedge dp_clk) begin
    x5_valid <= x4_valid && !dp_clear;
    x5_lane <= x4_lane;
    x5_short <= fill_short;
    x5_changed <= words_changed;
    x5_bits <= x4_bits;
    x5_window <= x4_window;
    x5_ring <= ring_read;
  end

  // ADDRESS REGISTER
  logic [1:0] x5_bank;
  logic [2:0] x5_member;
  logic [7:0] x5_row;

  always_comb begin
    if (x5_lane >= 5'd15) begin
      x5_bank = 2'd3;
    end else if (x5_lane >= 5'd10) begin
      x5_bank = 2'd2;
    end else if (x5_lane >= 5'd5) begin
      x5_bank = 2'd1;
    end else begin
      x5_bank = 2'd0;
    end
  end

  assign x5_member = 3'(x5_lane - 5'd5 * 5'(x5_bank));
  assign x5_row = 8'(x5_member) * 8'(RING_WORDS) + 8'(x5_ring);

  always_ff @(posedge dp_clk) begin
    bank_rd_addr <= {x5_bank, x5_row};
  end

  // The read request and the parity error run on the free clock and wait for dp_active, because the read
  // pipeline keeps the state of the last disable until the first cleared edge after port_enable_q rises.
  logic read_live;

  assign read_live = port_enable_q && dp_active;

  always_ff @(posedge core_clk) begin
    bank_rd_en <= read_live && x5_valid && !x5_short;
  end

  // READ INFO PIPELINE
  logic [BANK_STAGES:0]        read_valid;
  logic [BANK_STAGES:0]        read_short;    // no bank read, tail clears
  logic [BANK_STAGES:0]        read_empty;    // output word is empty
  logic [BANK_STAGES:0][4:0]   read_lane;
  logic [BANK_STAGES:0][6:0]   read_bits;
  logic [BANK_STAGES:0][12:0]  read_window;

  always_ff @(posedge dp_clk) begin
    if (dp_clear) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[BANK_STAGES-1:0], x5_valid};
    end
  end

  always_ff @(posedge dp_clk) begin
    read_short <= {read_short[BANK_STAGES-1:0], x5_short};
    read_empty <= {read_empty[BANK_STAGES-1:0], x5_short || x5_changed};
    read_lane <= {read_lane[BANK_STAGES-1:0], x5_lane};
    read_bits <= {read_bits[BANK_STAGES-1:0], x5_bits};
    read_window <= {read_window[BANK_STAGES-1:0], x5_window};
  end

  // Lane one-hots for the tail mux, the tail write and the output load.
  logic [LANES-1:0] tail_select;
  logic [LANES-1:0] read_onehot;
  logic [LANES-1:0] load_onehot;

  always_ff @(posedge dp_clk) begin
    tail_select <= LANES'(1) << read_lane[BANK_STAGES-2];
    read_onehot <= tail_select;
  end

  // READ DATA REGISTER AND TAIL MUX
  logic [BANK_BITS-1:0] rd_q;
  logic [LANES-1:0][WORD_BITS-1:0] tail_n;    // complement of each lane's last word
  logic [LANES-1:0]     tail_ok;
  logic [WORD_BITS-1:0] tail_pick;
  logic [WORD_BITS-1:0] tail_next;

  always_comb begin
    tail_next = '0;
    for (int l = 0; l < LANES; l++) begin
      tail_next = tail_next | (~tail_n[l] & {WORD_BITS{tail_select[l] & tail_ok[l]}});
    end
  end

  always_ff @(posedge dp_clk) begin
    rd_q <= bank_rd_data;
    tail_pick <= tail_next;
  end

  // PARITY CHECK
  logic [PARITY_BITS-1:0] parity;
  logic                   parity_bad;

  always_comb begin
    for (int g = 0; g < PARITY_BITS; g++) begin
      parity[g] = ^rd_q[10*g +: 10];
    end
  end

  assign parity_bad = parity != rd_q[WORD_BITS +: PARITY_BITS];

  always_ff @(posedge core_clk) begin
    parity_error <= read_live && read_valid[BANK_STAGES] && !read_empty[BANK_STAGES] && parity_bad;
  end

  // TAILS
  // Each tail is clocked through a gate of its own and holds the complement, so that neither a
  // hold multiplexer nor an inverter behind the kit's inverted-output flops is needed.
  logic tail_write;

  assign tail_write = read_valid[BANK_STAGES] && !read_short[BANK_STAGES];

  for (genvar l = 0; l < LANES; l++) begin : g_tail
    logic tail_clk;

    clock_gate u_tail_gate (
      .clk         (dp_clk),
      .enable      (tail_write && read_onehot[l]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_n[l] <= ~rd_q[WORD_BITS-1:0];
    end

    always_ff @(posedge dp_clk) begin
      if (dp_clear) begin
        tail_ok[l] <= 1'b0;
      end else if (read_valid[BANK_STAGES] && read_onehot[l]) begin
        tail_ok[l] <= !read_short[BANK_STAGES];
      end
    end
  end

  // FUNNEL
  // o[b] = {word, tail}[b + 100 - R], taken as the upper half of the pair shifted left by R.
  logic [2*WORD_BITS-1:0] funnel_pair;
  logic [WORD_BITS-1:0]   funnel_out;

  assign funnel_pair = {rd_q[WORD_BITS-1:0], tail_pick};
  assign funnel_out = WORD_BITS'((funnel_pair << read_bits[BANK_STAGES]) >> WORD_BITS);

  // STAGE F
  logic [WORD_BITS-1:0] f_data;
  logic                 f_empty;

  always_ff @(posedge dp_clk) begin
    f_data <= funnel_out;
    f_empty <= read_empty[BANK_STAGES];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_clear || !read_valid[BANK_STAGES]) begin
      load_onehot <= '0;
    end else begin
      load_onehot <= read_onehot;
    end
  end

  // LANE OUTPUT WORDS
  // Each output word is loaded once a round through a gate of its own and stays still, and a
  // group select steps through it. Lane l loads in the cycle before slot (l + 18) mod 20, so it
  // gives group t while slot_onehot stands at (l + 18 + t) mod 20. Before the first load after a
  // clear the lane is empty, and from then on it loads every round.
  localparam int LOAD_SLOT = 18;

  logic [LANES-1:0][WORD_BITS-1:0] out_word_n;    // complement of the output word
  logic [LANES-1:0]      out_empty;
  logic [LANES-1:0][12:0] tag_window;
  logic [LANES-1:0]      tag_empty;
  logic [LANES-1:0]      tag_hit;
  logic [LANES-1:0][2:0] tag_offset;
  logic                  read_ready;

  assign read_ready = read_valid[BANK_STAGES] && !dp_clear;

  for (genvar l = 0; l < LANES; l++) begin : g_out
    logic                  out_clk;
    logic [LANES-1:0]      group_select;
    logic [GROUP_BITS-1:0] group_bits;

    clock_gate u_out_gate (
      .clk         (dp_clk),
      .enable      (load_onehot[l]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_word_n[l] <= ~f_data;
    end

    for (genvar t = 0; t < LANES; t++) begin : g_group
      assign group_select[t] = slot_onehot[(l + LOAD_SLOT + t) % LANES];
    end

    always_comb begin
      group_bits = '0;
      for (int t = 0; t < LANES; t++) begin
        group_bits = group_bits | (~out_word_n[l][GROUP_BITS*t +: GROUP_BITS] & {GROUP_BITS{group_select[t]}});
      end
    end

    always_ff @(posedge dp_clk) begin
      if (dp_clear) begin
        out_empty[l] <= 1'b1;
      end else if (load_onehot[l]) begin
        out_empty[l] <= f_empty;
      end
    end

    // FRAME TAG
    // The tag is computed one cycle ahead from al_pos, which steps by 5 every cycle while the lane is in
    // frame. Its window and empty flag are taken from the read data stage, so that in every cycle they
    // belong to the word that the output register holds in the next cycle.
    logic tag_clk;

    clock_gate u_tag_gate (
      .clk         (dp_clk),
      .enable      (read_ready && read_onehot[l]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_window[l] <= read_window[BANK_STAGES];
    end

    always_ff @(posedge dp_clk) begin
      if (dp_clear) begin
        tag_empty[l] <= 1'b1;
      end else if (read_ready && read_onehot[l]) begin
        tag_empty[l] <= read_empty[BANK_STAGES];
      end
    end

    logic [13:0] distance;
    logic        next_hit;

    assign distance = {1'b0, al_pos[l][12:0]} - {1'b0, tag_window[l]};
    assign next_hit = !dp_clear && !tag_empty[l] && al_pos[l][16:13] == '0 && distance[13:3] == '0 && distance[2:0] <= 3'd4;

    always_ff @(posedge dp_clk) begin
      tag_hit[l] <= next_hit;
      tag_offset[l] <= next_hit ? 3'd4 - distance[2:0] : '0;
    end

    assign sc_data[GROUP_BITS*l +: GROUP_BITS] = group_bits & {GROUP_BITS{~out_empty[l]}};
  end

  assign sc_empty = out_empty;
  assign sc_tag = tag_hit & al_in_frame;
  assign sc_tag_off = tag_offset;
  assign sc_llm = al_llm;
  assign sc_mfas = al_mfas;

endmodule
