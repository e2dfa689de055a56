--- a/model/mbf_model.py
+++ b/model/mbf_model.py
@@ -149,11 +149,15 @@
         self.strobe_lead = strobe_lead
         self.depth = depth
 
-    def run(self, frames, downlink, last_cycle, lines_before=0, dropouts=(), level_warnings=()):
+    def run(self, frames, downlink, last_cycle, lines_before=0, dropouts=(), level_warnings=(), grid_starts=()):
         """frames[n][t] is a list of eight lane words, None for a beat that the tile did not run.
 
-        downlink maps a cycle to (byte or None, strobe). Returns the uplink as a list of (cycle, word)."""
-        lines, packet_errors, strobe_errors = self._control(downlink, last_cycle, lines_before)
+        downlink maps a cycle to (byte or None, strobe). grid_starts holds, for each schedule start that sets
+        the frame grid again, the cycle that its edge R begins. Frame n stays at cycle 8n across them. A start
+        counts against a pair when its R lies after the A strobe's edge and no later than the B line's sample 0,
+        so a B strobe sampled in cycles t = 2 to 4 of that start is unpaired too. Returns the uplink as a list
+        of (cycle, word)."""
+        lines, packet_errors, strobe_errors = self._control(downlink, last_cycle, lines_before, grid_starts)
         partials = self._partials(frames, lines)
         words = []
         previous_status = -(1 << 30)
@@ -176,7 +180,7 @@
             previous_status = status_cycle
         return sorted(words)
 
-    def _control(self, downlink, last_cycle, lines_before):
+    def _control(self, downlink, last_cycle, lines_before, grid_starts=()):
         shadow, decoder = Settings(), Decoder()
         role, accepted = ROLE_A, lines_before
         lines, packet_errors, strobe_errors = [], [], []
@@ -194,7 +198,9 @@
                     line = Line(cycle, role, accepted % 32, first_frame(cycle, self.strobe_lead), shadow.copy())
                     previous = lines[-1] if lines else None
                     line.paired = (role == ROLE_B and previous is not None and previous.role == ROLE_A
-                                   and previous.settings.line_len == line.settings.line_len)
+                                   and previous.settings.line_len == line.settings.line_len
+                                   and (cycle - previous.strobe) % 8 == 0
+                                   and not any(previous.strobe + 1 < edge <= 8 * line.first_frame for edge in grid_starts))
                     lines.append(line)
 
             if pending is not None:
