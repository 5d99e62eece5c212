// Frame aligner for one logical lane.
module lane_align
  import arda_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      restart,
  input  logic                      scan_en,
  input  logic [GROUP_BITS-1:0]     group_in,
  output logic [FRAME_POS_BITS-1:0] al_pos,
  output logic                      al_in_frame,
  output logic [7:0]                al_llm,
  output logic [7:0]                al_mfas,
  output logic [1:0]                al_state,
  output logic                      al_loss,
  output logic                      al_marker_error
);

  localparam logic [1:0] SEARCH   = 2'd0;
  localparam logic [1:0] CONFIRM  = 2'd1;
  localparam logic [1:0] IN_FRAME = 2'd2;

  // FAS in time order, bit 0 first on the lane
  localparam logic [39:0] FAS_TIME = {<<{FAS_PATTERN}};

  // A FAS seen at offset k in the state stage started 49 - k bits before the current group.
  localparam int CHECK_FIRST = 45;
  localparam int CHECK_LAST  = 49;
  localparam int RELOAD_BASE = 54;
  localparam int WARM_CYCLES = 9;
  localparam int MISS_LIMIT  = 5;
  localparam int LLM_MODULUS = 240;
  localparam int MARKER_STEP = 20;

  logic        flush;
  logic [43:0] history_store;         // history with the groups of HISTORY_INVERTED held inverted
  logic [43:0] history;               // history[0] is the oldest bit
  logic [3:0]  warm_count;
  logic [4:0]  armed;
  logic [4:0]  offset_compare;
  logic [4:0]  offset_hit;
  logic        search_hit;
  logic        frame_hit;
  logic [2:0]  search_offset;
  logic [4:0]  expect_select;         // one-hot offset of the locked FAS
  logic        at_check;
  logic [2:0]  miss_count;
  logic        have_previous;
  logic [FRAME_POS_BITS-1:0] pos_step;
  logic        issue;
  logic        issue_check;
  logic        issue_keep;
  logic        lose;
  logic [2:0]  capture_valid;
  logic [2:0]  capture_check;
  logic [2:0]  capture_keep;
  logic [15:0] capture_bytes;
  logic [7:0]  llm_expect;
  logic [7:0]  mfas_expect;
  logic        marker_bad;

  assign flush = clear | restart;

  // HISTORY AND WARM-UP
  // Matches wait until the history holds only groups taken after the last clear, so no stale or unknown bit
  // can start a lock.
  // Every other group of the history is held inverted, so that each step of the shift reads the
  // inverted output of the flop above it and needs no inverter behind the kit's flops.
  localparam logic [43:0] HISTORY_INVERTED = 44'hF83E0F83E0F;

  always_ff @(posedge clk) begin
    history_store <= ~{group_in, history_store[43:5]};
  end

  assign history = history_store ^ HISTORY_INVERTED;

  always_ff @(posedge clk) begin
    if (flush) begin
      warm_count <= '0;
    end else if (warm_count != 4'(WARM_CYCLES)) begin
      warm_count <= warm_count + 4'd1;
    end
  end

  assign armed[3:0] = {4{warm_count == 4'(WARM_CYCLES)}};
  assign armed[4]   = warm_count >= 4'(WARM_CYCLES - 1);

  // FAS COMPARE
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      offset_compare[k] = history[k +: 40] == FAS_TIME;
    end
  end

  always_ff @(posedge clk) begin
    offset_hit <= offset_compare & armed;
  end

  assign search_hit = |offset_hit;
  assign frame_hit  = |(offset_hit & expect_select);

  always_comb begin
    search_offset = '0;
    for (int k = 4; k >= 0; k--) begin
      if (offset_hit[k]) begin
        search_offset = 3'(k);
      end
    end
  end

  // FRAME COUNTER
  assign pos_step = (al_pos >= FRAME_POS_BITS'(FRAME_BITS - GROUP_BITS))
                  ? al_pos - FRAME_POS_BITS'(FRAME_BITS - GROUP_BITS)
                  : al_pos + FRAME_POS_BITS'(GROUP_BITS);

  always_ff @(posedge clk) begin
    if (flush) begin
      al_pos <= '0;
    end else if (al_state == SEARCH && search_hit) begin
      al_pos <= FRAME_POS_BITS'(RELOAD_BASE) - FRAME_POS_BITS'(search_offset);
    end else begin
      al_pos <= pos_step;
    end
  end

  // The check flag is set one group ahead, from the window that steps into 45..49.
  always_ff @(posedge clk) begin
    if (flush) begin
      at_check <= 1'b0;
    end else begin
      at_check <= !(al_state == SEARCH && search_hit)
                  && al_pos >= FRAME_POS_BITS'(CHECK_FIRST - GROUP_BITS)
                  && al_pos <= FRAME_POS_BITS'(CHECK_LAST - GROUP_BITS);
    end
  end

  // FRAME STATE
  always_comb begin
    issue       = 1'b0;
    issue_check = have_previous;
    issue_keep  = 1'b1;
    lose        = 1'b0;
    case (al_state)
      SEARCH: begin
        issue = search_hit;
      end
      CONFIRM: begin
        issue      = at_check;
        issue_keep = frame_hit;
        lose       = at_check && !frame_hit;
      end
      IN_FRAME: begin
        issue      = at_check;
        lose       = at_check && !frame_hit && miss_count == 3'(MISS_LIMIT - 1);
        issue_keep = !lose;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      al_state      <= SEARCH;
      miss_count    <= '0;
      expect_select <= '0;
      al_loss       <= 1'b0;
    end else begin
      al_loss <= 1'b0;
      case (al_state)
        SEARCH: begin
          if (search_hit) begin
            al_state      <= CONFIRM;
            miss_count    <= '0;
            expect_select <= 5'b00001 << search_offset;
          end
        end
        CONFIRM: begin
          if (at_check) begin
            al_state <= frame_hit ? IN_FRAME : SEARCH;
          end
        end
        IN_FRAME: begin
          if (at_check) begin
            if (frame_hit) begin
              miss_count <= '0;
            end else if (lose) begin
              al_state <= SEARCH;
              al_loss  <= 1'b1;
            end else begin
              miss_count <= miss_count + 3'd1;
            end
          end
        end
        default: begin
          al_state <= SEARCH;
        end
      endcase
    end
  end

  assign al_in_frame = al_state == IN_FRAME;

  // LLM AND MFAS CAPTURE
  // The marker bytes end up to 55 bits after the FAS start, so the capture waits three groups for them
  // to enter the history.
  always_ff @(posedge clk) begin
    if (flush) begin
      capture_valid <= '0;
      capture_check <= '0;
      capture_keep  <= '0;
    end else begin
      capture_valid <= {capture_valid[1:0], issue};
      capture_check <= {capture_check[1:0], issue_check};
      capture_keep  <= {capture_keep[1:0], issue_keep};
    end
  end

  always_comb begin
    capture_bytes = '0;
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 16; j++) begin
        capture_bytes[15 - j] = capture_bytes[15 - j] | (expect_select[k] & history[20 + k + j]);
      end
    end
  end

  logic marker_clk;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (flush || capture_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    al_llm  <= flush ? '0 : capture_bytes[15:8];
    al_mfas <= flush ? '0 : capture_bytes[7:0];
  end

  always_ff @(posedge clk) begin
    if (flush || lose) begin
      have_previous <= 1'b0;
    end else if (capture_valid[2] && capture_keep[2]) begin
      have_previous <= 1'b1;
    end
  end

  // MARKER CHECK
  assign llm_expect  = (al_llm >= 8'(LLM_MODULUS - MARKER_STEP))
                     ? al_llm - 8'(LLM_MODULUS - MARKER_STEP)
                     : al_llm + 8'(MARKER_STEP);
  assign mfas_expect = al_mfas + 8'(MARKER_STEP);
  assign marker_bad  = capture_bytes[15:8] != llm_expect
                    || capture_bytes[7:0] != mfas_expect
                    || capture_bytes[15:8] >= 8'(LLM_MODULUS);

  always_ff @(posedge clk) begin
    if (flush) begin
      al_marker_error <= 1'b0;
    end else begin
      al_marker_error <= capture_valid[2] && capture_check[2] && marker_bad;
    end
  end

endmodule
