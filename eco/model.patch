--- a/model/arda_model.py
+++ b/model/arda_model.py
@@ -377,6 +377,8 @@
 
 # REGISTER MAP
 ID_VALUE = 0x4D4C5345
+REVISION = 0x01
+INJECT_MASK = 0x31F
 
 
 class RegisterMap:
@@ -437,7 +439,7 @@
         if off == 0x004:
             self.parity_count[port] = 0
         elif off == 0x008:
-            self.inject[port] = data & 0x11F
+            self.inject[port] = data & INJECT_MASK
         elif off == 0x010:
             self.loss[port] &= ~data & 0xFFFFF
         elif off == 0x014:
@@ -458,7 +460,7 @@
         port, off = target
         if port is None:
             return ({0x000: ID_VALUE,
-                     0x004: (self.event_entries << 8) | PORTS,
+                     0x004: (REVISION << 16) | (self.event_entries << 8) | PORTS,
                      0x010: self.port_enable,
                      0x014: None,
                      0x020: self.scratch}[off], False)
@@ -608,6 +610,14 @@
     check(regs.read(0x1000 + 0x100 + 4 * 7)[0] == 7, "XBAR_SEL resets to its index")
     check(regs.read(0x1000 + 0x400 + 4 * 16)[1] is True, "EVENT past the table is unmapped")
     check(regs.read(0x9000)[1] and regs.read(0x0002)[1], "0x9000 and unaligned fail")
+    check(regs.read(0x0004)[0] == 0x00011008, "CONFIG gives revision 1, 16 entries and 8 ports")
+    check(regs.write(0x0004, 0) is False and regs.read(0x0004)[0] == 0x00011008, "CONFIG ignores writes")
+    check(regs.write(0x1008, 0xFFFFFFFF) is False and regs.read(0x1008)[0] == 0x31F,
+          "PARITY_INJECT keeps lane, arm and continuous")
+    check(regs.write(0x1008, 0x200 | 7) is False and regs.read(0x1008)[0] == 0x207,
+          "PARITY_INJECT takes continuous without the arm")
+    regs.reset()
+    check(regs.read(0x1008)[0] == 0, "PARITY_INJECT resets to 0")
 
     # generated vectors are the ones the generator writes now
     if files:
