diff --git a/rtl/port/arda_port.sv b/rtl/port/arda_port.sv
index 610c8bb..bcd97b1 100644
--- a/rtl/port/arda_port.sv
+++ b/rtl/port/arda_port.sv
@@ -221,6 +221,7 @@ module arda_port
 
   // MARKER REWRITER
   logic [EVENT_ENTRIES-1:0][31:0] event_table;
+  logic [EVENT_ENTRIES-1:0][31:0] event_next;
   logic [WORD_BITS-1:0]           rw_data;
 
   marker_rewrite #(
@@ -228,7 +229,6 @@ module arda_port
   ) u_rewrite (
     .clk         (dp_clk),
     .clear       (dp_clear),
-    .scan_en     (scan_en),
     .xb_data     (xb_data),
     .xb_tag      (xb_tag),
     .xb_tag_off  (xb_tag_off),
@@ -236,6 +236,7 @@ module arda_port
     .sc_llm      (sc_llm),
     .sc_mfas     (sc_mfas),
     .event_table (event_table),
+    .event_next  (event_next),
     .rw_data     (rw_data)
   );
 
@@ -286,6 +287,7 @@ module arda_port
     .xbar_sel        (xbar_sel),
     .lane_delay      (lane_delay),
     .event_table     (event_table),
+    .event_next      (event_next),
     .inject_arm      (inject_arm),
     .inject_lane     (inject_lane)
   );
diff --git a/rtl/port/lane_align.sv b/rtl/port/lane_align.sv
index 27c1a3c..cab7d4b 100644
--- a/rtl/port/lane_align.sv
+++ b/rtl/port/lane_align.sv
@@ -253,15 +253,15 @@ module lane_align
                      ? al_llm - 8'(LLM_MODULUS - MARKER_STEP)
                      : al_llm + 8'(MARKER_STEP);
   assign mfas_expect = al_mfas + 8'(MARKER_STEP);
-  assign marker_bad  = capture_bytes[15:8] != llm_expect
-                    || capture_bytes[7:0] != mfas_expect
-                    || capture_bytes[15:8] >= 8'(LLM_MODULUS);
+  // An LLM out of range is an error at every capture, a step only against a previous capture of the lock.
+  assign marker_bad  = capture_bytes[15:8] >= 8'(LLM_MODULUS)
+                    || (capture_check[2] && (capture_bytes[15:8] != llm_expect || capture_bytes[7:0] != mfas_expect));
 
   always_ff @(posedge clk) begin
     if (flush) begin
       al_marker_error <= 1'b0;
     end else begin
-      al_marker_error <= capture_valid[2] && capture_check[2] && marker_bad;
+      al_marker_error <= capture_valid[2] && marker_bad;
     end
   end
 
diff --git a/rtl/port/marker_rewrite.sv b/rtl/port/marker_rewrite.sv
index 1c98ce7..18ee932 100644
--- a/rtl/port/marker_rewrite.sv
+++ b/rtl/port/marker_rewrite.sv
@@ -6,14 +6,14 @@ module marker_rewrite
 ) (
   input  logic                                  clk,
   input  logic                                  clear,
-  input  logic                                  scan_en,
   input  logic [LANES*GROUP_BITS-1:0]           xb_data,
   input  logic [LANES-1:0]                      xb_tag,
   input  logic [LANES-1:0][2:0]                 xb_tag_off,
   input  logic [LANES-1:0][4:0]                 xbar_sel,
-  input  logic [LANES-1:0][7:0]                 sc_llm,         // aligner bytes ahead of the crossbar
+  input  logic [LANES-1:0][7:0]                 sc_llm,         // aligner bytes of each input lane
   input  logic [LANES-1:0][7:0]                 sc_mfas,
   input  logic [EVENT_ENTRIES-1:0][31:0]        event_table,
+  input  logic [EVENT_ENTRIES-1:0][31:0]        event_next,     // the table as it stands in the next cycle
   output logic [LANES*GROUP_BITS-1:0]           rw_data
 );
 
@@ -41,82 +41,36 @@ module marker_rewrite
     end
   end
 
-  // KEY SCAN
-  // The key compare visits two output lanes a cycle, so every result is at most ten cycles old at a tag.
-  // This is safe because the aligner captures LLM and MFAS well over ten cycles before its frame's tag
-  // reaches this unit.
-  localparam int SCAN_LANES = 2;
-  localparam int SCAN_STEPS = LANES / SCAN_LANES;
-
-  logic [3:0]                               scan_step;
-  logic [3:0]                               scan_next;
-  logic [SCAN_LANES-1:0][4:0]               pick_sel;
-  logic [SCAN_LANES-1:0][7:0]               pick_llm;
-  logic [SCAN_LANES-1:0][7:0]               pick_mfas;
-  logic [SCAN_LANES-1:0][7:0]               scan_llm;
-  logic [SCAN_LANES-1:0][7:0]               scan_mfas;
-  logic [EVENT_ENTRIES-1:0][SCAN_LANES-1:0] scan_hit;
-  logic [EVENT_ENTRIES-1:0][LANES-1:0]      key_hit;
-
-  assign scan_next = (clear || scan_step == 4'(SCAN_STEPS - 1)) ? '0 : scan_step + 4'd1;
-
-  always_ff @(posedge clk) begin
-    scan_step <= scan_next;
-  end
-
-  // Only the two output lanes of the next step are taken through the crossbar's select, a cycle
-  // ahead, so that scan_llm and scan_mfas hold what the crossbar's output register would hold for
-  // them. A select value without a lane gives zero, as in the crossbar.
-  always_comb begin
-    pick_sel = '0;
-    for (int p = 0; p < SCAN_STEPS; p++) begin
-      for (int l = 0; l < SCAN_LANES; l++) begin
-        pick_sel[l] = pick_sel[l] | ({5{scan_next == 4'(p)}} & xbar_sel[SCAN_LANES * p + l]);
-      end
-    end
-  end
+  // KEY COMPARE
+  // Each entry's key is compared in the cycle before the tag reaches stage X, with the table that the entry
+  // will hold in the tag's cycle (event_next) and the bytes of the input lane that the crossbar takes into
+  // the entry's output lane in that cycle. A match at a tag therefore uses the entry as it stands at the tag
+  // and the LLM or MFAS of the lane whose tag it is, whatever EVENT or XBAR_SEL writes came before. The
+  // aligner bytes are those of the tag's frame, captured well over a cycle before its tag reaches stage X and
+  // held until the lane's next frame. A select value without a lane gives zero, as in the crossbar.
+  logic [EVENT_ENTRIES-1:0][4:0] next_lane;
+  logic [EVENT_ENTRIES-1:0]      next_key_mfas;
+  logic [EVENT_ENTRIES-1:0][7:0] next_key;
+  logic [EVENT_ENTRIES-1:0][4:0] key_source;
+  logic [EVENT_ENTRIES-1:0][7:0] key_byte;
+  logic [EVENT_ENTRIES-1:0]      key_hit;
 
   always_comb begin
-    pick_llm  = '0;
-    pick_mfas = '0;
-    for (int l = 0; l < SCAN_LANES; l++) begin
-      for (int i = 0; i < LANES; i++) begin
-        pick_llm[l]  = pick_llm[l] | ({8{pick_sel[l] == 5'(i)}} & sc_llm[i]);
-        pick_mfas[l] = pick_mfas[l] | ({8{pick_sel[l] == 5'(i)}} & sc_mfas[i]);
+    for (int e = 0; e < EVENT_ENTRIES; e++) begin
+      next_lane[e]     = event_next[e][28:24];
+      next_key_mfas[e] = event_next[e][23];
+      next_key[e]      = event_next[e][15:8];
+      key_source[e]    = (next_lane[e] < 5'(LANES)) ? xbar_sel[next_lane[e]] : 5'(LANES);
+      key_byte[e]      = '0;
+      if (key_source[e] < 5'(LANES)) begin
+        key_byte[e] = next_key_mfas[e] ? sc_mfas[key_source[e]] : sc_llm[key_source[e]];
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    scan_llm  <= pick_llm;
-    scan_mfas <= pick_mfas;
-  end
-
-  always_comb begin
     for (int e = 0; e < EVENT_ENTRIES; e++) begin
-      for (int l = 0; l < SCAN_LANES; l++) begin
-        scan_hit[e][l] = (entry_key_mfas[e] ? scan_mfas[l] : scan_llm[l]) == entry_key[e];
-      end
-    end
-  end
-
-  // Each scan step clocks the results of its two lanes through a gate of its own.
-  for (genvar p = 0; p < SCAN_STEPS; p++) begin : g_step
-    logic step_clk;
-
-    clock_gate u_step_gate (
-      .clk         (clk),
-      .enable      (scan_step == 4'(p)),
-      .test_enable (scan_en),
-      .gated_clk   (step_clk)
-    );
-
-    always_ff @(posedge step_clk) begin
-      for (int e = 0; e < EVENT_ENTRIES; e++) begin
-        for (int l = 0; l < SCAN_LANES; l++) begin
-          key_hit[e][SCAN_LANES * p + l] <= scan_hit[e][l];
-        end
-      end
+      key_hit[e] <= key_byte[e] == next_key[e];
     end
   end
 
@@ -136,7 +90,7 @@ module marker_rewrite
         entry_offset[e]    = entry_offset[e] | ({3{entry_at_tag[e][j]}} & xb_tag_off[j]);
       end
       entry_load[e]    = |entry_at_tag[e];
-      entry_match[e]   = (|(entry_at_tag[e] & key_hit[e])) & entry_enable[e] & (entry_byte[e] != NO_BYTE);
+      entry_match[e]   = entry_load[e] & key_hit[e] & entry_enable[e] & (entry_byte[e] != NO_BYTE);
       entry_replace[e] = entry_match[e] & !entry_xor[e];
     end
   end
diff --git a/rtl/port/port_regs.sv b/rtl/port/port_regs.sv
index 4e24440..5596a51 100644
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -39,6 +39,7 @@ module port_regs
   output logic [LANES-1:0][4:0]                xbar_sel,
   output logic [LANES-1:0][DELAY_BITS-1:0]     lane_delay,
   output logic [EVENT_ENTRIES-1:0][31:0]       event_table,
+  output logic [EVENT_ENTRIES-1:0][31:0]       event_next,
   output logic                                 inject_arm,
   output logic [4:0]                           inject_lane
 );
@@ -186,12 +187,29 @@ module port_regs
   end
 
   // EVENT TABLE
+  // event_next is the table of the next cycle, for the rewriter's key compare. Its write strobe is decoded from the
+  // bus pins a cycle ahead, which keeps the address decode off the compare's path. The reset, which clears every
+  // entry's enable, is left out of it.
+  logic [EVENT_ENTRIES-1:0] event_write;
+
+  always_ff @(posedge core_clk) begin
+    for (int e = 0; e < EVENT_ENTRIES; e++) begin
+      event_write[e] <= !core_rst && cfg_req && cfg_write && cfg_addr == 10'(ADDR_EVENT + e);
+    end
+  end
+
+  always_comb begin
+    for (int e = 0; e < EVENT_ENTRIES; e++) begin
+      event_next[e] = event_write[e] ? (wdata_q & EVENT_FIELDS) : event_table[e];
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     for (int e = 0; e < EVENT_ENTRIES; e++) begin
       if (core_rst) begin
         event_table[e] <= '0;
-      end else if (write_access && addr_q == 10'(ADDR_EVENT + e)) begin
-        event_table[e] <= wdata_q & EVENT_FIELDS;
+      end else begin
+        event_table[e] <= event_next[e];
       end
     end
   end
