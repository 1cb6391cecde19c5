--- a/model/louvar_model.py
+++ b/model/louvar_model.py
@@ -196,6 +196,13 @@
         for _ in range(epochs):
             self.step()
 
+    def drop_summary(self):
+        # DROP_SUMMARY: bit p is 1 while DROP[p] is not 0
+        return sum(1 << p for p in range(PORTS) if self.drops[p])
+
+    def clear_drops(self, port):
+        self.drops[port] = 0
+
     def delivered_count(self):
         return sum(len(cells) for cells in self.delivered)
 
@@ -335,6 +342,29 @@
     return ok, f"{from_zero} grants from input 0, {to_fifteen} to output 15"
 
 
+def check_drop_summary():
+    # Ports 3, 6, 12 and 15 send to output 15, which is off, and the others
+    # to their own output, so that only those four overflow their VOQ.
+    chosen = 1 << 3 | 1 << 6 | 1 << 12 | 1 << 15
+
+    def traffic(port, count, rng):
+        return 15 if chosen >> port & 1 else port
+
+    plane = Plane(traffic, voq_limit=4, out_enable=0x7FFF)
+    plane.run(100)
+    plane.sending = False
+    plane.run(16)
+    before = plane.drop_summary()
+    plane.clear_drops(6)
+    cleared = plane.drop_summary()
+    plane.sending = True
+    plane.run(16)
+    after = plane.drop_summary()
+    ok = before == chosen and cleared == chosen & ~(1 << 6) and after == chosen
+    return ok, (f"DROP_SUMMARY {before:04X} with four ports overflowing, "
+                f"{cleared:04X} after clearing DROP[6], {after:04X} after more drops")
+
+
 CHECKS = [
     ("lfsr", check_lfsr),
     ("maximal", check_maximal),
@@ -345,6 +375,7 @@
     ("starvation", check_starvation),
     ("order and loss", check_order_and_loss),
     ("enables", check_enables),
+    ("drop summary", check_drop_summary),
 ]
 
 
