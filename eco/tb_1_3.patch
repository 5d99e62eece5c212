--- a/tb/arda_mlse_tb.sv
+++ b/tb/arda_mlse_tb.sv
@@ -450,7 +450,7 @@
     logic [7:0]  llm;
     logic [7:0]  mfas;
     fas  = 40'hF6F6F62828;
-    llm  = 8'((lane_llm0[g][i] + 20 * k) % 240);
+    llm  = (k == 0) ? 8'(lane_llm0[g][i]) : 8'((lane_llm0[g][i] + 20 * k) % 240);
     mfas = 8'((lane_mfas0[g][i] + 20 * k) % 256);
     if (k >= 0 && k < 32) begin
       if (fas_bad[g][i][k])
@@ -910,6 +910,8 @@
     end
   endfunction
 
+  int lane_trial [PORTS][LANES];   // timed write whose head the output lane carries, or -1
+
   function automatic void check_port(int p);
     logic [99:0] obs;
     logic [4:0]  grp;
@@ -954,6 +956,8 @@
             acq_ones[p] += ones5(grp);
         end
         L_CUR: begin
+          if (lane_trial[p][j] >= 0 && landing_step(p, j, grp, m))
+            continue;
           e = predict_cur(p, j, m);
           if (grp !== e)
             lane_error("data", p, j, m, e, grp);
@@ -1100,6 +1104,8 @@
 
   task automatic apb_call(input bit write, input int addr, input logic [31:0] wdata, input bit checked,
                           input bit exp_err, input bit compare, input logic [31:0] value, input logic [31:0] mask, input string what);
+    if (srv_req)
+      bench_error($sformatf("bench: access of %04h started during the access of %04h", addr, srv_addr));
     srv_write   = write;
     srv_addr    = addr;
     srv_wdata   = wdata;
@@ -2199,7 +2205,7 @@
     // and the closing sequence clock the partition for longer than those heads take to pass.
     while (rx_cyc[p] < stream_start[p] + (7 * FRAME_BITS + first_head) / 5 - 200)
       @(posedge core_clk);
-    set_enable(8'h00);
+    set_enable(port_enable_reg & ~(8'h1 << p));
     wait_core(80);
     parked[p] = 1'b1;
     for (int round = 0; round < 2; round++) begin
@@ -2506,32 +2512,122 @@
     end
   endtask
 
-  // EVENT KEY
-  // Port 0 alone until the heads of frame 1 have left. Entry 0 stands on output lane 3 with the LLM of frame 0 as
-  // its key, which the tagged frame 1 of that lane does not carry, so its head must pass unchanged.
+  // EVENT KEY AND IDLE ENTRIES
+  // Ports 0 and 7 run until the heads of frame 1 have left, and each entry stands on an output lane whose tagged
+  // head of frame 1 it must leave unchanged. Entry 0 of port 0 is on output lane 3 with the LLM of frame 0 as its
+  // key. Every other entry takes one of eight kinds by its index and port: disabled, keyed on frame 0, keyed on the
+  // next lane's LLM, an MFAS key with the LLM's value, no byte, the reset value (output lane 0, FAS byte 1,
+  // replace), a disabled XOR and an XOR keyed on the MFAS of frame 2. A replace clears its byte before the flip, so
+  // a replace entry names a byte that the head does not carry as 0. Other ports would add about a second each.
+  localparam logic [7:0] IDLE_PORTS = 8'h81;
+  localparam int         IDLE_KINDS = 8;
+  localparam int         IDLE_RESET = 5;
+
+  function automatic string idle_text(int kind);
+    case (kind)
+      0:          return "disabled replace";
+      1:          return "replace keyed on frame 0";
+      2:          return "replace keyed on the next lane";
+      3:          return "replace with an MFAS key of the LLM";
+      4:          return "replace on no byte";
+      IDLE_RESET: return "reset value";
+      6:          return "disabled XOR";
+      default:    return "XOR keyed on the MFAS of frame 2";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] idle_entry(int p, int lane, int kind, int byte_sel);
+    logic [55:0] head;
+    logic [7:0]  llm;
+    logic [7:0]  value;
+    head = lane_marker(p, lane, 1);
+    llm = head[15:8];
+    value = ~head[55 - 8 * byte_sel -: 8];
+    case (kind)
+      0:          return event_word(lane, byte_sel, 1'b0, llm, value) & ~32'h80000000;
+      1:          return event_word(lane, byte_sel, 1'b0, frame_llm(p, lane, 0), value);
+      2:          return event_word(lane, byte_sel, 1'b0, frame_llm(p, (lane + 1) % n_lanes, 1), value);
+      3:          return event_word(lane, byte_sel, 1'b0, llm, value) | 32'h00800000;
+      4:          return event_word(lane, 7, 1'b0, llm, value);
+      IDLE_RESET: return '0;
+      6:          return event_word(lane, byte_sel, 1'b1, llm, 8'hFF) & ~32'h80000000;
+      default: begin
+        head = lane_marker(p, lane, 2);
+        return event_word(lane, byte_sel, 1'b1, head[7:0], 8'hFF) | 32'h00800000;
+      end
+    endcase
+  endfunction
+
   task automatic run_event_key();
     logic [55:0] head;
-    int          p;
+    logic [31:0] word;
+    bit          used [LANES];
+    int          kind;
+    int          lane;
+    int          byte_sel;
     int          last_head;
-    p = 0;
     for (int q = 0; q < n_ports; q++) begin
       default_stream(q, q);
-      stream_wanted[q] = (q == p);
+      stream_wanted[q] = IDLE_PORTS[q];
     end
     startup_reset();
     for (int q = 0; q < n_ports; q++)
-      parked[q] = (q != p);
-    head = lane_marker(p, 3, 0);
-    apb_write(port_reg(p, R_EVENT), {1'b1, 2'b00, 5'd3, 1'b0, 3'd5, 1'b0, 3'b000, head[15:8], 8'h00});
-    set_enable(8'h1 << p);
-    wait_settled(8'h1 << p, 3000, "event key start");
-    last_head = 0;
-    for (int i = 0; i < n_lanes; i++)
-      if (lane_f0[p][i] > last_head)
-        last_head = lane_f0[p][i];
-    while (rx_cyc[p] < stream_start[p] + (FRAME_BITS + last_head + 56) / 5 + 100)
-      @(posedge core_clk);
-    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "every lane of port 0 in frame after frame 1");
+      parked[q] = 1'b1;
+    head = lane_marker(0, 3, 0);
+    apb_write(port_reg(0, R_EVENT), {1'b1, 2'b00, 5'd3, 1'b0, 3'd5, 1'b0, 3'b000, head[15:8], 8'h00});
+    $display("EVENT KEY port 0 entry 0 output lane 3 byte 5: replace keyed on frame 0");
+
+    // idle entries, each on a lane of its own but for the reset value's lane 0
+    for (int q = 0; q < n_ports; q++) begin
+      if (!IDLE_PORTS[q])
+        continue;
+      for (int i = 0; i < n_lanes; i++)
+        used[i] = (i == 0 || (q == 0 && i == 3));
+      for (int e = (q == 0) ? 1 : 0; e < event_entries; e++) begin
+        kind = (e + 3 * q) % IDLE_KINDS;
+        lane = 0;
+        if (kind != IDLE_RESET)
+          for (int n = 0; n < n_lanes; n++)
+            if (!used[(5 * q + e + n) % n_lanes]) begin
+              lane = (5 * q + e + n) % n_lanes;
+              break;
+            end
+        used[lane] = 1'b1;
+        head = lane_marker(q, lane, 1);
+        if (kind == 3 && head[7:0] == head[15:8]) begin
+          lane_mfas0[q][lane] = (lane_mfas0[q][lane] + 1) % 256;
+          head = lane_marker(q, lane, 1);
+        end
+        byte_sel = (e + q) % 7;
+        if (head[55 - 8 * byte_sel -: 8] == 8'h00)
+          byte_sel = 0;
+        word = idle_entry(q, lane, kind, byte_sel);
+        if (kind != IDLE_RESET)
+          apb_write(port_reg(q, R_EVENT + 4 * e), word);
+        $display("EVENT KEY port %0d entry %0d output lane %0d byte %0d: %s, %08h", q, e, int'(word[28:24]),
+                 int'(word[22:20]), idle_text(kind), word);
+      end
+    end
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = !IDLE_PORTS[q];
+    set_enable(IDLE_PORTS);
+    wait_settled(IDLE_PORTS, 3000, "event key start");
+
+    // every head of frame 1 unchanged, and tagged
+    for (int q = 0; q < n_ports; q++) begin
+      if (!IDLE_PORTS[q])
+        continue;
+      last_head = 0;
+      for (int i = 0; i < n_lanes; i++)
+        if (lane_f0[q][i] > last_head)
+          last_head = lane_f0[q][i];
+      while (rx_cyc[q] < stream_start[q] + (FRAME_BITS + last_head + 56) / 5 + 100)
+        @(posedge core_clk);
+    end
+    for (int q = 0; q < n_ports; q++)
+      if (IDLE_PORTS[q])
+        apb_expect(port_reg(q, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF,
+                   $sformatf("every lane of port %0d in frame after frame 1", q));
   endtask
 
   // EVENT WRITE TIMING
@@ -2683,6 +2779,736 @@
     apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "every lane of port 6 in frame after frame 1");
   endtask
 
+  // WRITES AT A TAG
+  // Each trial writes one EVENT entry or one XBAR_SEL so that its cfg_ack lands a chosen number of core cycles from
+  // the cycle u in which stage O holds the first group of a frame 1 head, from u - 12 to u + 2, and the head is
+  // judged against the entry that the landing gives. The lane's frame start places the head on its cycle, by the
+  // two pipeline depths of the event write part. Only frame 1 is tagged this early, so each port runs for one frame
+  // and a window of trials. The ports start one after another, a window apart, and each stops after its window.
+  localparam int LANDING_PORTS   = 6;
+  localparam int LANDING_TRIALS  = 96;
+  localparam int LANDING_WRITES  = 320;
+  localparam int LANDING_WINDOW  = 33;            // tx groups judged around a head, its first group in the middle
+  localparam int LANDING_SPACING = 10;            // apb_clk edges from one planned write to the next
+  localparam int STREAM_DELAY    = 300;           // core cycles from a port's enable to its stream
+  localparam int STAGE_O_EDGE    = TAG_EDGE - 2;  // core edges from the first after a group's rx edge to stage O
+  localparam int FIRST_LANDING   = -12;
+  localparam int LAST_LANDING    = 2;
+  localparam int CASE_MISSED     = 0;
+  localparam int CASE_MIXED      = 1;
+  localparam int CASE_XBAR_NEW   = 2;             // entry keyed on the head of the lane switched to
+  localparam int CASE_XBAR_OLD   = 3;             // entry keyed on the head of the lane switched from
+  localparam int WRITE_REGISTER  = 0;
+  localparam int WRITE_START     = 1;             // enable a port and start its stream
+  localparam int WRITE_STOP      = 2;             // disable a port once its heads are judged
+
+  int          lt_count;
+  int          lt_case    [LANDING_TRIALS];
+  int          lt_port    [LANDING_TRIALS];
+  int          lt_lane    [LANDING_TRIALS];       // output lane
+  int          lt_from    [LANDING_TRIALS];       // input lane on the output lane before the write
+  int          lt_to      [LANDING_TRIALS];       // and after it
+  int          lt_entry   [LANDING_TRIALS];
+  int          lt_landing [LANDING_TRIALS];
+  int          lt_ack     [LANDING_TRIALS];
+  int          lt_tag     [LANDING_TRIALS];       // u
+  logic [31:0] lt_before  [LANDING_TRIALS];
+  logic [31:0] lt_after   [LANDING_TRIALS];
+  bit          lt_judged  [LANDING_TRIALS];
+  logic [4:0]  lt_seen    [LANDING_TRIALS][LANDING_WINDOW];
+
+  int          lw_count;
+  longint      lw_edge    [LANDING_WRITES];
+  int          lw_kind    [LANDING_WRITES];
+  int          lw_addr    [LANDING_WRITES];       // the port for a start or stop
+  logic [31:0] lw_data    [LANDING_WRITES];
+  int          lw_trial   [LANDING_WRITES];       // -1 for a write that is not a trial's
+
+  int          stream_origin [PORTS];             // core cycle that the stream's first rx cycle leads into
+  bit          plan_used  [PORTS][LANES];
+  int          entry_free [PORTS][WL_EVENTS];     // first cfg_ack cycle that may rewrite the entry, -1 while unused
+  int          head_count;
+  int          park_due   [PORTS];
+
+  function automatic int landing_ack(longint n);
+    return int'(core_edge_after(longint'(apb_phase_ps) + (n + 4) * APB_PS)) + ENTRY_EDGE;
+  endfunction
+
+  function automatic int rx_core_offset(int p);
+    return (rx_phase_ps[p] > core_phase_ps) ? 1 : 0;
+  endfunction
+
+  function automatic string landing_text(int landing);
+    if (landing < 0)
+      return $sformatf("u-%0d", -landing);
+    if (landing > 0)
+      return $sformatf("u+%0d", landing);
+    return "u";
+  endfunction
+
+  function automatic string case_text(int kind);
+    case (kind)
+      CASE_MISSED:   return "missed entry";
+      CASE_MIXED:    return "mixed entry";
+      CASE_XBAR_NEW: return "crossbar switch keyed on the new lane";
+      default:       return "crossbar switch keyed on the old lane";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] event_word(int lane, int byte_sel, bit xor_op, logic [7:0] key, logic [7:0] value);
+    return {1'b1, 2'b00, 5'(lane), 1'b0, 3'(byte_sel), xor_op, 3'b000, key, value};
+  endfunction
+
+  function automatic logic [7:0] frame_llm(int p, int i, int k);
+    logic [55:0] head;
+    head = lane_marker(p, i, k);
+    return head[15:8];
+  endfunction
+
+  // The frame start that puts the frame 1 head of lane i at stage O in cycle u, at head offsets 0 to 4 in turn.
+  function automatic bit place_head(int p, int i, int u);
+    int f0;
+    f0 = 5 * (u - stream_origin[p] - STAGE_O_EDGE) + head_count % 5 - FRAME_BITS - cfg_dly[p][i];
+    head_count++;
+    if (f0 < 160 || f0 > FRAME_BITS - 200)
+      return 1'b0;
+    lane_f0[p][i] = f0;
+    plan_used[p][i] = 1'b1;
+    return 1'b1;
+  endfunction
+
+  function automatic int free_lane(int p, int skip);
+    int i;
+    for (int n = 0; n < n_lanes; n++) begin
+      i = (n + 7 * p) % LANES;
+      if (!plan_used[p][i] && i != skip)
+        return i;
+    end
+    return -1;
+  endfunction
+
+  function automatic void add_write(longint n, int kind, int addr, logic [31:0] data, int trial);
+    if (lw_count >= LANDING_WRITES) begin
+      bench_error("bench: more planned writes than LANDING_WRITES");
+      return;
+    end
+    lw_edge[lw_count] = n;
+    lw_kind[lw_count] = kind;
+    lw_addr[lw_count] = addr;
+    lw_data[lw_count] = data;
+    lw_trial[lw_count] = trial;
+    lw_count++;
+  endfunction
+
+  function automatic longint next_edge(longint n, int from_cycle);
+    longint e;
+    e = n;
+    while (write_gap(e, e) < 0 || landing_ack(e) < from_cycle)
+      e++;
+    return e;
+  endfunction
+
+  // Residues of u less the output lane's pair, mod 10, that a missed-entry trial at this landing may take. A key
+  // scan that visits each pair once in ten cycles loses an entry written at landing L for 9 + L of its ten phases,
+  // so residues spaced at most 9 + L apart reach a lost landing whatever the scan's phase on the port.
+  function automatic int residue_count(int landing);
+    return (landing >= -8 && landing <= 1) ? (18 + landing) / (9 + landing) : 1;
+  endfunction
+
+  function automatic bit residue_wanted(int landing, logic [9:0] taken, int first, int r);
+    int step;
+    if (first < 0)
+      return 1'b1;
+    step = (landing >= -8 && landing <= 1) ? 9 + landing : 10;
+    for (int k = 0; k < residue_count(landing); k++)
+      if ((first + k * step) % 10 == r && !taken[r])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic plan_landings(output bit ok);
+    int          spec_case    [LANDING_TRIALS];
+    int          spec_landing [LANDING_TRIALS];
+    int          queue        [LANDING_PORTS][LANDING_TRIALS];
+    int          queue_length [LANDING_PORTS];
+    logic [9:0]  taken        [LAST_LANDING - FIRST_LANDING + 1];
+    int          first        [LAST_LANDING - FIRST_LANDING + 1];
+    int          reserved     [LANDING_PORTS];
+    int          last_tag     [LANDING_PORTS];
+    int          specs;
+    int          t;
+    int          g;
+    int          e;
+    int          u;
+    int          ack;
+    int          lane;
+    int          other;
+    int          r;
+    int          best;
+    int          size;
+    bit          found;
+    bit          placed;
+    longint      n;
+    longint      start_edge;
+    longint      window_edge;
+    longint      first_window;
+    longint      opened;
+    longint      swap_edge;
+    logic [7:0]  key;
+
+    // Trials: missed entry at 1 to 10 residues a landing, each group on one port, then mixed entry once and each
+    // crossbar key once a landing, each port taking its share of lanes.
+    specs = 0;
+    for (int k = 0; k < LANDING_PORTS; k++) begin
+      queue_length[k] = 0;
+      reserved[k] = 0;
+    end
+    for (size = 10; size >= 1; size--)
+      for (int landing = FIRST_LANDING; landing <= LAST_LANDING; landing++) begin
+        if (residue_count(landing) != size)
+          continue;
+        best = 0;
+        for (int k = 1; k < LANDING_PORTS; k++)
+          if (reserved[k] < reserved[best])
+            best = k;
+        for (int x = 0; x < size; x++) begin
+          spec_case[specs] = CASE_MISSED;
+          spec_landing[specs] = landing;
+          queue[best][queue_length[best]++] = specs++;
+        end
+        reserved[best] += size;
+        taken[landing - FIRST_LANDING] = '0;
+        first[landing - FIRST_LANDING] = -1;
+      end
+    for (int kind = CASE_XBAR_NEW; kind >= CASE_MIXED; kind--)
+      for (int landing = FIRST_LANDING; landing <= LAST_LANDING; landing++)
+        for (int x = 0; x < (kind == CASE_MIXED ? 1 : 2); x++) begin
+          best = 0;
+          for (int k = 1; k < LANDING_PORTS; k++)
+            if (reserved[k] < reserved[best])
+              best = k;
+          spec_case[specs] = (kind == CASE_XBAR_NEW && x == 1) ? CASE_XBAR_OLD : kind;
+          spec_landing[specs] = landing;
+          queue[best][queue_length[best]++] = specs++;
+          reserved[best] += (kind == CASE_MIXED) ? 1 : 2;
+        end
+
+    // An entry of all zeros keys on an LLM of 0, so no head of frame 1 carries one.
+    for (int q = 0; q < n_ports; q++) begin
+      for (int i = 0; i < n_lanes; i++) begin
+        plan_used[q][i] = 1'b0;
+        if (frame_llm(q, i, 1) == 0)
+          lane_llm0[q][i] = 20;
+      end
+      for (e = 0; e < WL_EVENTS; e++)
+        entry_free[q][e] = -1;
+    end
+    lt_count = 0;
+    lw_count = 0;
+    head_count = 0;
+    ok = 1'b1;
+
+    // Each port's delays come ahead of its start, and port p starts so that its window opens as the window of
+    // port p - 1 closes. A port's delays are 0, 4,800 and values between, by lane.
+    start_edge = longint'(apb_cyc) + 2;
+    window_edge = 0;
+    first_window = -1;
+    for (int p = 0; p < LANDING_PORTS; p++) begin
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
+      for (int x = 0; x < queue_length[p]; x++) begin
+        t = lt_count;
+        g = queue[p][x];
+        lt_case[t] = spec_case[g];
+        lt_landing[t] = spec_landing[g];
+        lt_port[t] = p;
+        lt_judged[t] = 1'b0;
+
+        // lanes that the landing does not choose, and the entry's value before the trial
+        lane = -1;
+        other = -1;
+        if (lt_case[t] != CASE_MISSED) begin
+          lane = free_lane(p, -1);
+          plan_used[p][lane] = 1'b1;
+          if (lt_case[t] != CASE_MIXED) begin
+            other = free_lane(p, lane);
+            plan_used[p][other] = 1'b1;
+          end
+        end
+        case (lt_case[t])
+          CASE_MISSED:   lt_before[t] = '0;
+          CASE_MIXED:    lt_before[t] = event_word(lane, 0, 1'b1, frame_llm(p, lane, 1), 8'h5A);
+          CASE_XBAR_NEW: lt_before[t] = event_word(lane, 0, 1'b1, frame_llm(p, other, 1), 8'hFF);
+          default:       lt_before[t] = event_word(lane, 0, 1'b1, frame_llm(p, lane, 1), 8'hFF);
+        endcase
+
+        // An unused entry is written ahead of the windows, and a used one again once its last tag has passed.
+        e = 0;
+        for (int y = 1; y < WL_EVENTS; y++)
+          if (entry_free[p][y] < entry_free[p][e])
+            e = y;
+        lt_entry[t] = e;
+        if (entry_free[p][e] < 0) begin
+          if (lt_before[t] != 0)
+            add_write(-1, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_before[t], -1);
+        end else begin
+          window_edge = next_edge(window_edge, entry_free[p][e]);
+          add_write(window_edge, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_before[t], -1);
+          window_edge += LANDING_SPACING;
+        end
+
+        // the timed write's edge, and for a missed entry the lane whose pair gives a wanted residue
+        found = 1'b0;
+        for (int tries = 0; tries < 400 && !found; tries++) begin
+          if (write_gap(window_edge, window_edge) >= 0) begin
+            ack = landing_ack(window_edge);
+            u = ack - lt_landing[t];
+            if (lt_case[t] == CASE_MISSED) begin
+              g = lt_landing[t] - FIRST_LANDING;
+              for (int i = 0; i < n_lanes && !found; i++) begin
+                r = ((u - i / 2) % 10 + 10) % 10;
+                if (!plan_used[p][i] && residue_wanted(lt_landing[t], taken[g], first[g], r)) begin
+                  found = 1'b1;
+                  lane = i;
+                  if (first[g] < 0)
+                    first[g] = r;
+                  taken[g][r] = 1'b1;
+                end
+              end
+            end else begin
+              found = 1'b1;
+            end
+          end
+          if (!found)
+            window_edge++;
+        end
+        if (!found) begin
+          bench_error($sformatf("bench: no apb_clk edge gives %s trial %0d on port %0d at %s", case_text(lt_case[t]), t, p,
+                                landing_text(lt_landing[t])));
+          ok = 1'b0;
+          return;
+        end
+
+        // heads, the entry after the trial and the timed write
+        lt_ack[t] = ack;
+        lt_tag[t] = u;
+        lt_lane[t] = lane;
+        lt_from[t] = lane;
+        lt_to[t] = (lt_case[t] >= CASE_XBAR_NEW) ? other : lane;
+        placed = place_head(p, lane, u);
+        if (other >= 0)
+          placed &= place_head(p, other, u);
+        if (!placed) begin
+          bench_error($sformatf("bench: no frame start puts trial %0d's head in cycle %0d", t, u));
+          ok = 1'b0;
+          return;
+        end
+        key = frame_llm(p, lane, 1);
+        case (lt_case[t])
+          CASE_MISSED: lt_after[t] = event_word(lane, 0, 1'b1, key, 8'hFF);
+          CASE_MIXED:  lt_after[t] = event_word(lane, 5, 1'b0, 8'((key + 20) % 240), 8'hB6);
+          default:     lt_after[t] = lt_before[t];
+        endcase
+        if (lt_case[t] >= CASE_XBAR_NEW)
+          add_write(window_edge, WRITE_REGISTER, port_reg(p, R_XBAR_SEL + 4 * lane), other, t);
+        else
+          add_write(window_edge, WRITE_REGISTER, port_reg(p, R_EVENT + 4 * e), lt_after[t], t);
+        entry_free[p][e] = (ack > u ? ack : u) + 4;
+        lane_trial[p][lane] = t;
+        last_tag[p] = u;
+        lt_count++;
+        window_edge += LANDING_SPACING;
+      end
+      size = LANDING_SPACING * (n_lanes - (n_lanes + 3) / 4);
+      start_edge += (window_edge - opened - size > LANDING_SPACING) ? window_edge - opened - size : LANDING_SPACING;
+    end
+    window_edge = next_edge(window_edge, last_tag[LANDING_PORTS - 1] + 200);
+    add_write(window_edge, WRITE_STOP, LANDING_PORTS - 1, '0, -1);
+
+    // entries' first values after the last start, then every write in time order
+    n = start_edge;
+    for (int w = 0; w < lw_count; w++)
+      if (lw_edge[w] < 0) begin
+        lw_edge[w] = n;
+        n += LANDING_SPACING;
+      end
+    if (n > first_window) begin
+      bench_error("bench: the writes of the entries' first values reach into the first window");
+      ok = 1'b0;
+    end
+    for (int w = 1; w < lw_count; w++)
+      for (int v = w; v > 0 && lw_edge[v] < lw_edge[v - 1]; v--) begin
+        swap_edge = lw_edge[v];
+        lw_edge[v] = lw_edge[v - 1];
+        lw_edge[v - 1] = swap_edge;
+        {lw_kind[v], lw_kind[v - 1]} = {lw_kind[v - 1], lw_kind[v]};
+        {lw_addr[v], lw_addr[v - 1]} = {lw_addr[v - 1], lw_addr[v]};
+        {lw_data[v], lw_data[v - 1]} = {lw_data[v - 1], lw_data[v]};
+        {lw_trial[v], lw_trial[v - 1]} = {lw_trial[v - 1], lw_trial[v]};
+      end
+  endtask
+
+  // The group of a judged head goes into its trial, and the last group of the window judges it.
+  function automatic bit landing_step(int p, int j, logic [4:0] grp, int m);
+    int t;
+    int first;
+    t = lane_trial[p][j];
+    first = cur_lc[p] + lt_tag[t] - rx_core_offset(p) - STAGE_O_EDGE - LANDING_WINDOW / 2;
+    if (m < first)
+      return 1'b0;
+    if (m < first + LANDING_WINDOW)
+      lt_seen[t][m - first] = grp;
+    if (m >= first + LANDING_WINDOW - 1) begin
+      judge_landing(t);
+      lane_trial[p][j] = -1;
+      cfg_xsel[p][j] = lt_to[t];
+    end
+    return 1'b1;
+  endfunction
+
+  // Replace clears the byte and then flips it by the value, as the rewriter does.
+  function automatic void entry_masks(logic [31:0] w, int j, logic [55:0] head, output logic [55:0] clear,
+                                      output logic [55:0] flip);
+    int b;
+    clear = '0;
+    flip = '0;
+    b = int'(w[22:20]);
+    if (w[31] && int'(w[28:24]) == j && b != 7 && w[15:8] == (w[23] ? head[7:0] : head[15:8])) begin
+      flip[55 - 8 * b -: 8] = w[7:0];
+      if (!w[19])
+        clear[55 - 8 * b -: 8] = 8'hFF;
+    end
+  endfunction
+
+  function automatic void judge_landing(int t);
+    logic [4:0]  want [LANDING_WINDOW];
+    logic [55:0] head;
+    logic [55:0] clear;
+    logic [55:0] flip;
+    logic [55:0] seen_head;
+    logic [55:0] want_head;
+    logic [31:0] word;
+    bit          crossbar;
+    int          p;
+    int          j;
+    int          src;
+    int          head_src;
+    int          offset;
+    int          middle;
+    int          q;
+    int          bad;
+    string       write_text;
+    string       entry_text;
+    p = lt_port[t];
+    j = lt_lane[t];
+    crossbar = lt_case[t] >= CASE_XBAR_NEW;
+    middle = cur_lc[p] + lt_tag[t] - rx_core_offset(p) - STAGE_O_EDGE;
+
+    // An XBAR_SEL write up to u sends the new lane's head, and an EVENT write up to u + 1 is in force at the tag.
+    head_src = (crossbar && lt_landing[t] > 0) ? lt_from[t] : lt_to[t];
+    word = (crossbar || lt_landing[t] > 1) ? lt_before[t] : lt_after[t];
+    head = lane_marker(p, head_src, 1);
+    offset = (lane_f0[p][head_src] + cfg_dly[p][head_src]) % 5;
+    entry_masks(word, j, head, clear, flip);
+    bad = -1;
+    for (int w = 0; w < LANDING_WINDOW; w++) begin
+      src = (crossbar && w - LANDING_WINDOW / 2 < lt_landing[t]) ? lt_from[t] : lt_to[t];
+      want[w] = predict(p, j, src, cfg_dly[p][src], cur_lc[p], cur_u0[p], cur_m0[p],
+                        middle + w - LANDING_WINDOW / 2);
+      for (int x = 0; x < 5; x++) begin
+        q = 5 * (w - LANDING_WINDOW / 2) + x - offset;
+        if (q >= 0 && q < 56)
+          want[w][x] = (want[w][x] & ~clear[55 - q]) ^ flip[55 - q];
+      end
+      if (lt_seen[t][w] !== want[w] && bad < 0)
+        bad = w;
+    end
+    lt_judged[t] = 1'b1;
+    if (bad < 0)
+      return;
+
+    for (int k = 0; k < 56; k++) begin
+      q = offset + k + 5 * (LANDING_WINDOW / 2);
+      seen_head[55 - k] = lt_seen[t][q / 5][q % 5];
+      want_head[55 - k] = want[q / 5][q % 5];
+    end
+    if (crossbar) begin
+      write_text = $sformatf("XBAR_SEL[%0d] switched from input %0d to %0d", j, lt_from[t], lt_to[t]);
+      if (flip != 0)
+        entry_text = $sformatf("input %0d's head, which the entry matches", head_src);
+      else
+        entry_text = $sformatf("input %0d's head, which the entry does not match", head_src);
+    end else begin
+      write_text = $sformatf("EVENT[%0d] written", lt_entry[t]);
+      if (lt_landing[t] > 1)
+        entry_text = "the old entry";
+      else
+        entry_text = "the new entry";
+      if (flip == 0)
+        entry_text = {entry_text, ", which does not match"};
+    end
+    bench_error($sformatf("%s: port %0d output lane %0d, %s with cfg_ack at %s (core cycle %0d, head at stage O in cycle %0d, offset %0d): head %014h seen, %014h expected from %s; first group differs at tx cycle %0d (%s seen, %s expected)",
+                          case_text(lt_case[t]), p, j, write_text, landing_text(lt_landing[t]), lt_ack[t], lt_tag[t],
+                          offset, seen_head, want_head, entry_text, middle + bad - LANDING_WINDOW / 2,
+                          bits5(lt_seen[t][bad]), bits5(want[bad])));
+  endfunction
+
+  task automatic run_event_landing();
+    int          p;
+    int          t;
+    int          judged;
+    bit          ok;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = 1'b0;
+      park_due[q] = -1;
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = 1'b1;
+    plan_landings(ok);
+    if (!ok)
+      return;
+    for (int w = 0; w < lw_count; w++) begin
+      for (int q = 0; q < n_ports; q++)
+        if (park_due[q] >= 0 && core_cyc >= park_due[q]) begin
+          parked[q] = 1'b1;
+          park_due[q] = -1;
+        end
+      p = lw_addr[w];
+      t = lw_trial[w];
+      case (lw_kind[w])
+        WRITE_START: begin
+          if (longint'(apb_cyc) > lw_edge[w] + 1)
+            bench_error($sformatf("bench: port %0d's start due after apb edge %0d came after edge %0d", p, lw_edge[w],
+                                  apb_cyc - 1));
+          while (longint'(apb_cyc) < lw_edge[w] + 1)
+            @(posedge apb_clk);
+          parked[p] = 1'b0;
+          set_enable(port_enable_reg | (8'h1 << p));
+          start_stream(p, stream_origin[p] - rx_core_offset(p));
+        end
+        WRITE_STOP: begin
+          while (longint'(apb_cyc) < lw_edge[w] + 1)
+            @(posedge apb_clk);
+          for (int k = 0; k < lt_count; k++)
+            if (lt_port[k] == p && !lt_judged[k])
+              bench_error($sformatf("%s: trial %0d's head on port %0d output lane %0d was not judged before the port stopped",
+                                    case_text(lt_case[k]), k, p, lt_lane[k]));
+          set_enable(port_enable_reg & ~(8'h1 << p));
+          park_due[p] = core_cyc + 80;
+        end
+        default: begin
+          write_after_edge(lw_edge[w], lw_addr[w], lw_data[w]);
+          if (t >= 0)
+            $display("LANDING trial %0d %s: port %0d output lane %0d, input %0d to %0d, entry %0d, cfg_ack at %s in core cycle %0d",
+                     t, case_text(lt_case[t]), lt_port[t], lt_lane[t], lt_from[t], lt_to[t], lt_entry[t],
+                     landing_text(lt_landing[t]), lt_ack[t]);
+        end
+      endcase
+    end
+    wait_core(80);
+    judged = 0;
+    for (int k = 0; k < lt_count; k++)
+      judged += lt_judged[k];
+    $display("LANDING %0d of %0d heads judged, stage O cycles %0d to %0d", judged, lt_count, lt_tag[0],
+             lt_tag[lt_count - 1]);
+  endtask
+
+  // LLM OUT OF RANGE AT THE FOUND FRAME
+  // Port 1 alone. The found frame of lanes 0 to 15 carries an LLM of 240 to 255, and lanes 16 to 19 carry LLMs in
+  // range. Each lane's frame start puts bit 55 of its found frame at stage S 8 core cycles before a read of
+  // MARKER_ERROR samples the register, one read for each lane in turn, so every read must show the flags of its own
+  // lane and the lanes before it and no other.
+  localparam int STAGE_S_EDGE    = STAGE_O_EDGE - 38;   // stage O is 190 bits behind stage S at d = 0
+  localparam int MARKER_DEADLINE = 8;
+
+  task automatic read_after_edge(longint n, int addr, output logic [31:0] data);
+    if (longint'(apb_cyc) > n + 1)
+      bench_error($sformatf("bench: timed read of %04h due after apb edge %0d started after edge %0d", addr, n, apb_cyc - 1));
+    while (longint'(apb_cyc) < n + 1)
+      @(posedge apb_clk);
+    #1ns;
+    apb_read(addr, data);
+  endtask
+
+  task automatic run_llm_range();
+    logic [31:0] rd;
+    logic [19:0] want;
+    logic [55:0] head;
+    longint      read_edge [LANES];
+    int          sample [LANES];
+    int          p;
+    int          origin;
+    longint      n;
+    p = 1;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = 1'b0;
+    end
+    for (int i = 0; i < 16; i++)
+      lane_llm0[p][i] = 240 + i;
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = (q != p);
+    set_enable(8'h1 << p);
+
+    // reads, then the frame starts that put each lane's bit 55 on its read
+    origin = core_cyc + 300;
+    n = longint'(apb_cyc) + 2;
+    for (int i = 0; i < n_lanes; i++) begin
+      while (write_gap(n, n) < 0 || landing_ack(n) - 1 - MARKER_DEADLINE < origin + STAGE_S_EDGE + (160 + 55) / 5)
+        n++;
+      read_edge[i] = n;
+      sample[i] = landing_ack(n) - 1;
+      lane_f0[p][i] = 5 * (sample[i] - MARKER_DEADLINE - origin - STAGE_S_EDGE) + i % 5 - 55;
+      n += LANDING_SPACING;
+    end
+    start_stream(p, origin - rx_core_offset(p));
+
+    want = '0;
+    for (int i = 0; i < n_lanes; i++) begin
+      read_after_edge(read_edge[i], port_reg(p, R_MARKER_ERROR), rd);
+      head = lane_marker(p, i, 0);
+      if (i < 16)
+        want[i] = 1'b1;
+      if (rd[19:0] !== want)
+        bench_error($sformatf("LLM out of range: port %0d MARKER_ERROR reads %05h in core cycle %0d, %0d cycles after stage S held bit 55 of lane %0d's found frame with LLM %0d; expected %05h",
+                              p, rd[19:0], sample[i], MARKER_DEADLINE, i, head[15:8], want));
+    end
+    for (int i = 0; i < n_lanes; i++) begin
+      head = lane_marker(p, i, 0);
+      apb_expect(port_reg(p, R_LANE_INFO + 4 * i), {8'h00, head[7:0], head[15:8], 8'h01}, 32'hFFFFFFFF,
+                 $sformatf("LANE_INFO of lane %0d in confirm after its found frame with LLM %0d", i, head[15:8]));
+    end
+    wait_settled(8'h1 << p, 3000, "LLM out of range");
+  endtask
+
+  // LOSS AFTER FIVE MISSES
+  // Every lane of port 2 misses the FAS of frames 2 to 5, and its heads from frame 6 on come five bits late, so the
+  // check of frame 6 is the fifth miss and the late head lies in the next group, which the search compares first.
+  // The lane must lose the frame, find the late head at once, confirm it at frame 7 and then stay in frame through
+  // the missed FAS of frame 8. An aligner that keeps its miss count across that search loses frame 8.
+  // Beside the frames run, this part's heads follow port 0's by LOSS_LEAD core cycles, which puts its reads of
+  // frames 6 and 7 after the frames run's own reads of those frames.
+  localparam int LOSS_PORT     = 2;
+  localparam int LOSS_LEAD     = 6000;
+  localparam int LOSS_SLIP     = 5;
+  localparam int LOSS_DEADLINE = 8;
+  localparam logic [31:0] LOSS_MISSES = 32'h13C;   // frames 2 to 5 and 8
+
+  task automatic wait_rx(int p, int bits);
+    while (rx_cyc[p] < stream_start[p] + bits / 5 + 40)
+      @(posedge core_clk);
+  endtask
+
+  task automatic run_frame_loss(bit alone);
+    logic [31:0] rd;
+    logic [19:0] want;
+    logic [55:0] head;
+    longint      read_edge [LANES];
+    int          sample [LANES];
+    int          p;
+    int          origin;
+    int          last_f0;
+    longint      n;
+    p = LOSS_PORT;
+    if (alone) begin
+      for (int q = 0; q < n_ports; q++) begin
+        default_stream(q, q);
+        stream_wanted[q] = 1'b0;
+      end
+      startup_reset();
+      for (int q = 0; q < n_ports; q++)
+        parked[q] = (q != p);
+    end else begin
+      while (!stream_on[0])
+        @(posedge core_clk);
+      wait_core(LOSS_LEAD - STREAM_DELAY);
+      parked[p] = 1'b0;
+    end
+    set_enable(port_enable_reg | (8'h1 << p));
+
+    // reads of frame 6, then the frame starts that put bit 39 of each lane's fifth missed FAS on its read
+    origin = core_cyc + STREAM_DELAY;
+    n = longint'(apb_cyc) + longint'(6 * FRAME_BITS / 5) * period_ps / APB_PS;
+    for (int i = 0; i < n_lanes; i++) begin
+      while (write_gap(n, n) < 0 ||
+             landing_ack(n) - 1 - LOSS_DEADLINE < origin + STAGE_S_EDGE + (6 * FRAME_BITS + 200 + 39) / 5)
+        n++;
+      read_edge[i] = n;
+      sample[i] = landing_ack(n) - 1;
+      lane_f0[p][i] = 5 * (sample[i] - LOSS_DEADLINE - origin - STAGE_S_EDGE) + i % 5 - 39 - 6 * FRAME_BITS;
+      fas_bad[p][i] = LOSS_MISSES;
+      n += LANDING_SPACING;
+    end
+    last_f0 = lane_f0[p][n_lanes - 1];
+    if (lane_f0[p][0] < 160 || last_f0 > FRAME_BITS - 200)
+      bench_error($sformatf("bench: frame loss plan puts frame starts at %0d to %0d bits", lane_f0[p][0], last_f0));
+    start_stream(p, origin - rx_core_offset(p));
+
+    // four misses keep every lane in frame
+    wait_rx(p, FRAME_BITS + last_f0 + 56);
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "frame loss: ALIGN_STATUS after frame 1");
+    wait_rx(p, 5 * FRAME_BITS + last_f0 + 56);
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "frame loss: ALIGN_STATUS after four misses");
+    apb_expect(port_reg(p, R_LOSS_STATUS), 32'h0, 32'hFFFFFFFF, "frame loss: LOSS_STATUS after four misses");
+    for (int i = 0; i < n_lanes; i++)
+      frame_start[p][i] += LOSS_SLIP;
+
+    // fifth miss
+    want = '0;
+    for (int i = 0; i < n_lanes; i++) begin
+      read_after_edge(read_edge[i], port_reg(p, R_LOSS_STATUS), rd);
+      want[i] = 1'b1;
+      if (rd[19:0] !== want)
+        bench_error($sformatf("frame loss: port %0d LOSS_STATUS reads %05h in core cycle %0d, %0d cycles after stage S held bit 39 of lane %0d's fifth missed FAS; expected %05h",
+                              p, rd[19:0], sample[i], LOSS_DEADLINE, i, want));
+    end
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'h0, 32'hFFFFFFFF, "frame loss: ALIGN_STATUS after the fifth miss");
+    for (int i = 0; i < n_lanes; i++) begin
+      head = lane_marker(p, i, 6);
+      apb_expect(port_reg(p, R_LANE_INFO + 4 * i), {8'h00, head[7:0], head[15:8], 8'h01}, 32'hFFFFFFFF,
+                 $sformatf("frame loss: LANE_INFO of lane %0d in confirm on its late head of frame 6", i));
+    end
+    apb_write(port_reg(p, R_LOSS_STATUS), 32'hFFFFF);
+    apb_expect(port_reg(p, R_LOSS_STATUS), 32'h0, 32'hFFFFFFFF, "frame loss: LOSS_STATUS cleared");
+
+    // confirm at frame 7, then one miss at frame 8
+    wait_rx(p, 7 * FRAME_BITS + LOSS_SLIP + last_f0 + 56);
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF,
+               "frame loss: ALIGN_STATUS after the confirm of frame 7");
+    wait_rx(p, 8 * FRAME_BITS + LOSS_SLIP + last_f0 + 56);
+    apb_expect(port_reg(p, R_LOSS_STATUS), 32'h0, 32'hFFFFFFFF, "frame loss: LOSS_STATUS after one miss in the new lock");
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF,
+               "frame loss: ALIGN_STATUS after one miss in the new lock");
+    wait_settled(8'h1 << p, 3000, "frame loss");
+  endtask
+
   // Every state array gets its value here, because gate-level runs fill
   // uninitialized bench variables at random.
   function automatic void clear_state();
@@ -2713,6 +3539,7 @@
       for (int j = 0; j < n_lanes; j++) begin
         lst[p][j] = L_GAP;
         replay_from[p][j] = 0;
+        lane_trial[p][j] = -1;
       end
     end
     clear_heads();
@@ -2740,11 +3567,12 @@
     case (test_name)
       "workload":    watchdog_ns = 120000;
       "idle":        watchdog_ns = 20000;
-      "align":       watchdog_ns = 200000;
-      "xbar_events": watchdog_ns = 150000;
+      "align":       watchdog_ns = 220000;
+      "xbar_events": watchdog_ns = 220000;
       "registers":   watchdog_ns = 220000;
       "reset_min":   watchdog_ns = 90000;
-      "frames":      watchdog_ns = 220000;
+      "frames":      watchdog_ns = 260000;
+      "frame_loss":  watchdog_ns = 240000;
       default:       watchdog_ns = 60000;
     endcase
     $display("RUN %s seed %0d period %0d ps core phase %0d ps apb phase %0d ps", test_name, seed, period_ps,
@@ -2763,9 +3591,31 @@
       "enable_seq":  run_enable_seq();
       "resets":      run_resets();
       "reset_min":   run_reset_min();
-      "frames":      run_frames();
-      "align":       run_directed("tests/cases/align.hex");
-      "xbar_events": run_directed("tests/cases/xbar_events.hex");
+      // The frames run takes the loss part on another port beside it.
+      "frames": begin
+        fork
+          run_frames();
+          run_frame_loss(1'b0);
+        join
+      end
+      // The alignment run takes the LLM range part ahead of its vectors, and the crossbar and rewriter run the
+      // writes at a tag.
+      "align": begin
+        run_llm_range();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_directed("tests/cases/align.hex");
+      end
+      "xbar_events": begin
+        run_event_landing();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_directed("tests/cases/xbar_events.hex");
+      end
       // The register map's run also takes the continuous injection, transmit start, event key and event write
       // checks, since the bench has twelve runs at most.
       "registers": begin
@@ -2795,6 +3645,9 @@
       "transmit_start": run_transmit_start();
       "event_key":      run_event_key();
       "event_write":    run_event_write();
+      "llm_range":      run_llm_range();
+      "frame_loss":     run_frame_loss(1'b1);
+      "event_landing":  run_event_landing();
       default:       bench_error($sformatf("unknown test %s", test_name));
     endcase
 
