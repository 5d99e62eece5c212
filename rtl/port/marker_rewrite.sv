// Event-driven rewriter of the FAS, LLM and MFAS bytes on the output lanes.
module marker_rewrite
  import arda_pkg::*;
#(
  parameter int EVENT_ENTRIES = 16
) (
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic                                  scan_en,
  input  logic [LANES*GROUP_BITS-1:0]           xb_data,
  input  logic [LANES-1:0]                      xb_tag,
  input  logic [LANES-1:0][2:0]                 xb_tag_off,
  input  logic [LANES-1:0][4:0]                 xbar_sel,
  input  logic [LANES-1:0][7:0]                 sc_llm,         // aligner bytes ahead of the crossbar
  input  logic [LANES-1:0][7:0]                 sc_mfas,
  input  logic [EVENT_ENTRIES-1:0][31:0]        event_table,
  output logic [LANES*GROUP_BITS-1:0]           rw_data
);

  localparam int WINDOW_BITS = 12;             // one byte at any phase of a group
  localparam logic [2:0] NO_BYTE = 3'd7;

  // ENTRY FIELDS
  logic [EVENT_ENTRIES-1:0]       entry_enable;
  logic [EVENT_ENTRIES-1:0][4:0]  entry_lane;
  logic [EVENT_ENTRIES-1:0]       entry_key_mfas;
  logic [EVENT_ENTRIES-1:0][2:0]  entry_byte;
  logic [EVENT_ENTRIES-1:0]       entry_xor;
  logic [EVENT_ENTRIES-1:0][7:0]  entry_key;
  logic [EVENT_ENTRIES-1:0][7:0]  entry_value;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      entry_enable[e]   = event_table[e][31];
      entry_lane[e]     = event_table[e][28:24];
      entry_key_mfas[e] = event_table[e][23];
      entry_byte[e]     = event_table[e][22:20];
      entry_xor[e]      = event_table[e][19];
      entry_key[e]      = event_table[e][15:8];
      entry_value[e]    = event_table[e][7:0];
    end
  end

  // KEY SCAN
  // The key compare visits two output lanes a cycle, so every result is at most ten cycles old at a tag.
  // This is safe because the aligner captures LLM and MFAS well over ten cycles before its frame's tag
  // reaches this unit.
  localparam int SCAN_LANES = 2;
  localparam int SCAN_STEPS = LANES / SCAN_LANES;

  logic [3:0]                               scan_step;
  logic [3:0]                               scan_next;
  logic [SCAN_LANES-1:0][4:0]               pick_sel;
  logic [SCAN_LANES-1:0][7:0]               pick_llm;
  logic [SCAN_LANES-1:0][7:0]               pick_mfas;
  logic [SCAN_LANES-1:0][7:0]               scan_llm;
  logic [SCAN_LANES-1:0][7:0]               scan_mfas;
  logic [EVENT_ENTRIES-1:0][SCAN_LANES-1:0] scan_hit;
  logic [EVENT_ENTRIES-1:0][LANES-1:0]      key_hit;

  assign scan_next = (clear || scan_step == 4'(SCAN_STEPS - 1)) ? '0 : scan_step + 4'd1;

  always_ff @(posedge clk) begin
    scan_step <= scan_next;
  end

  // Only the two output lanes of the next step are taken through the crossbar's select, a cycle
  // ahead, so that scan_llm and scan_mfas hold what the crossbar's output register would hold for
  // them. A select value without a lane gives zero, as in the crossbar.
  always_comb begin
    pick_sel = '0;
    for (int p = 0; p < SCAN_STEPS; p++) begin
      for (int l = 0; l < SCAN_LANES; l++) begin
        pick_sel[l] = pick_sel[l] | ({5{scan_next == 4'(p)}} & xbar_sel[SCAN_LANES * p + l]);
      end
    end
  end

  always_comb begin
    pick_llm  = '0;
    pick_mfas = '0;
    for (int l = 0; l < SCAN_LANES; l++) begin
      for (int i = 0; i < LANES; i++) begin
        pick_llm[l]  = pick_llm[l] | ({8{pick_sel[l] == 5'(i)}} & sc_llm[i]);
        pick_mfas[l] = pick_mfas[l] | ({8{pick_sel[l] == 5'(i)}} & sc_mfas[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_llm  <= pick_llm;
    scan_mfas <= pick_mfas;
  end

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      for (int l = 0; l < SCAN_LANES; l++) begin
        scan_hit[e][l] = (entry_key_mfas[e] ? scan_mfas[l] : scan_llm[l]) == entry_key[e];
      end
    end
  end

  // Each scan step clocks the results of its two lanes through a gate of its own.
  for (genvar p = 0; p < SCAN_STEPS; p++) begin : g_step
    logic step_clk;

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (scan_step == 4'(p)),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      for (int e = 0; e < EVENT_ENTRIES; e++) begin
        for (int l = 0; l < SCAN_LANES; l++) begin
          key_hit[e][SCAN_LANES * p + l] <= scan_hit[e][l];
        end
      end
    end
  end

  // MATCH
  logic [EVENT_ENTRIES-1:0][LANES-1:0] entry_at_tag;
  logic [EVENT_ENTRIES-1:0]            entry_load;
  logic [EVENT_ENTRIES-1:0]            entry_match;
  logic [EVENT_ENTRIES-1:0]            entry_replace;
  logic [EVENT_ENTRIES-1:0]            entry_superseded;
  logic [EVENT_ENTRIES-1:0][2:0]       entry_offset;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      entry_offset[e] = '0;
      for (int j = 0; j < LANES; j++) begin
        entry_at_tag[e][j] = xb_tag[j] && entry_lane[e] == 5'(j);
        entry_offset[e]    = entry_offset[e] | ({3{entry_at_tag[e][j]}} & xb_tag_off[j]);
      end
      entry_load[e]    = |entry_at_tag[e];
      entry_match[e]   = (|(entry_at_tag[e] & key_hit[e])) & entry_enable[e] & (entry_byte[e] != NO_BYTE);
      entry_replace[e] = entry_match[e] & !entry_xor[e];
    end
  end

  // A later replace on the same lane and byte hides every earlier entry, so only the entries after the last
  // replace reach the flip pattern.
  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      entry_superseded[e] = 1'b0;
      for (int f = e + 1; f < EVENT_ENTRIES; f++) begin
        if (entry_lane[f] == entry_lane[e] && entry_byte[f] == entry_byte[e]) begin
          entry_superseded[e] = entry_superseded[e] | entry_replace[f];
        end
      end
    end
  end

  // WINDOW PLACEMENT
  // A byte starts {byte, offset} = 8 * byte + offset bits after the tagged group, which the table splits
  // into whole groups to wait and a phase inside the group.
  function automatic logic [6:0] place(logic [5:0] start);
    return {4'(start / 6'd5), 3'(start % 6'd5)};
  endfunction

  localparam int PLACES = 64;

  function automatic logic [PLACES-1:0][6:0] place_table();
    logic [PLACES-1:0][6:0] table_value;
    for (int p = 0; p < PLACES; p++) begin
      table_value[p] = place(6'(p));
    end
    return table_value;
  endfunction

  localparam logic [PLACES-1:0][6:0] PLACE_TABLE = place_table();

  logic [EVENT_ENTRIES-1:0][3:0]             load_count;
  logic [EVENT_ENTRIES-1:0][2:0]             load_phase;
  logic [EVENT_ENTRIES-1:0][7:0]             value_time;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_flip;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_clear;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      {load_count[e], load_phase[e]} = PLACE_TABLE[{entry_byte[e], entry_offset[e]}];
      value_time[e] = {<<{entry_value[e]}};
      load_flip[e]  = '0;
      load_clear[e] = '0;
      if (entry_match[e] && !entry_superseded[e]) begin
        load_flip[e] = WINDOW_BITS'(value_time[e]) << load_phase[e];
      end
      if (entry_replace[e]) begin
        load_clear[e] = WINDOW_BITS'(8'hFF) << load_phase[e];
      end
    end
  end

  // ENTRY STATE
  // The windows are not cleared, because three shifts with a zero count empty them within the clear.
  logic [EVENT_ENTRIES-1:0][4:0]             active_lane;
  logic [EVENT_ENTRIES-1:0][3:0]             wait_count;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] flip_window;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] clear_window;

  always_ff @(posedge clk) begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      if (clear) begin
        wait_count[e]   <= '0;
        flip_window[e]  <= flip_window[e] >> GROUP_BITS;
        clear_window[e] <= clear_window[e] >> GROUP_BITS;
      end else if (entry_load[e]) begin
        active_lane[e]  <= entry_lane[e];
        wait_count[e]   <= load_count[e];
        flip_window[e]  <= load_flip[e];
        clear_window[e] <= load_clear[e];
      end else if (wait_count[e] != 4'd0) begin
        wait_count[e] <= wait_count[e] - 4'd1;
      end else begin
        flip_window[e]  <= flip_window[e] >> GROUP_BITS;
        clear_window[e] <= clear_window[e] >> GROUP_BITS;
      end
    end
  end

  // M1 DATA
  logic [LANES*GROUP_BITS-1:0] m1_data;

  always_ff @(posedge clk) begin
    m1_data <= xb_data;
  end

  // APPLY
  logic [EVENT_ENTRIES-1:0][GROUP_BITS-1:0] group_flip;
  logic [EVENT_ENTRIES-1:0][GROUP_BITS-1:0] group_clear;
  logic [LANES*GROUP_BITS-1:0]              lane_flip;
  logic [LANES*GROUP_BITS-1:0]              lane_clear;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      group_flip[e]  = (wait_count[e] == 4'd0) ? flip_window[e][GROUP_BITS-1:0] : '0;
      group_clear[e] = (wait_count[e] == 4'd0) ? clear_window[e][GROUP_BITS-1:0] : '0;
    end
  end

  logic [LANES-1:0][EVENT_ENTRIES-1:0]            entry_on_lane;
  logic [LANES*GROUP_BITS-1:0][EVENT_ENTRIES-1:0] bit_flip;
  logic [LANES*GROUP_BITS-1:0][EVENT_ENTRIES-1:0] bit_clear;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int e = 0; e < EVENT_ENTRIES; e++) begin
        entry_on_lane[j][e] = active_lane[e] == 5'(j);
        for (int k = 0; k < GROUP_BITS; k++) begin
          bit_flip[GROUP_BITS*j + k][e]  = entry_on_lane[j][e] & group_flip[e][k];
          bit_clear[GROUP_BITS*j + k][e] = entry_on_lane[j][e] & group_clear[e][k];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LANES * GROUP_BITS; b++) begin
      lane_flip[b]  = ^bit_flip[b];
      lane_clear[b] = |bit_clear[b];
    end
  end

  // M2 DATA
  always_ff @(posedge clk) begin
    rw_data <= (m1_data & ~lane_clear) ^ lane_flip;
  end

endmodule
