diff --git a/rtl/common/tie_cell.sv b/rtl/common/tie_cell.sv
new file mode 100644
index 0000000..e9fd4bc
--- /dev/null
+++ b/rtl/common/tie_cell.sv
@@ -0,0 +1,19 @@
+// Constant bit from one of the kit's tie cells.
+module tie_cell #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // The cell is kept as placed, so that a later revision can move its loads to another tie cell in metal alone.
+  if (VALUE) begin : g_high
+    (* keep *) TIEHIx1_ASAP7_75t_R u_cell (
+      .H (value)
+    );
+  end else begin : g_low
+    (* keep *) TIELOx1_ASAP7_75t_R u_cell (
+      .L (value)
+    );
+  end
+
+endmodule
diff --git a/rtl/port/port_regs.sv b/rtl/port/port_regs.sv
index bafd889..4e24440 100644
--- a/rtl/port/port_regs.sv
+++ b/rtl/port/port_regs.sv
@@ -113,18 +113,34 @@ module port_regs
   end
 
   // PARITY INJECTION
+  // In continuous mode the arm stays set after each inverted word, until software clears it.
+  logic inject_cont;
+  logic inject_cont_hit;
+
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       inject_arm  <= 1'b0;
       inject_lane <= '0;
+      inject_cont <= 1'b0;
     end else if (write_access && addr_q == 10'(ADDR_INJECT)) begin
       inject_arm  <= wdata_q[8];
       inject_lane <= wdata_q[4:0];
-    end else if (inject_done) begin
+      inject_cont <= wdata_q[9];
+    end else if (inject_done && !inject_cont && !inject_cont_hit) begin
       inject_arm <= 1'b0;
     end
   end
 
+  // A word's inject_done comes a cycle after its check, so the mode of the check is kept for it. A single arm
+  // written in that cycle is then not cleared by a word of a continuous run.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      inject_cont_hit <= 1'b0;
+    end else begin
+      inject_cont_hit <= inject_cont;
+    end
+  end
+
   // STICKY LANE FLAGS
   // The aligner pulses come from dp_clk flops, which hold their value while the gate is shut, so they
   // count only in cycles that dp_clk actually started.
@@ -206,6 +222,7 @@ module port_regs
         read_word[15:0] = parity_count;
       end
       10'(ADDR_INJECT): begin
+        read_word[9]   = inject_cont;
         read_word[8]   = inject_arm;
         read_word[4:0] = inject_lane;
       end
diff --git a/rtl/top/reg_hub.sv b/rtl/top/reg_hub.sv
index cea4616..f162efd 100644
--- a/rtl/top/reg_hub.sv
+++ b/rtl/top/reg_hub.sv
@@ -47,6 +47,7 @@ module reg_hub
   localparam logic [9:0]  REG_SCRATCH     = 10'h008;
   localparam logic [31:0] ID_VALUE        = 32'h4D4C5345;
   localparam logic [31:0] CONFIG_VALUE    = {16'd0, 8'(EVENT_ENTRIES), 8'(PORTS)};
+  localparam logic [7:0]  REVISION        = 8'h01;
 
   // PORT MAP (word offsets)
   localparam logic [9:0]  PORT_STATUS_END = 10'h006;
@@ -110,6 +111,7 @@ module reg_hub
   logic [31:0]             result_rdata;
   logic                    result_error;
   logic [31:0]             scratch;
+  logic [7:0]              revision;
 
   // spine
   logic                    spine_req_q;
@@ -338,11 +340,21 @@ module reg_hub
     end
   end
 
+  // REVISION
+  // Each bit comes from a tie cell of its own, so that a later revision can be set in metal alone.
+  for (genvar k = 0; k < 8; k++) begin : g_revision
+    tie_cell #(
+      .VALUE (REVISION[k])
+    ) u_tie (
+      .value (revision[k])
+    );
+  end
+
   // GLOBAL REGISTERS
   always_comb begin
     case (core_addr[11:2])
       REG_ID:          global_rdata = ID_VALUE;
-      REG_CONFIG:      global_rdata = CONFIG_VALUE;
+      REG_CONFIG:      global_rdata = {CONFIG_VALUE[31:24], revision, CONFIG_VALUE[15:0]};
       REG_PORT_ENABLE: global_rdata = {24'd0, port_enable_target};
       REG_PORT_STATE:  global_rdata = {16'd0, gates_open, port_enabled};
       REG_SCRATCH:     global_rdata = scratch;
