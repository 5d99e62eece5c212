// Event-driven rewriter of the FAS, LLM and MFAS bytes on the output lanes.
module marker_rewrite
  import arda_pkg::*;
#(
  parameter int EVENT_ENTRIES = 16
) (
  input  logic                                  clk,
  input  logic                                  clear,
  input  logic [LANES*GROUP_BITS-1:0]           xb_data,
  input  logic [LANES-1:0]                      xb_tag,
  input  logic [LANES-1:0][2:0]                 xb_tag_off,
  input  logic [LANES-1:0][7:0]                 xb_llm,
  input  logic [LANES-1:0][7:0]                 xb_mfas,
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

  // MATCH
  logic [EVENT_ENTRIES-1:0][LANES-1:0] entry_at_tag;
  logic [EVENT_ENTRIES-1:0]            entry_load;
  logic [EVENT_ENTRIES-1:0]            entry_match;
  logic [EVENT_ENTRIES-1:0]            entry_replace;
  logic [EVENT_ENTRIES-1:0]            entry_superseded;
  logic [EVENT_ENTRIES-1:0][2:0]       entry_offset;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      entry_match[e]  = 1'b0;
      entry_offset[e] = '0;
      for (int j = 0; j < LANES; j++) begin
        entry_at_tag[e][j] = xb_tag[j] && entry_lane[e] == 5'(j);
        if ((entry_key_mfas[e] ? xb_mfas[j] : xb_llm[j]) == entry_key[e]) begin
          entry_match[e] = entry_match[e] | entry_at_tag[e][j];
        end
        entry_offset[e] = entry_offset[e] | ({3{entry_at_tag[e][j]}} & xb_tag_off[j]);
      end
      entry_load[e]    = |entry_at_tag[e];
      entry_match[e]   = entry_match[e] & entry_enable[e] & (entry_byte[e] != NO_BYTE);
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
  logic [EVENT_ENTRIES-1:0][5:0]             window_start;
  logic [EVENT_ENTRIES-1:0][3:0]             load_count;
  logic [EVENT_ENTRIES-1:0][2:0]             load_phase;
  logic [EVENT_ENTRIES-1:0][7:0]             value_time;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_flip;
  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_clear;

  always_comb begin
    for (int e = 0; e < EVENT_ENTRIES; e++) begin
      window_start[e] = {entry_byte[e], entry_offset[e]};
      load_count[e]   = 4'(window_start[e] / 6'd5);
      load_phase[e]   = 3'(window_start[e] % 6'd5);
      value_time[e]   = {<<{entry_value[e]}};
      load_flip[e]    = '0;
      load_clear[e]   = '0;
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

  always_comb begin
    lane_flip  = '0;
    lane_clear = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int e = 0; e < EVENT_ENTRIES; e++) begin
        if (active_lane[e] == 5'(j)) begin
          lane_flip[GROUP_BITS*j +: GROUP_BITS]  = lane_flip[GROUP_BITS*j +: GROUP_BITS] ^ group_flip[e];
          lane_clear[GROUP_BITS*j +: GROUP_BITS] = lane_clear[GROUP_BITS*j +: GROUP_BITS] | group_clear[e];
        end
      end
    end
  end

  // M2 DATA
  always_ff @(posedge clk) begin
    rw_data <= (m1_data & ~lane_clear) ^ lane_flip;
  end

endmodule
