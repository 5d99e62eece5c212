--- a/model/arda_model.py
+++ b/model/arda_model.py
@@ -65,7 +65,7 @@
     def marker_bytes(self, k):
         p = self.params
         fas = list(FAS_BYTES)
-        llm = (p.llm0 + 20 * k) % 240
+        llm = p.llm0 if k == 0 else (p.llm0 + 20 * k) % 240
         mfas = (p.mfas0 + 20 * k) % 256
         if 0 <= k < 32:
             if (p.fas_bad >> k) & 1:
@@ -156,10 +156,11 @@
         self.mfas = 0
 
     def _capture(self, llm, mfas):
-        error = False
+        # The range applies at every capture, the frame that the search found included.
+        error = llm > 239
         if self.prev is not None:
             plm, pmf = self.prev
-            if llm != (plm + 20) % 240 or mfas != (pmf + 20) % 256 or llm > 239:
+            if llm != (plm + 20) % 240 or mfas != (pmf + 20) % 256:
                 error = True
         self.prev = (llm, mfas)
         self.llm = llm
@@ -578,6 +579,15 @@
             for k in range(6)]
     check(errs == [False, False, False, True, True, False], "marker error on a wrong LLM step")
 
+    # marker error on an LLM above 239 in the found frame, and none on the steps after it
+    params = default_lane_params(2, 1, 4)
+    params.llm0 = 246
+    heads = [LaneStream(params).marker_bytes(k) for k in range(3)]
+    aligner = Aligner()
+    errs = [aligner.frame(k, True, head[5], head[6]).marker_error for k, head in enumerate(heads)]
+    check([head[5] for head in heads] == [246, 26, 46] and errs == [True, False, False],
+          "marker error on an LLM above 239 in the found frame")
+
     # delay line: latency 190 + d, fill zeros, Q change gives one empty word
     cycles = 1400
     lane = 6
