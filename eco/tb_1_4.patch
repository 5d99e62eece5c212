--- a/tb/arda_mlse_tb.sv
+++ b/tb/arda_mlse_tb.sv
@@ -2786,8 +2786,8 @@
   // two pipeline depths of the event write part. Only frame 1 is tagged this early, so each port runs for one frame
   // and a window of trials. The ports start one after another, a window apart, and each stops after its window.
   localparam int LANDING_PORTS   = 6;
-  localparam int LANDING_TRIALS  = 96;
-  localparam int LANDING_WRITES  = 320;
+  localparam int LANDING_TRIALS  = 160;
+  localparam int LANDING_WRITES  = 1400;
   localparam int LANDING_WINDOW  = 33;            // tx groups judged around a head, its first group in the middle
   localparam int LANDING_SPACING = 10;            // apb_clk edges from one planned write to the next
   localparam int STREAM_DELAY    = 300;           // core cycles from a port's enable to its stream
@@ -2798,9 +2798,13 @@
   localparam int CASE_MIXED      = 1;
   localparam int CASE_XBAR_NEW   = 2;             // entry keyed on the head of the lane switched to
   localparam int CASE_XBAR_OLD   = 3;             // entry keyed on the head of the lane switched from
+  localparam int CASE_MOVE_MATCH = 4;             // entry moved to a lane whose head it matches
+  localparam int CASE_MOVE_MISS  = 5;             // and to one whose head it does not
+  localparam int CASE_CLEARED    = 6;             // entry written to 0, which names lane 0
   localparam int WRITE_REGISTER  = 0;
   localparam int WRITE_START     = 1;             // enable a port and start its stream
   localparam int WRITE_STOP      = 2;             // disable a port once its heads are judged
+  localparam int WRITE_SWITCH    = 3;             // XBAR_SEL[0] to the input lane of the next head on lane 0
 
   int          lt_count;
   int          lt_case    [LANDING_TRIALS];
@@ -2851,7 +2855,10 @@
       CASE_MISSED:   return "missed entry";
       CASE_MIXED:    return "mixed entry";
       CASE_XBAR_NEW: return "crossbar switch keyed on the new lane";
-      default:       return "crossbar switch keyed on the old lane";
+      CASE_XBAR_OLD: return "crossbar switch keyed on the old lane";
+      CASE_MOVE_MATCH: return "entry moved to a matching head";
+      CASE_MOVE_MISS:  return "entry moved to a head it does not match";
+      default:         return "entry written to 0";
     endcase
   endfunction
 
@@ -2953,7 +2960,6 @@
     longint      window_edge;
     longint      first_window;
     longint      opened;
-    longint      swap_edge;
     logic [7:0]  key;
 
     // Trials: missed entry at 1 to 10 residues a landing, each group on one port, then mixed entry once and each
@@ -3149,17 +3155,20 @@
     window_edge = next_edge(window_edge, last_tag[LANDING_PORTS - 1] + 200);
     add_write(window_edge, WRITE_STOP, LANDING_PORTS - 1, '0, -1);
 
-    // entries' first values after the last start, then every write in time order
-    n = start_edge;
+    if (!order_writes(start_edge, first_window))
+      ok = 1'b0;
+  endtask
+
+  // The entries' first values go after the last start, and then every write in time order.
+  function automatic bit order_writes(longint from, longint first_window);
+    longint n;
+    longint swap_edge;
+    n = from;
     for (int w = 0; w < lw_count; w++)
       if (lw_edge[w] < 0) begin
         lw_edge[w] = n;
         n += LANDING_SPACING;
       end
-    if (n > first_window) begin
-      bench_error("bench: the writes of the entries' first values reach into the first window");
-      ok = 1'b0;
-    end
     for (int w = 1; w < lw_count; w++)
       for (int v = w; v > 0 && lw_edge[v] < lw_edge[v - 1]; v--) begin
         swap_edge = lw_edge[v];
@@ -3170,7 +3179,12 @@
         {lw_data[v], lw_data[v - 1]} = {lw_data[v - 1], lw_data[v]};
         {lw_trial[v], lw_trial[v - 1]} = {lw_trial[v - 1], lw_trial[v]};
       end
-  endtask
+    if (n > first_window) begin
+      bench_error("bench: the writes of the entries' first values reach into the first window");
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
 
   // The group of a judged head goes into its trial, and the last group of the window judges it.
   function automatic bit landing_step(int p, int j, logic [4:0] grp, int m);
@@ -3225,7 +3239,7 @@
     string       entry_text;
     p = lt_port[t];
     j = lt_lane[t];
-    crossbar = lt_case[t] >= CASE_XBAR_NEW;
+    crossbar = lt_case[t] == CASE_XBAR_NEW || lt_case[t] == CASE_XBAR_OLD;
     middle = cur_lc[p] + lt_tag[t] - rx_core_offset(p) - STAGE_O_EDGE;
 
     // An XBAR_SEL write up to u sends the new lane's head, and an EVENT write up to u + 1 is in force at the tag.
@@ -3278,8 +3292,6 @@
   endfunction
 
   task automatic run_event_landing();
-    int          p;
-    int          t;
     int          judged;
     bit          ok;
     for (int q = 0; q < n_ports; q++) begin
@@ -3293,6 +3305,18 @@
     plan_landings(ok);
     if (!ok)
       return;
+    run_landing_plan();
+    judged = 0;
+    for (int k = 0; k < lt_count; k++)
+      judged += lt_judged[k];
+    $display("LANDING %0d of %0d heads judged, stage O cycles %0d to %0d", judged, lt_count, lt_tag[0],
+             lt_tag[lt_count - 1]);
+  endtask
+
+  // The planned writes in time order, with each port's start and stop among them.
+  task automatic run_landing_plan();
+    int p;
+    int t;
     for (int w = 0; w < lw_count; w++) begin
       for (int q = 0; q < n_ports; q++)
         if (park_due[q] >= 0 && core_cyc >= park_due[q]) begin
@@ -3322,9 +3346,28 @@
           set_enable(port_enable_reg & ~(8'h1 << p));
           park_due[p] = core_cyc + 80;
         end
+        // The checker takes the switch as a change in traffic, which must land inside its window.
+        WRITE_SWITCH: begin
+          if (longint'(apb_cyc) > lw_edge[w] + 1)
+            bench_error($sformatf("bench: switch of port %0d output lane 0 due after apb edge %0d came after edge %0d", p,
+                                  lw_edge[w], apb_cyc - 1));
+          while (longint'(apb_cyc) < lw_edge[w] + 1)
+            @(posedge apb_clk);
+          #1ns;
+          if (lane_trial[p][0] >= 0 || lst[p][0] != L_CUR)
+            bench_error($sformatf("bench: port %0d output lane 0 switched before its last head was judged", p));
+          start_transition(p, 0, int'(lw_data[w]), cfg_dly[p][lw_data[w]], 0);
+          cfg_xsel[p][0] = int'(lw_data[w]);
+          lane_trial[p][0] = t;
+          apb_write(port_reg(p, R_XBAR_SEL), lw_data[w]);
+        end
         default: begin
           write_after_edge(lw_edge[w], lw_addr[w], lw_data[w]);
-          if (t >= 0)
+          if (t >= 0 && lt_case[t] >= CASE_MOVE_MATCH)
+            $display("MOVE trial %0d %s: port %0d entry %0d from output lane %0d to %0d (input %0d), heads %0d apart, cfg_ack at %s of the first head and %s of the second in core cycle %0d",
+                     t / 2, case_text(lt_case[t]), lt_port[t], lt_entry[t], lt_lane[t], lt_lane[t + 1], lt_to[t + 1],
+                     lt_tag[t + 1] - lt_tag[t], landing_text(lt_landing[t]), landing_text(lt_landing[t + 1]), lt_ack[t]);
+          else if (t >= 0)
             $display("LANDING trial %0d %s: port %0d output lane %0d, input %0d to %0d, entry %0d, cfg_ack at %s in core cycle %0d",
                      t, case_text(lt_case[t]), lt_port[t], lt_lane[t], lt_from[t], lt_to[t], lt_entry[t],
                      landing_text(lt_landing[t]), lt_ack[t]);
@@ -3332,13 +3375,478 @@
       endcase
     end
     wait_core(80);
+  endtask
+
+  // ENTRIES MOVED AFTER A TAG
+  // Each trial rewrites an entry on the LLM or MFAS byte of output lane b's frame 1 head so that it names lane c, or
+  // to 0, which names lane 0. Its cfg_ack lands from u_b + 2 to u_c + 1, with c's head at stage O 1 to 9 cycles
+  // after b's, so b's head finishes with the old entry and c's head takes the new one. The writes of 0 need a head on
+  // lane 0 each, so after the first on a port XBAR_SEL[0] brings it the head of another input lane, well away from
+  // the judged windows.
+  localparam int MOVE_PORTS    = 8;
+  localparam int MOVE_TRIALS   = 80;
+  localparam int MOVE_SPACINGS = 9;
+  localparam int SWITCH_AFTER  = 200;   // core cycles from a head on lane 0 to the next switch's cfg_ack
+  localparam int SWITCH_LEAD   = 400;   // and from that cfg_ack to the head it brings
+
+  function automatic bit place_move_head(int p, int i, int u, int offset);
+    int f0;
+    f0 = 5 * (u - stream_origin[p] - STAGE_O_EDGE) + offset - FRAME_BITS - cfg_dly[p][i];
+    if (f0 < 160 || f0 > FRAME_BITS - 200)
+      return 1'b0;
+    lane_f0[p][i] = f0;
+    plan_used[p][i] = 1'b1;
+    return 1'b1;
+  endfunction
+
+  // An entry on a late byte of the lane's frame 1 head, keyed on the LLM or MFAS of its frame k. XOR by FF and
+  // replace by the byte's complement both change every bit, so a window cut short at any bit shows.
+  function automatic logic [31:0] late_entry(int p, int out_lane, int in_lane, int k, int byte_sel, bit key_mfas,
+                                             bit xor_op);
+    logic [55:0] head;
+    logic [7:0]  key;
+    logic [7:0]  value;
+    head = lane_marker(p, in_lane, k);
+    key = key_mfas ? head[7:0] : head[15:8];
+    head = lane_marker(p, in_lane, 1);
+    value = xor_op ? 8'hFF : ~head[55 - 8 * byte_sel -: 8];
+    return event_word(out_lane, byte_sel, xor_op, key, value) | (key_mfas ? 32'h00800000 : 32'h0);
+  endfunction
+
+  task automatic plan_moves(output bit ok);
+    int          spec_case    [MOVE_TRIALS];
+    int          spec_spacing [MOVE_TRIALS];
+    int          spec_landing [MOVE_TRIALS];
+    int          moves        [MOVE_PORTS][LANES];
+    int          clears       [MOVE_PORTS][LANES];
+    int          move_count   [MOVE_PORTS];
+    int          clear_count  [MOVE_PORTS];
+    int          queue        [LANES];
+    int          last_tag     [MOVE_PORTS];
+    int          specs;
+    int          length;
+    int          step;
+    int          size;
+    int          made;
+    int          g;
+    int          t;
+    int          e;
+    int          s;
+    int          landing;
+    int          ack;
+    int          u;
+    int          b;
+    int          c;
+    int          source;
+    int          clears_left;
+    int          lane0_free;
+    int          switch_ack;
+    int          switch_write;
+    int          switch_lane;
+    bit          found;
+    longint      n;
+    longint      start_edge;
+    longint      window_edge;
+    longint      first_window;
+    longint      opened;
+
+    // trials, dealt to the ports in turn with the writes of 0 first
+    specs = 0;
+    for (int kind = CASE_CLEARED; kind >= CASE_MOVE_MATCH; kind--)
+      for (s = 1; s <= MOVE_SPACINGS; s++)
+        for (landing = 2; landing <= s + 1; landing++)
+          if (kind == CASE_MOVE_MATCH || landing == 2 || landing == s + 1) begin
+            spec_case[specs] = kind;
+            spec_spacing[specs] = s;
+            spec_landing[specs] = landing;
+            specs++;
+          end
+    for (int q = 0; q < MOVE_PORTS; q++) begin
+      move_count[q] = 0;
+      clear_count[q] = 0;
+    end
+    for (g = 0; g < specs; g++)
+      if (spec_case[g] == CASE_CLEARED)
+        clears[g % MOVE_PORTS][clear_count[g % MOVE_PORTS]++] = g;
+      else
+        moves[g % MOVE_PORTS][move_count[g % MOVE_PORTS]++] = g;
+
+    for (int q = 0; q < n_ports; q++) begin
+      for (int i = 0; i < n_lanes; i++)
+        plan_used[q][i] = 1'b0;
+      for (e = 0; e < WL_EVENTS; e++)
+        entry_free[q][e] = -1;
+    end
+    lt_count = 0;
+    lw_count = 0;
+    ok = 1'b1;
+
+    // Ports start and open their windows one after another as in the writes at a tag.
+    start_edge = longint'(apb_cyc) + 2;
+    window_edge = 0;
+    first_window = -1;
+    for (int p = 0; p < MOVE_PORTS; p++) begin
+      for (int i = 0; i < n_lanes; i++) begin
+        case (i % 4)
+          0:       cfg_dly[p][i] = 0;
+          1:       cfg_dly[p][i] = MAX_DELAY;
+          default: cfg_dly[p][i] = rnd_range(1, MAX_DELAY - 1);
+        endcase
+        if (cfg_dly[p][i] != 0) begin
+          add_write(start_edge, WRITE_REGISTER, port_reg(p, R_DELAY + 4 * i), cfg_dly[p][i], -1);
+          start_edge += LANDING_SPACING;
+        end
+      end
+      start_edge = next_edge(start_edge, 0);
+      add_write(start_edge, WRITE_START, p, '0, -1);
+      stream_origin[p] = landing_ack(start_edge) + STREAM_DELAY;
+      n = next_edge(0, stream_origin[p] + STAGE_O_EDGE + (FRAME_BITS + MAX_DELAY + 160) / 5 + 16);
+      if (n > window_edge)
+        window_edge = n;
+      if (p > 0) begin
+        window_edge = next_edge(window_edge, last_tag[p - 1] + 200);
+        add_write(window_edge, WRITE_STOP, p - 1, '0, -1);
+        window_edge += LANDING_SPACING;
+      end
+      if (first_window < 0)
+        first_window = window_edge;
+      opened = window_edge;
+
+      // the port's writes of 0 spread among its moves
+      length = move_count[p] + clear_count[p];
+      step = length / clear_count[p];
+      made = 0;
+      for (int x = 0; x < length; x++)
+        if (made < clear_count[p] && x == made * step)
+          queue[x] = clears[p][made++];
+        else
+          queue[x] = moves[p][x - made];
+      clears_left = clear_count[p];
+      lane0_free = 0;
+      switch_write = -1;
+      switch_lane = -1;
+      switch_ack = 0;
+      last_tag[p] = 0;
+
+      for (int x = 0; x < length; x++) begin
+        g = queue[x];
+        s = spec_spacing[g];
+        landing = spec_landing[g];
+        t = lt_count;
+
+        // a switch of lane 0 as soon as its last head has passed, for the next write of 0
+        if (switch_lane < 0 && clears_left > 0 && clears_left < clear_count[p] &&
+            (spec_case[g] == CASE_CLEARED || landing_ack(window_edge) >= lane0_free)) begin
+          window_edge = next_edge(window_edge, lane0_free);
+          switch_lane = free_lane(p, 0);
+          plan_used[p][switch_lane] = 1'b1;
+          switch_write = lw_count;
+          switch_ack = landing_ack(window_edge);
+          add_write(window_edge, WRITE_SWITCH, p, switch_lane, -1);
+          window_edge += LANDING_SPACING;
+        end
+
+        // lanes
+        b = free_lane(p, 0);
+        if (b < 0) begin
+          bench_error($sformatf("bench: no free lane on port %0d for move trial %0d", p, t / 2));
+          ok = 1'b0;
+          return;
+        end
+        plan_used[p][b] = 1'b1;
+        if (spec_case[g] != CASE_CLEARED) begin
+          c = free_lane(p, 0);
+          source = c;
+        end else begin
+          c = 0;
+          source = (clears_left == clear_count[p]) ? 0 : switch_lane;
+        end
+        if (c < 0 || source < 0) begin
+          bench_error($sformatf("bench: no free lane on port %0d for move trial %0d", p, t / 2));
+          ok = 1'b0;
+          return;
+        end
+        plan_used[p][source] = 1'b1;
+
+        // the entry's old value, with its byte, key and operation from the trial's number
+        lt_before[t] = late_entry(p, b, b, 1, 5 + g % 2, (g / 2) % 2, (g / 4) % 2);
+        e = 0;
+        for (int y = 1; y < WL_EVENTS; y++)
+          if (entry_free[p][y] < entry_free[p][e])
+            e = y;
+        if (entry_free[p][e] < 0) begin
+          add_write(-1, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_before[t], -1);
+        end else begin
+          window_edge = next_edge(window_edge, entry_free[p][e]);
+          add_write(window_edge, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_before[t], -1);
+          window_edge += LANDING_SPACING;
+        end
+
+        // the timed write, after the switch's lead for a head that a switch brings
+        found = 1'b0;
+        for (int tries = 0; tries < 800 && !found; tries++) begin
+          if (write_gap(window_edge, window_edge) >= 0) begin
+            ack = landing_ack(window_edge);
+            u = ack - landing;
+            found = (source == c || u + s >= switch_ack + SWITCH_LEAD);
+          end
+          if (!found)
+            window_edge++;
+        end
+        if (!found || !place_move_head(p, b, u, g % 5) || !place_move_head(p, source, u + s, (3 * g + 1) % 5)) begin
+          bench_error($sformatf("bench: no apb_clk edge or frame start gives move trial %0d on port %0d", t / 2, p));
+          ok = 1'b0;
+          return;
+        end
+        case (spec_case[g])
+          CASE_MOVE_MATCH: lt_after[t] = late_entry(p, c, source, 1, 5 + (g / 8) % 2, (g / 3) % 2, !((g / 4) % 2));
+          CASE_MOVE_MISS:  lt_after[t] = late_entry(p, c, source, (g / 3) % 2 ? 2 : 0, 5 + (g / 8) % 2, (g / 3) % 2,
+                                                    !((g / 4) % 2));
+          default:         lt_after[t] = '0;
+        endcase
+
+        // one record for each head
+        for (int r = 0; r < 2; r++) begin
+          lt_case[t + r] = spec_case[g];
+          lt_port[t + r] = p;
+          lt_entry[t + r] = e;
+          lt_ack[t + r] = ack;
+          lt_before[t + r] = lt_before[t];
+          lt_after[t + r] = lt_after[t];
+          lt_judged[t + r] = 1'b0;
+        end
+        lt_lane[t] = b;
+        lt_from[t] = b;
+        lt_to[t] = b;
+        lt_landing[t] = landing;
+        lt_tag[t] = u;
+        lt_lane[t + 1] = c;
+        lt_from[t + 1] = source;
+        lt_to[t + 1] = source;
+        lt_landing[t + 1] = landing - s;
+        lt_tag[t + 1] = u + s;
+        add_write(window_edge, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_after[t], t);
+        lane_trial[p][b] = t;
+        if (source == c)
+          lane_trial[p][c] = t + 1;
+        else
+          lw_trial[switch_write] = t + 1;
+        if (spec_case[g] == CASE_CLEARED) begin
+          clears_left--;
+          lane0_free = u + s + SWITCH_AFTER;
+          switch_lane = -1;
+        end
+        entry_free[p][e] = u + s + 4;
+        last_tag[p] = u + s;
+        lt_count += 2;
+        window_edge += LANDING_SPACING;
+      end
+      size = LANDING_SPACING * (n_lanes - (n_lanes + 3) / 4);
+      start_edge += (window_edge - opened - size > LANDING_SPACING) ? window_edge - opened - size : LANDING_SPACING;
+    end
+    window_edge = next_edge(window_edge, last_tag[MOVE_PORTS - 1] + 200);
+    add_write(window_edge, WRITE_STOP, MOVE_PORTS - 1, '0, -1);
+    if (!order_writes(start_edge, first_window))
+      ok = 1'b0;
+  endtask
+
+  task automatic run_entry_move();
+    int judged;
+    bit ok;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = 1'b0;
+      park_due[q] = -1;
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = 1'b1;
+    plan_moves(ok);
+    if (!ok)
+      return;
+    run_landing_plan();
     judged = 0;
     for (int k = 0; k < lt_count; k++)
       judged += lt_judged[k];
-    $display("LANDING %0d of %0d heads judged, stage O cycles %0d to %0d", judged, lt_count, lt_tag[0],
+    $display("MOVE %0d of %0d heads judged, stage O cycles %0d to %0d", judged, lt_count, lt_tag[0],
              lt_tag[lt_count - 1]);
   endtask
 
+  // EVERY ENTRY ON EVERY OUTPUT LANE
+  // All eight entries of a port are written to the output lane of each frame 1 head in turn, so every entry window
+  // of every port acts on every output lane once. Seven entries replace a byte each by its complement, and the
+  // eighth XORs by A5 on the byte of the entry before it, so every byte of every head changes. The checker holds
+  // each rewritten head as the expected one and judges every group of the port's lanes.
+  localparam int SWEEP_GAP    = 20;     // core cycles from a head at stage O to its port's next write
+  localparam int SWEEP_LEAD   = 10;     // and from the last write's cfg_ack to the head
+  localparam int SWEEP_MARGIN = 1500;   // core cycles a port's first head may come after its planned cycle
+
+  // The stacked entry's partner is a replace, or an XOR by FF where it comes later in the table, because a later
+  // replace would hide the stacked XOR.
+  function automatic logic [WL_EVENTS-1:0][31:0] sweep_words(int p, int j, output int stacked);
+    logic [WL_EVENTS-1:0][31:0] words;
+    logic [55:0] head;
+    logic [7:0]  value;
+    int          byte_of [WL_EVENTS];
+    int          partner;
+    int          slot;
+    bit          xor_op;
+    bit          key_mfas;
+    head = lane_marker(p, j, 1);
+    stacked = (j + p) % WL_EVENTS;
+    partner = (stacked + WL_EVENTS - 1) % WL_EVENTS;
+    slot = 0;
+    for (int e = 0; e < WL_EVENTS; e++)
+      if (e != stacked) begin
+        byte_of[e] = (slot + j + p) % 7;
+        slot++;
+      end
+    byte_of[stacked] = byte_of[partner];
+    for (int e = 0; e < WL_EVENTS; e++) begin
+      xor_op = e == stacked || (e == partner && partner > stacked);
+      key_mfas = (e + j + p) % 2 == 1;
+      if (e == stacked)
+        value = 8'hA5;
+      else if (xor_op)
+        value = 8'hFF;
+      else
+        value = ~head[55 - 8 * byte_of[e] -: 8];
+      words[e] = event_word(j, byte_of[e], xor_op, key_mfas ? head[7:0] : head[15:8], value) |
+                 (key_mfas ? 32'h00800000 : 32'h0);
+    end
+    return words;
+  endfunction
+
+  task automatic plan_sweep(output bit ok, output int first_tag, output int last_tag);
+    logic [WL_EVENTS-1:0][31:0] words;
+    logic [55:0] head;
+    logic [55:0] want;
+    logic [55:0] clear;
+    logic [55:0] flip;
+    int          start_due [PORTS];
+    int          stop_due  [PORTS];
+    int          ramp;
+    int          head_cycles;
+    int          next_start;
+    int          next_stop;
+    int          target;
+    int          stacked;
+    int          offset;
+    int          f0;
+    int          u;
+    int          p;
+    int          r;
+    int          j;
+    longint      n;
+    longint      last;
+
+    for (int q = 0; q < n_ports; q++)
+      mvec_on[q] = 1'b1;
+    lt_count = 0;
+    lw_count = 0;
+    ok = 1'b1;
+    ramp = STAGE_O_EDGE + (FRAME_BITS + 160) / 5 + 16;
+    head_cycles = ((WL_EVENTS * LANDING_SPACING + 2) * APB_PS) / period_ps + SWEEP_GAP + SWEEP_LEAD;
+
+    // Port 0 starts at once, and each later port so that its first head can follow the last of the port before.
+    n = next_edge(longint'(apb_cyc) + 2, 0);
+    add_write(n, WRITE_START, 0, '0, -1);
+    stream_origin[0] = landing_ack(n) + STREAM_DELAY;
+    n = next_edge(n + LANDING_SPACING, 0);
+    for (int q = 1; q < n_ports; q++)
+      start_due[q] = stream_origin[0] + q * n_lanes * head_cycles - STREAM_DELAY - SWEEP_MARGIN;
+    next_start = 1;
+    next_stop = 0;
+    first_tag = -1;
+    u = 0;
+
+    for (int k = 0; k <= n_ports * n_lanes; k++) begin
+      p = k / n_lanes;
+      r = k % n_lanes;
+      target = (k == 0) ? 0 : u + SWEEP_GAP;
+
+      // starts and stops due before the head's writes
+      forever begin
+        if (next_start < n_ports && (start_due[next_start] <= target || next_start <= p) &&
+            (next_stop >= p || start_due[next_start] <= stop_due[next_stop])) begin
+          n = next_edge(n, start_due[next_start]);
+          add_write(n, WRITE_START, next_start, '0, -1);
+          stream_origin[next_start] = landing_ack(n) + STREAM_DELAY;
+          next_start++;
+        end else if (next_stop < p && (stop_due[next_stop] <= target || k == n_ports * n_lanes)) begin
+          n = next_edge(n, stop_due[next_stop]);
+          add_write(n, WRITE_STOP, next_stop, '0, -1);
+          next_stop++;
+        end else
+          break;
+        n = next_edge(n + LANDING_SPACING, 0);
+      end
+      if (k == n_ports * n_lanes)
+        break;
+
+      // the port's eight entries on the head's output lane
+      n = next_edge(n, target);
+      j = (7 * r + 3 * p) % LANES;
+      words = sweep_words(p, j, stacked);
+      for (int e = 0; e < WL_EVENTS; e++) begin
+        add_write(n, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), words[e], -1);
+        last = n;
+        n = next_edge(n + LANDING_SPACING, 0);
+      end
+
+      // the head, at offset 0 to 4 in its group
+      offset = (r + p) % 5;
+      u = landing_ack(last) + SWEEP_LEAD;
+      f0 = 5 * (u - stream_origin[p] - STAGE_O_EDGE) + offset - FRAME_BITS;
+      if (f0 < 160) begin
+        u += (164 - f0) / 5;
+        f0 = 5 * (u - stream_origin[p] - STAGE_O_EDGE) + offset - FRAME_BITS;
+      end
+      if (f0 > FRAME_BITS - 200) begin
+        bench_error($sformatf("bench: no frame start puts the head of port %0d output lane %0d at stage O in cycle %0d",
+                              p, j, u));
+        ok = 1'b0;
+        return;
+      end
+      lane_f0[p][j] = f0;
+      head = lane_marker(p, j, 1);
+      want = head;
+      for (int e = 0; e < WL_EVENTS; e++) begin
+        entry_masks(words[e], j, head, clear, flip);
+        want = (want & ~clear) ^ flip;
+      end
+      mvec[p][j][1] = want;
+      mvec_valid[p][j][1] = 1'b1;
+      $display("SWEEP port %0d output lane %0d at stage O in cycle %0d, offset %0d: head %014h expected from %014h, entry %0d stacked on byte %0d",
+               p, j, u, offset, want, head, stacked, int'(words[stacked][22:20]));
+      if (first_tag < 0)
+        first_tag = u;
+      if (r == n_lanes - 1)
+        stop_due[p] = u + 200;
+    end
+    last_tag = u;
+  endtask
+
+  task automatic run_entry_sweep();
+    int first_tag;
+    int last_tag;
+    bit ok;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = 1'b0;
+      park_due[q] = -1;
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = 1'b1;
+    plan_sweep(ok, first_tag, last_tag);
+    if (!ok)
+      return;
+    run_landing_plan();
+    $display("SWEEP %0d heads on %0d ports, %0d entries each, stage O cycles %0d to %0d", n_ports * n_lanes, n_ports,
+             WL_EVENTS, first_tag, last_tag);
+  endtask
+
   // LLM OUT OF RANGE AT THE FOUND FRAME
   // Port 1 alone. The found frame of lanes 0 to 15 carries an LLM of 240 to 255, and lanes 16 to 19 carry LLMs in
   // range. Each lane's frame start puts bit 55 of its found frame at stage S 8 core cycles before a read of
@@ -3568,11 +4076,13 @@
       "workload":    watchdog_ns = 120000;
       "idle":        watchdog_ns = 20000;
       "align":       watchdog_ns = 220000;
-      "xbar_events": watchdog_ns = 220000;
+      "xbar_events": watchdog_ns = 480000;
       "registers":   watchdog_ns = 220000;
       "reset_min":   watchdog_ns = 90000;
       "frames":      watchdog_ns = 260000;
       "frame_loss":  watchdog_ns = 240000;
+      "entry_move":  watchdog_ns = 100000;
+      "entry_sweep": watchdog_ns = 200000;
       default:       watchdog_ns = 60000;
     endcase
     $display("RUN %s seed %0d period %0d ps core phase %0d ps apb phase %0d ps", test_name, seed, period_ps,
@@ -3614,7 +4124,17 @@
         wait_core(100);
         clear_state();
         reset_checker_config();
+        run_entry_move();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
         run_directed("tests/cases/xbar_events.hex");
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_entry_sweep();
       end
       // The register map's run also takes the continuous injection, transmit start, event key and event write
       // checks, since the bench has twelve runs at most.
@@ -3648,6 +4168,8 @@
       "llm_range":      run_llm_range();
       "frame_loss":     run_frame_loss(1'b1);
       "event_landing":  run_event_landing();
+      "entry_move":     run_entry_move();
+      "entry_sweep":    run_entry_sweep();
       default:       bench_error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/cfg_req_spacing.sv
+++ b/tb/cfg_req_spacing.sv
@@ -0,0 +1,47 @@
+`timescale 1ns/1ps
+
+// Spacing of the register requests at each partition's pin, counted in cycles of the top's core clock.
+module cfg_req_spacing #(
+  parameter int PORTS      = 8,
+  parameter int MIN_CYCLES = 15
+) (
+  input logic             core_clk,
+  input logic [PORTS-1:0] cfg_req
+);
+
+  longint cycle = 0;
+  longint last [PORTS];
+  longint closest [PORTS];
+
+  initial
+    for (int p = 0; p < PORTS; p++) begin
+      last[p] = -1;
+      closest[p] = -1;
+    end
+
+  // A plain check and not an immediate assertion, because a build without assertions would drop it.
+  always @(posedge core_clk) begin
+    for (int p = 0; p < PORTS; p++)
+      if (cfg_req[p] === 1'b1) begin
+        if (last[p] >= 0) begin
+          if (closest[p] < 0 || cycle - last[p] < closest[p])
+            closest[p] = cycle - last[p];
+          if (cycle - last[p] < MIN_CYCLES)
+            $error("cfg_req of port %0d %0d core cycles after the one before, at least %0d expected", p,
+                   cycle - last[p], MIN_CYCLES);
+        end
+        last[p] = cycle;
+      end
+    cycle++;
+  end
+
+  final
+    for (int p = 0; p < PORTS; p++)
+      $display("CFG_REQ port %0d closest pulses %0d core cycles apart", p, closest[p]);
+
+endmodule
+
+bind arda_mlse cfg_req_spacing u_cfg_req_spacing (
+  .core_clk (core_clk),
+  .cfg_req  (cfg_req)
+);
