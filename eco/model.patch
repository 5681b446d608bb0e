--- a/model/sfs_model.py
+++ b/model/sfs_model.py
@@ -299,8 +299,8 @@
     def write(self, regs, address, data):
         n = self.n_hyp
         if address == ADDR_CTRL:
-            regs.ctrl = data & 1
-        elif address in STOPPED_ONLY_ADDRESSES and regs.ctrl:
+            regs.ctrl = data & 3
+        elif address in STOPPED_ONLY_ADDRESSES and regs.ctrl & 1:
             raise ModelError(f"write to 0x{address:03X} while CTRL.ENABLE is 1 ends with an error")
         elif address == ADDR_SF_LEN:
             if not 1024 <= data <= 0xFFFFF:
@@ -350,7 +350,7 @@
             restart = False
             for address, data in by_symbol.get(n, []):
                 if address == ADDR_CTRL:
-                    regs.ctrl = data & 1
+                    regs.ctrl = data & 3
                     continue
                 self.write(regs, address, data)
                 restart |= address in RESTART_ADDRESSES
@@ -405,7 +405,7 @@
                 was_running = running
                 self.write(regs, address, data)
                 if address == ADDR_CTRL:
-                    running = bool(regs.ctrl)
+                    running = bool(regs.ctrl & 1)
                     if running and not was_running:
                         epoch += 1
                         state = SEARCH
@@ -477,7 +477,8 @@
                 if pos == pstar:
                     passed = present and score >= regs.track_thresh and not loss
                     if passed:
-                        result.strobes.append(n)
+                        if not regs.ctrl & 2:
+                            result.strobes.append(n)
                         miss = 0
                         hyp_star = sid
                     elif not loss:
