--- a/tb/arda_mlse_tb.sv
+++ b/tb/arda_mlse_tb.sv
@@ -338,6 +338,11 @@
   // when it runs again.
   bit parked [PORTS];
 
+  // A transmit clock may also be held alone, with the port enabled. It resumes at its own phase, and the
+  // count of its first edge is kept.
+  bit tx_held [PORTS];
+  int tx_resume_cyc [PORTS];
+
   // Take $realtime into a real first: cast inside one expression, Verilator
   // reads it as a whole number of nanoseconds.
   function automatic longint now_ps();
@@ -388,10 +393,11 @@
       wait (setup_done);
       #(tx_phase_ps[gp] * 1ps);
       forever begin
-        if (parked[gp]) begin
-          wait (!parked[gp]);
+        if (parked[gp] || tx_held[gp]) begin
+          wait (!parked[gp] && !tx_held[gp]);
           #(to_phase_ps(tx_phase_ps[gp]) * 1ps);
           tx_cyc[gp] = cycles_at_now(tx_phase_ps[gp]);
+          tx_resume_cyc[gp] = tx_cyc[gp] + 1;
         end
         tx_clk[gp] = 1'b1;
         tx_cyc[gp]++;
@@ -1495,7 +1501,7 @@
   // Fixed placements, taken ahead of the random plan: they reach the key compare, tag offset and clear
   // of single entries and output lanes that it leaves out. The lane's source delay is moved by up to four
   // bits to put its head at the offset.
-  localparam int WL_PINS = 4;
+  localparam int WL_PINS = 5;
 
   function automatic bit event_pin(int p, int e, output int lane, output int offset);
     int pin [WL_PINS][4];
@@ -1503,6 +1509,7 @@
     pin[1] = '{3, 2, 6, 0};
     pin[2] = '{3, 3, 18, 1};
     pin[3] = '{7, 5, 13, 2};
+    pin[4] = '{1, 2, 3, 1};
     for (int n = 0; n < WL_PINS; n++)
       if (pin[n][0] == p && pin[n][1] == e) begin
         lane = pin[n][2];
@@ -2205,6 +2212,477 @@
     end
   endtask
 
+  // CONTINUOUS PARITY INJECTION
+  // A lane's word is written once a round of 20 core cycles, so a continuous injection that stands for a whole
+  // number of rounds inverts exactly that many of its words at any slot phase. The bench cannot see the slot
+  // counter, so it times a pair of PARITY_INJECT writes for a gap of whole rounds instead: each write crosses into
+  // the core side at the first core edge after the apb_clk edge that carries its request, and the gap is taken
+  // only where every edge of the first access cycles gives the same whole number of rounds, away from core edges.
+  localparam int APB_PS         = 10000;
+  localparam int EDGE_MARGIN_PS = 30;
+  localparam int WINDOWS_MAX    = 3;
+  longint window_edge   [WINDOWS_MAX + 1];
+  int     window_rounds [WINDOWS_MAX];
+
+  function automatic longint core_edge_after(longint t);
+    longint rel;
+    longint n;
+    longint ph;
+    rel = t - longint'(core_phase_ps);
+    n = rel / longint'(period_ps);
+    ph = rel - n * longint'(period_ps);
+    if (ph < EDGE_MARGIN_PS || ph > period_ps - EDGE_MARGIN_PS)
+      return -1;
+    return n + 1;
+  endfunction
+
+  // Core cycles between accesses started after apb_clk edges n0 and n1, or -1 where the edges disagree.
+  function automatic int write_gap(longint n0, longint n1);
+    longint e0;
+    longint e1;
+    int     gap;
+    gap = -1;
+    for (int m = 1; m <= 5; m++) begin
+      e0 = core_edge_after(longint'(apb_phase_ps) + (n0 + m) * APB_PS);
+      e1 = core_edge_after(longint'(apb_phase_ps) + (n1 + m) * APB_PS);
+      if (e0 < 0 || e1 < 0 || (m > 1 && int'(e1 - e0) != gap))
+        return -1;
+      gap = int'(e1 - e0);
+    end
+    return gap;
+  endfunction
+
+  function automatic bit plan_windows(longint from, int windows, int min_gap);
+    int  gap;
+    bit  found;
+    for (longint n0 = from; n0 < from + 400; n0++) begin
+      window_edge[0] = n0;
+      found = 1;
+      for (int w = 0; w < windows && found; w++) begin
+        found = 0;
+        for (int a = min_gap; a < min_gap + 100 && !found; a++) begin
+          gap = write_gap(window_edge[w], window_edge[w] + a);
+          if (gap > 0 && gap % 20 == 0) begin
+            window_edge[w + 1] = window_edge[w] + a;
+            window_rounds[w] = gap / 20;
+            found = 1;
+          end
+        end
+      end
+      if (found)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // The write's access starts on the apb_clk edge after edge n.
+  task automatic write_after_edge(longint n, int addr, logic [31:0] data);
+    if (longint'(apb_cyc) > n + 1)
+      bench_error($sformatf("bench: timed write of %04h due after apb edge %0d started after edge %0d", addr, n, apb_cyc - 1));
+    while (longint'(apb_cyc) < n + 1)
+      @(posedge apb_clk);
+    #1ns;
+    apb_write(addr, data);
+  endtask
+
+  task automatic expect_count_between(int p, int lo, int hi, string what);
+    logic [31:0] rd;
+    apb_read(port_reg(p, R_PARITY_COUNT), rd);
+    if (int'(rd[15:0]) < lo || int'(rd[15:0]) > hi)
+      bench_error($sformatf("%s: PARITY_COUNT of port %0d reads %0d, expected %0d to %0d", what, p, rd[15:0], lo, hi));
+  endtask
+
+  // Port 3 alone. Lane 7 is at d = 0 and lane 18 at d = 4,800, and the lanes that differ from either in one bit of
+  // the lane number or one slot of the round are at d = 2,400, so that a word counted on the wrong lane comes back
+  // at another time.
+  task automatic run_parity_cont();
+    logic [31:0] rd;
+    bit          err;
+    bit          aborted;
+    int          cycles;
+    int          served;
+    int          p;
+    int          lane_a;
+    int          lane_b;
+    int          words;
+    int          due;
+    logic [19:0] neighbours;
+    logic [19:0] phases;
+    longint      origin;
+    longint      at_edge;
+    int          gap;
+    int          trials;
+    p = 3;
+    lane_a = 7;
+    lane_b = 18;
+    neighbours = 20'hB_816C;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = (q == p);
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = 1'b1;
+
+    // revision and reset values
+    apb_expect(R_CONFIG, {8'h00, 8'h01, 8'(event_entries), 8'h08}, 32'hFFFFFFFF, "CONFIG with revision 1");
+    apb_write(R_CONFIG, 32'hFFFFFFFF);
+    apb_expect(R_CONFIG, {8'h00, 8'h01, 8'(event_entries), 8'h08}, 32'hFFFFFFFF, "CONFIG ignores a write");
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h0, 32'hFFFFFFFF, "PARITY_INJECT after reset");
+    set_delay(p, lane_b, MAX_DELAY, 0);
+    for (int i = 0; i < n_lanes; i++)
+      if (neighbours[i])
+        set_delay(p, i, MAX_DELAY / 2, 0);
+    parked[p] = 1'b0;
+    set_enable(8'h1 << p);
+    wait_settled(8'h1 << p, 3000, "parity start");
+
+    // continuous without the arm, and all ones with no lane 31
+    apb_write(port_reg(p, R_PARITY_INJ), 32'h200 | lane_a);
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h200 | lane_a, 32'hFFFFFFFF, "continuous without the arm reads back");
+    wait_core(100);
+    apb_expect(port_reg(p, R_PARITY_COUNT), 32'h0, 32'hFFFF, "no injection without the arm");
+    apb_write(port_reg(p, R_PARITY_INJ), 32'hFFFFFFFF);
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h31F, 32'hFFFFFFFF, "PARITY_INJECT after a write of all ones");
+    wait_core(100);
+    apb_expect(port_reg(p, R_PARITY_COUNT), 32'h0, 32'hFFFF, "no injection on lane 31");
+
+    // single shot as in release 1.1
+    apb_write(port_reg(p, R_PARITY_INJ), 32'h100 | lane_a);
+    wait_core(100);
+    apb_expect(port_reg(p, R_PARITY_INJ), lane_a, 32'hFFFFFFFF, "single-shot arm clears once the word is written");
+    apb_expect(port_reg(p, R_PARITY_COUNT), 32'h1, 32'hFFFF, "one word from the single-shot arm");
+    apb_write(port_reg(p, R_PARITY_COUNT), 32'h0);
+
+    // continuous on lane 7, ended by clearing the arm
+    if (!plan_windows(longint'(apb_cyc) + 2, 1, 50))
+      bench_error("bench: no apb_clk edges give a window of whole rounds");
+    words = window_rounds[0];
+    write_after_edge(window_edge[0], port_reg(p, R_PARITY_INJ), 32'h300 | lane_a);
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h300 | lane_a, 32'hFFFFFFFF, "continuous arm stays set");
+    expect_count_between(p, 1, words - 1, "continuous injection counts while it stands");
+    write_after_edge(window_edge[1], port_reg(p, R_PARITY_INJ), 32'h200 | lane_a);
+    $display("PARITY continuous window of %0d rounds on lane %0d", words, lane_a);
+    apb_expect(port_reg(p, R_PARITY_COUNT), words, 32'hFFFF, "one count for each word of the continuous window");
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h200 | lane_a, 32'hFFFFFFFF, "arm cleared by software, continuous kept");
+    wait_core(200);
+    apb_expect(port_reg(p, R_PARITY_COUNT), words, 32'hFFFF, "no injection once the arm is cleared");
+    apb_write(port_reg(p, R_PARITY_COUNT), 32'h0);
+
+    // lane 7, then lane 18 while armed
+    if (!plan_windows(longint'(apb_cyc) + 2, 2, 50))
+      bench_error("bench: no apb_clk edges give two windows of whole rounds");
+    write_after_edge(window_edge[0], port_reg(p, R_PARITY_INJ), 32'h300 | lane_a);
+    write_after_edge(window_edge[1], port_reg(p, R_PARITY_INJ), 32'h300 | lane_b);
+    due = int'(core_edge_after(longint'(apb_phase_ps) + (window_edge[1] + 1) * APB_PS)) + 20 * 48;
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h300 | lane_b, 32'hFFFFFFFF, "lane changed while armed");
+    write_after_edge(window_edge[2], port_reg(p, R_PARITY_INJ), 32'h200 | lane_b);
+    $display("PARITY windows of %0d rounds on lane %0d and %0d rounds on lane %0d", window_rounds[0], lane_a,
+             window_rounds[1], lane_b);
+    apb_expect(port_reg(p, R_PARITY_COUNT), window_rounds[0], 32'hFFFF, "lane 7's words counted, lane 18's still in the ring");
+    if (core_cyc >= due)
+      bench_error("bench: the count of lane 7 alone was read after lane 18's first word came back");
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h200 | lane_b, 32'hFFFFFFFF, "arm cleared on lane 18");
+    wait_core(1100);
+    apb_expect(port_reg(p, R_PARITY_COUNT), window_rounds[0] + window_rounds[1], 32'hFFFF,
+               "both windows counted once read back at d = 4800");
+
+    // A single shot on lane 31, which names no lane, must stand while lane 7's words pass. It is written once in
+    // each core cycle of a round, counted from an apb_clk edge since the slot counter is not seen.
+    phases = '0;
+    origin = -1;
+    gap = 0;
+    trials = 0;
+    while (phases != 20'hFFFFF && trials < 60) begin
+      apb_write(port_reg(p, R_PARITY_INJ), 32'h300 | lane_a);
+      at_edge = longint'(apb_cyc) - 1;
+      for (int n = 0; n < 200; n++) begin
+        gap = write_gap(origin < 0 ? at_edge : origin, at_edge);
+        if (gap >= 0 && !phases[gap % 20])
+          break;
+        at_edge++;
+      end
+      if (gap < 0 || phases[gap % 20]) begin
+        bench_error("bench: no apb_clk edge in 200 gives a cycle of the round not yet taken");
+        break;
+      end
+      if (origin < 0)
+        origin = at_edge;
+      write_after_edge(at_edge, port_reg(p, R_PARITY_INJ), 32'h11F);
+      phases[gap % 20] = 1'b1;
+      trials++;
+      apb_expect(port_reg(p, R_PARITY_INJ), 32'h11F, 32'hFFFFFFFF,
+                 $sformatf("single shot on lane 31 written in cycle %0d of the round under continuous injection on lane 7",
+                           gap % 20));
+    end
+    $display("PARITY single shots on lane 31 in all 20 cycles of a round took %0d trials", trials);
+    if (phases != 20'hFFFFF)
+      bench_error($sformatf("bench: single shots reached only the cycles %05h of a round", phases));
+
+    // core reset while injecting, and an access in the first cycle after it
+    apb_write(port_reg(p, R_PARITY_COUNT), 32'h0);
+    apb_write(port_reg(p, R_PARITY_INJ), 32'h300 | lane_a);
+    wait_core(100);
+    expect_count_between(p, 2, 32'hFFFF, "continuous injection before the core reset");
+    pulse_core_reset(64);
+    apb_xfer(1'b0, port_reg(p, R_PARITY_INJ), '0, rd, err, cycles, aborted);
+    if (!err && (rd !== 32'h0 || cycles != 7))
+      bench_error($sformatf("PARITY_INJECT in the first access after a core reset: %08h in cycle %0d", rd, cycles));
+    if (err && cycles != 2)
+      bench_error($sformatf("access refused after a core reset in cycle %0d", cycles));
+    wait_core_ready(20, served);
+    apb_expect(port_reg(p, R_PARITY_INJ), 32'h0, 32'hFFFFFFFF, "PARITY_INJECT reset by the core reset");
+    apb_expect(port_reg(p, R_PARITY_COUNT), 32'h0, 32'hFFFF, "PARITY_COUNT reset by the core reset");
+    apb_expect(R_CONFIG, {8'h00, 8'h01, 8'(event_entries), 8'h08}, 32'hFFFFFFFF, "CONFIG after the core reset");
+    set_enable(8'h1 << p);
+    wait_settled(8'h1 << p, 3000, "parity after the core reset");
+    wait_core(200);
+    apb_expect(port_reg(p, R_PARITY_COUNT), 32'h0, 32'hFFFF, "no injection after the core reset");
+  endtask
+
+  // TRANSMIT READER START
+  // Port 0's transmit clock is held while the port is enabled, and released once data fills the transmit FIFO.
+  // The enable takes two edges of the released clock to cross and one to open the gate. The reader's two
+  // synchronizer flops then give the pointer held since the last disable for two more edges, so the fourth move
+  // of the pointer comes on the ninth edge at the earliest and the first data word on the tenth. Each disable
+  // lands a number of core cycles after its enable that differs mod 8 from the others, so the held pointer
+  // takes each of its eight values once.
+  localparam int RESUME_DATA_EDGE = 10;
+
+  task automatic run_transmit_start();
+    int     p;
+    int     gap;
+    int     edge_of_data;
+    longint enable_edge;
+    longint disable_edge;
+    p = 0;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = (q == p);
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = (q != p);
+
+    for (int trial = 0; trial <= 8; trial++) begin
+      // enable, with the transmit clock held after the first trial
+      tx_held[p] = trial > 0;
+      enable_edge = longint'(apb_cyc) + 1;
+      while (write_gap(enable_edge, enable_edge) < 0)
+        enable_edge++;
+      disturb(p, 1'b1);
+      write_after_edge(enable_edge, R_PORT_ENABLE, 32'h1 << p);
+      port_enable_reg = 8'h1 << p;
+      if (!stream_on[p])
+        start_stream(p, rx_cyc[p] + 32);
+      if (trial > 0) begin
+        wait_core(300);
+        tx_resume_cyc[p] = -1;
+        tx_held[p] = 1'b0;
+        wait (tx_resume_cyc[p] >= 0);
+      end
+      wait_settled(8'h1 << p, 3000, "transmit start");
+      if (trial > 0) begin
+        edge_of_data = cur_m0[p] - tx_resume_cyc[p] + 1;
+        $display("TRANSMIT START trial %0d first data on edge %0d of the released transmit clock", trial, edge_of_data);
+        if (edge_of_data < RESUME_DATA_EDGE)
+          bench_error($sformatf("transmit start: first data on edge %0d of the released transmit clock, not before edge %0d",
+                                edge_of_data, RESUME_DATA_EDGE));
+      end
+
+      // disable at a gap of trial mod 8 core cycles from the enable, mod 8
+      gap = -1;
+      for (disable_edge = longint'(apb_cyc) + 1; disable_edge < longint'(apb_cyc) + 200; disable_edge++) begin
+        gap = write_gap(enable_edge, disable_edge);
+        if (gap >= 0 && gap % 8 == trial % 8)
+          break;
+      end
+      if (gap < 0 || gap % 8 != trial % 8)
+        bench_error($sformatf("bench: no apb_clk edge gives a disable %0d core cycles after the enable, mod 8", trial % 8));
+      disturb(p, 1'b0);
+      write_after_edge(disable_edge, R_PORT_ENABLE, 32'h0);
+      port_enable_reg = 8'h0;
+      wait_core(100);
+    end
+  endtask
+
+  // EVENT KEY
+  // Port 0 alone until the heads of frame 1 have left. Entry 0 stands on output lane 3 with the LLM of frame 0 as
+  // its key, which the tagged frame 1 of that lane does not carry, so its head must pass unchanged.
+  task automatic run_event_key();
+    logic [55:0] head;
+    int          p;
+    int          last_head;
+    p = 0;
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = (q == p);
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = (q != p);
+    head = lane_marker(p, 3, 0);
+    apb_write(port_reg(p, R_EVENT), {1'b1, 2'b00, 5'd3, 1'b0, 3'd5, 1'b0, 3'b000, head[15:8], 8'h00});
+    set_enable(8'h1 << p);
+    wait_settled(8'h1 << p, 3000, "event key start");
+    last_head = 0;
+    for (int i = 0; i < n_lanes; i++)
+      if (lane_f0[p][i] > last_head)
+        last_head = lane_f0[p][i];
+    while (rx_cyc[p] < stream_start[p] + (FRAME_BITS + last_head + 56) / 5 + 100)
+      @(posedge core_clk);
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "every lane of port 0 in frame after frame 1");
+  endtask
+
+  // EVENT WRITE TIMING
+  // The key compare visits each output lane once in ten core cycles, so an entry written 11 or more core cycles
+  // ahead of a tag is in force at that tag. Closer than that the compare may still hold the old entry, against the
+  // interface specification's rule for the next tag, so no trial comes closer. Each trial writes entry 0 of port 6
+  // with a new output lane and that lane's LLM of frame 1 as its key, 11 to 14 cycles ahead of the lane's tag of
+  // frame 1, which the lane's delay places. The entry held before keys on another lane's LLM, so a compare older
+  // than the write leaves the head unchanged. The tags' cycles, less their lanes' scan steps, take each even
+  // residue mod 16 once, so a scan that takes up to 16 cycles is stale at one trial or more whatever its phase.
+  // The two edge counts below are the RTL's pipeline depths, read once from the entry and the tag inside the port.
+  localparam int WRITE_TRIALS  = 8;
+  localparam int WRITE_SPACING = 10;     // apb_clk edges from one timed write to the next
+  localparam int STREAM_LEAD   = 2000;   // rx cycles from the plan to the stream's start
+  localparam int TAG_EDGE      = 47;     // core edges from the first after the head group's rx edge to the tag's
+  localparam int ENTRY_EDGE    = 12;     // core edges from the last before apb_clk edge n + 5 of a write timed
+                                         // after edge n to the one that writes the entry
+
+  task automatic run_event_write();
+    logic [55:0] head;
+    logic [7:0]  value;
+    logic [31:0] word [WRITE_TRIALS];
+    int          lane [WRITE_TRIALS];
+    int          delay [WRITE_TRIALS];
+    int          lead [WRITE_TRIALS];
+    longint      write_edge [WRITE_TRIALS];
+    int          leads [4];
+    logic [7:0]  residues;
+    bit          used [LANES];
+    bit          found;
+    int          p;
+    int          start;
+    int          entry;
+    int          tag;
+    int          group;
+    int          residue;
+    int          d;
+    int          i;
+    int          byte_sel;
+    int          last_bit;
+    int          rx_ref;
+    int          rx_to_core;
+    longint      rx_ref_ps;
+    longint      t;
+    longint      n;
+    p = 6;
+    leads = '{12, 13, 11, 14};
+    for (int q = 0; q < n_ports; q++) begin
+      default_stream(q, q);
+      stream_wanted[q] = (q == p);
+    end
+    startup_reset();
+    for (int q = 0; q < n_ports; q++)
+      parked[q] = (q != p);
+
+    // rx edges against core edges
+    @(posedge core_clk);
+    #1ps;
+    t = now_ps();
+    rx_ref = rx_cyc[p];
+    rx_ref_ps = t - (t - longint'(rx_phase_ps[p])) % longint'(period_ps);
+    rx_to_core = int'((rx_ref_ps - longint'(core_phase_ps)) / longint'(period_ps) + 2) - rx_ref;
+    start_stream(p, rx_ref + STREAM_LEAD);
+
+    // plan
+    for (int j = 0; j < n_lanes; j++)
+      used[j] = 1'b0;
+    residues = '0;
+    start = rnd_range(0, LANES - 1);
+    n = (rx_ref_ps + longint'(STREAM_LEAD + FRAME_BITS / 5 - 40) * longint'(period_ps) - longint'(apb_phase_ps)) / APB_PS;
+    for (int trial = 0; trial < WRITE_TRIALS; trial++) begin
+      found = 0;
+      for (int k = 0; k < 400 && !found; k++) begin
+        if (write_gap(n, n) >= 0) begin
+          entry = int'(core_edge_after(longint'(apb_phase_ps) + (n + 4) * APB_PS)) + ENTRY_EDGE;
+          for (int x = 0; x < 4 && !found; x++) begin
+            tag = entry + leads[(trial + x) % 4];
+            group = tag - TAG_EDGE - rx_to_core - stream_start[p];
+            for (int m = 0; m < n_lanes; m++) begin
+              i = (start + m) % LANES;
+              // The trial number mod 5 gives the head's bit offset in its group. The earliest lanes go first,
+              // which leaves the later ones the smaller delays.
+              d = 5 * group + trial % 5 - lane_f0[p][i] - FRAME_BITS;
+              residue = (tag - 1 - i / 2) % 16;
+              if (!used[i] && residue % 2 == 0 && !residues[residue / 2] && d >= 0 && d <= MAX_DELAY &&
+                  (!found || d > delay[trial])) begin
+                found = 1;
+                lane[trial] = i;
+                delay[trial] = d;
+                lead[trial] = leads[(trial + x) % 4];
+                write_edge[trial] = n;
+              end
+            end
+          end
+        end
+        if (!found)
+          n++;
+      end
+      if (!found) begin
+        bench_error($sformatf("bench: no apb_clk edge and lane give event write trial %0d", trial));
+        return;
+      end
+      used[lane[trial]] = 1'b1;
+      residue = (entry + lead[trial] - 1 - lane[trial] / 2) % 16;
+      residues[residue / 2] = 1'b1;
+      n += WRITE_SPACING;
+    end
+
+    // entries, expected heads and delays
+    for (int e = 0; e < WL_EVENTS; e++)
+      wl_event[p][e] = '0;
+    for (int trial = 0; trial < WRITE_TRIALS; trial++) begin
+      byte_sel = (5 + trial) % 7;
+      head = lane_marker(p, lane[trial], 1);
+      value = 8'(rnd());
+      if (trial % 2 == 0 && value == head[55 - 8 * byte_sel -: 8])
+        value = ~value;
+      if (trial % 2 == 1 && value == 8'h00)
+        value = 8'h5A;
+      word[trial] = {1'b1, 2'b00, 5'(lane[trial]), 1'b0, 3'(byte_sel), 1'(trial % 2), 3'b000, head[15:8], value};
+      wl_event[p][0] = word[trial];
+      mvec[p][lane[trial]][1] = apply_events(p, lane[trial], head);
+      mvec_valid[p][lane[trial]][1] = 1'b1;
+      set_delay(p, lane[trial], delay[trial], 0);
+    end
+    mvec_on[p] = 1'b1;
+    wl_event[p][0] = '0;
+
+    // entry 0 keys on frame 0 until the first trial
+    head = lane_marker(p, lane[0], 0);
+    apb_write(port_reg(p, R_EVENT), {word[0][31:16], head[15:8], word[0][7:0]});
+    set_enable(8'h1 << p);
+    if (rx_cyc[p] >= stream_start[p] - 40)
+      bench_error("bench: port 6 enabled after its stream started");
+    wait_settled(8'h1 << p, STREAM_LEAD + 3000, "event write start");
+
+    // trials
+    for (int trial = 0; trial < WRITE_TRIALS; trial++) begin
+      write_after_edge(write_edge[trial], port_reg(p, R_EVENT), word[trial]);
+      $display("EVENT WRITE trial %0d output lane %0d at d %0d, entry written %0d core cycles ahead of its tag of frame 1",
+               trial, lane[trial], delay[trial], lead[trial]);
+    end
+    last_bit = 0;
+    for (int trial = 0; trial < WRITE_TRIALS; trial++)
+      if (lane_f0[p][lane[trial]] + delay[trial] > last_bit)
+        last_bit = lane_f0[p][lane[trial]] + delay[trial];
+    while (rx_cyc[p] < stream_start[p] + (FRAME_BITS + last_bit + 56) / 5 + 100)
+      @(posedge core_clk);
+    apb_expect(port_reg(p, R_ALIGN_STATUS), 32'hFFFFF, 32'hFFFFFFFF, "every lane of port 6 in frame after frame 1");
+  endtask
+
   // Every state array gets its value here, because gate-level runs fill
   // uninitialized bench variables at random.
   function automatic void clear_state();
@@ -2215,6 +2693,7 @@
     for (int p = 0; p < n_ports; p++) begin
       stream_wanted[p] = 1'b0;
       parked[p] = 1'b0;
+      tx_held[p] = 1'b0;
       rx_cyc[p] = 0;
       tx_cyc[p] = 0;
       rx_rst_wait[p] = 0;
@@ -2263,7 +2742,7 @@
       "idle":        watchdog_ns = 20000;
       "align":       watchdog_ns = 200000;
       "xbar_events": watchdog_ns = 150000;
-      "registers":   watchdog_ns = 150000;
+      "registers":   watchdog_ns = 220000;
       "reset_min":   watchdog_ns = 90000;
       "frames":      watchdog_ns = 220000;
       default:       watchdog_ns = 60000;
@@ -2287,7 +2766,35 @@
       "frames":      run_frames();
       "align":       run_directed("tests/cases/align.hex");
       "xbar_events": run_directed("tests/cases/xbar_events.hex");
-      "registers":   run_directed("tests/cases/registers.hex");
+      // The register map's run also takes the continuous injection, transmit start, event key and event write
+      // checks, since the bench has twelve runs at most.
+      "registers": begin
+        run_parity_cont();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_transmit_start();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_event_key();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_event_write();
+        set_enable(8'h00);
+        wait_core(100);
+        clear_state();
+        reset_checker_config();
+        run_directed("build/eco/src/tests/cases/registers.hex");
+      end
+      "parity_cont":    run_parity_cont();
+      "transmit_start": run_transmit_start();
+      "event_key":      run_event_key();
+      "event_write":    run_event_write();
       default:       bench_error($sformatf("unknown test %s", test_name));
     endcase
 
