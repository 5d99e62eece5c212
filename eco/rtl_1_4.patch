--- a/rtl/port/marker_rewrite.sv
+++ b/rtl/port/marker_rewrite.sv
@@ -14,10 +14,10 @@
   input  logic [LANES-1:0][7:0]                 sc_mfas,
   input  logic [EVENT_ENTRIES-1:0][31:0]        event_table,
   input  logic [EVENT_ENTRIES-1:0][31:0]        event_next,     // the table as it stands in the next cycle
+  input  logic [EVENT_ENTRIES-1:0]              event_write,
   output logic [LANES*GROUP_BITS-1:0]           rw_data
 );
 
-  localparam int WINDOW_BITS = 12;             // one byte at any phase of a group
   localparam logic [2:0] NO_BYTE = 3'd7;
 
   // ENTRY FIELDS
@@ -109,103 +109,110 @@
   end
 
   // WINDOW PLACEMENT
-  // A byte starts {byte, offset} = 8 * byte + offset bits after the tagged group, which the table splits
-  // into whole groups to wait and a phase inside the group.
-  function automatic logic [6:0] place(logic [5:0] start);
-    return {4'(start / 6'd5), 3'(start % 6'd5)};
+  // A byte starts 8 * byte + offset bits after the first bit of the tagged group. A window holds that start plus 8
+  // as its place, which falls by one group a cycle, so bit k of a group carries byte bit k + 8 - place while the
+  // place lies from k + 1 to k + 8.
+  typedef struct packed {
+    logic [4:0] lane;
+    logic [5:0] place;
+    logic [7:0] value;      // in transmit order
+    logic       replace;
+  } window_t;
+
+  function automatic logic [5:0] advance(logic [5:0] place);
+    return (place > 6'd5) ? place - 6'd5 : 6'd0;
   endfunction
 
-  localparam int PLACES = 64;
+  window_t [EVENT_ENTRIES-1:0] load_window;
 
-  function automatic logic [PLACES-1:0][6:0] place_table();
-    logic [PLACES-1:0][6:0] table_value;
-    for (int p = 0; p < PLACES; p++) begin
-      table_value[p] = place(6'(p));
+  always_comb begin
+    for (int e = 0; e < EVENT_ENTRIES; e++) begin
+      load_window[e].lane    = entry_lane[e];
+      load_window[e].place   = 6'({entry_byte[e], 3'd0}) + 6'(entry_offset[e]) + 6'd8;
+      load_window[e].value   = (entry_match[e] && !entry_superseded[e]) ? {<<{entry_value[e]}} : 8'd0;
+      load_window[e].replace = entry_replace[e];
     end
-    return table_value;
-  endfunction
-
-  localparam logic [PLACES-1:0][6:0] PLACE_TABLE = place_table();
+  end
 
-  logic [EVENT_ENTRIES-1:0][3:0]             load_count;
-  logic [EVENT_ENTRIES-1:0][2:0]             load_phase;
-  logic [EVENT_ENTRIES-1:0][7:0]             value_time;
-  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_flip;
-  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] load_clear;
+  // ENTRY WINDOWS
+  // Every tag on an entry's lane loads the entry's window. A write to the entry hands its window, with any load of
+  // the same cycle, to the spare and empties its own, so the head that the old entry tagged finishes with it while
+  // the new lane's tags load the new entry. The hub's handshake puts at least 15 cycles between accesses at the
+  // partition, and a handed window ends within 12, so one spare serves every write.
+  window_t [EVENT_ENTRIES-1:0] entry_window;
+  window_t [EVENT_ENTRIES-1:0] entry_window_next;
+  window_t                     handed_window;
+  window_t                     spare_window;
 
   always_comb begin
+    handed_window = '0;
     for (int e = 0; e < EVENT_ENTRIES; e++) begin
-      {load_count[e], load_phase[e]} = PLACE_TABLE[{entry_byte[e], entry_offset[e]}];
-      value_time[e] = {<<{entry_value[e]}};
-      load_flip[e]  = '0;
-      load_clear[e] = '0;
-      if (entry_match[e] && !entry_superseded[e]) begin
-        load_flip[e] = WINDOW_BITS'(value_time[e]) << load_phase[e];
-      end
-      if (entry_replace[e]) begin
-        load_clear[e] = WINDOW_BITS'(8'hFF) << load_phase[e];
+      entry_window_next[e] = entry_window[e];
+      if (entry_load[e]) begin
+        entry_window_next[e] = load_window[e];
+      end else begin
+        entry_window_next[e].place = advance(entry_window[e].place);
       end
+      handed_window = handed_window | ({$bits(window_t){event_write[e]}} & entry_window_next[e]);
     end
   end
 
-  // ENTRY STATE
-  // The windows are not cleared, because three shifts with a zero count empty them within the clear.
-  logic [EVENT_ENTRIES-1:0][4:0]             active_lane;
-  logic [EVENT_ENTRIES-1:0][3:0]             wait_count;
-  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] flip_window;
-  logic [EVENT_ENTRIES-1:0][WINDOW_BITS-1:0] clear_window;
-
   always_ff @(posedge clk) begin
     for (int e = 0; e < EVENT_ENTRIES; e++) begin
-      if (clear) begin
-        wait_count[e]   <= '0;
-        flip_window[e]  <= flip_window[e] >> GROUP_BITS;
-        clear_window[e] <= clear_window[e] >> GROUP_BITS;
-      end else if (entry_load[e]) begin
-        active_lane[e]  <= entry_lane[e];
-        wait_count[e]   <= load_count[e];
-        flip_window[e]  <= load_flip[e];
-        clear_window[e] <= load_clear[e];
-      end else if (wait_count[e] != 4'd0) begin
-        wait_count[e] <= wait_count[e] - 4'd1;
-      end else begin
-        flip_window[e]  <= flip_window[e] >> GROUP_BITS;
-        clear_window[e] <= clear_window[e] >> GROUP_BITS;
+      entry_window[e] <= entry_window_next[e];
+      if (clear || event_write[e]) begin
+        entry_window[e].place <= '0;
       end
     end
   end
 
-  // M1 DATA
-  logic [LANES*GROUP_BITS-1:0] m1_data;
-
   always_ff @(posedge clk) begin
-    m1_data <= xb_data;
+    if (clear) begin
+      spare_window.place <= '0;
+    end else if (|event_write) begin
+      spare_window <= handed_window;
+    end else begin
+      spare_window.place <= advance(spare_window.place);
+    end
   end
 
   // APPLY
-  logic [EVENT_ENTRIES-1:0][GROUP_BITS-1:0] group_flip;
-  logic [EVENT_ENTRIES-1:0][GROUP_BITS-1:0] group_clear;
-  logic [LANES*GROUP_BITS-1:0]              lane_flip;
-  logic [LANES*GROUP_BITS-1:0]              lane_clear;
+  localparam int WINDOWS = EVENT_ENTRIES + 1;
 
-  always_comb begin
-    for (int e = 0; e < EVENT_ENTRIES; e++) begin
-      group_flip[e]  = (wait_count[e] == 4'd0) ? flip_window[e][GROUP_BITS-1:0] : '0;
-      group_clear[e] = (wait_count[e] == 4'd0) ? clear_window[e][GROUP_BITS-1:0] : '0;
+  window_t [WINDOWS-1:0]                 window;
+  logic [WINDOWS-1:0][GROUP_BITS-1:0]    group_flip;
+  logic [WINDOWS-1:0][GROUP_BITS-1:0]    group_clear;
+  logic [LANES*GROUP_BITS-1:0]           lane_flip;
+  logic [LANES*GROUP_BITS-1:0]           lane_clear;
+
+  assign window = {spare_window, entry_window};
+
+  always_comb begin
+    for (int w = 0; w < WINDOWS; w++) begin
+      group_flip[w]  = '0;
+      group_clear[w] = '0;
+      for (int k = 0; k < GROUP_BITS; k++) begin
+        for (int b = 0; b < 8; b++) begin
+          if (window[w].place == 6'(k + 8 - b)) begin
+            group_flip[w][k]  = window[w].value[b];
+            group_clear[w][k] = window[w].replace;
+          end
+        end
+      end
     end
   end
 
-  logic [LANES-1:0][EVENT_ENTRIES-1:0]            entry_on_lane;
-  logic [LANES*GROUP_BITS-1:0][EVENT_ENTRIES-1:0] bit_flip;
-  logic [LANES*GROUP_BITS-1:0][EVENT_ENTRIES-1:0] bit_clear;
+  logic [LANES-1:0][WINDOWS-1:0]            window_on_lane;
+  logic [LANES*GROUP_BITS-1:0][WINDOWS-1:0] bit_flip;
+  logic [LANES*GROUP_BITS-1:0][WINDOWS-1:0] bit_clear;
 
   always_comb begin
     for (int j = 0; j < LANES; j++) begin
-      for (int e = 0; e < EVENT_ENTRIES; e++) begin
-        entry_on_lane[j][e] = active_lane[e] == 5'(j);
+      for (int w = 0; w < WINDOWS; w++) begin
+        window_on_lane[j][w] = window[w].lane == 5'(j);
         for (int k = 0; k < GROUP_BITS; k++) begin
-          bit_flip[GROUP_BITS*j + k][e]  = entry_on_lane[j][e] & group_flip[e][k];
-          bit_clear[GROUP_BITS*j + k][e] = entry_on_lane[j][e] & group_clear[e][k];
+          bit_flip[GROUP_BITS*j + k][w]  = window_on_lane[j][w] & group_flip[w][k];
+          bit_clear[GROUP_BITS*j + k][w] = window_on_lane[j][w] & group_clear[w][k];
         end
       end
     end
@@ -218,6 +225,13 @@
     end
   end
 
+  // M1 DATA
+  logic [LANES*GROUP_BITS-1:0] m1_data;
+
+  always_ff @(posedge clk) begin
+    m1_data <= xb_data;
+  end
+
   // M2 DATA
   always_ff @(posedge clk) begin
     rw_data <= (m1_data & ~lane_clear) ^ lane_flip;
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -40,6 +40,7 @@
   output logic [LANES-1:0][DELAY_BITS-1:0]     lane_delay,
   output logic [EVENT_ENTRIES-1:0][31:0]       event_table,
   output logic [EVENT_ENTRIES-1:0][31:0]       event_next,
+  output logic [EVENT_ENTRIES-1:0]             event_write,
   output logic                                 inject_arm,
   output logic [4:0]                           inject_lane
 );
@@ -187,11 +188,9 @@
   end
 
   // EVENT TABLE
-  // event_next is the table of the next cycle, for the rewriter's key compare. Its write strobe is decoded from the
-  // bus pins a cycle ahead, which keeps the address decode off the compare's path. The reset, which clears every
-  // entry's enable, is left out of it.
-  logic [EVENT_ENTRIES-1:0] event_write;
+  // event_next is the table of the next cycle, for the rewriter's key compare. Its write strobe, which the rewriter
+  // also takes, is decoded from the bus pins a cycle ahead, which keeps the address decode off the compare's path.
+  // The reset, which clears every entry's enable, is left out of it.
-
   always_ff @(posedge core_clk) begin
     for (int e = 0; e < EVENT_ENTRIES; e++) begin
       event_write[e] <= !core_rst && cfg_req && cfg_write && cfg_addr == 10'(ADDR_EVENT + e);
--- a/rtl/port/arda_port.sv
+++ b/rtl/port/arda_port.sv
@@ -222,6 +222,7 @@
   // MARKER REWRITER
   logic [EVENT_ENTRIES-1:0][31:0] event_table;
   logic [EVENT_ENTRIES-1:0][31:0] event_next;
+  logic [EVENT_ENTRIES-1:0]       event_write;
   logic [WORD_BITS-1:0]           rw_data;
 
   marker_rewrite #(
@@ -237,6 +238,7 @@
     .sc_mfas     (sc_mfas),
     .event_table (event_table),
     .event_next  (event_next),
+    .event_write (event_write),
     .rw_data     (rw_data)
   );
 
@@ -288,6 +290,7 @@
     .lane_delay      (lane_delay),
     .event_table     (event_table),
     .event_next      (event_next),
+    .event_write     (event_write),
     .inject_arm      (inject_arm),
     .inject_lane     (inject_lane)
   );
