--- a/model/rcc_model.py
+++ b/model/rcc_model.py
@@ -25,7 +25,7 @@
 EVENT_WORDS = 25
 SLOT_WORDS = 4
 SLOTS = 1024
-REVISION = 0x01
+REVISION = 0x02
 
 ID = 0x000
 VERSION = 0x001
@@ -279,13 +279,11 @@
             return False
         if address >= CAL_BASE:
             self._write_calibration(address, data)
-            self.registers.rejected = 0
             return True
         if not self.registers.accepts(address, data):
             self.registers.rejected = 1
             return False
         self.registers.values[address] = data
-        self.registers.rejected = 0
         if address == CONTROL and data & CONTROL_CORE_RESET:
             self.reset_core()
         return True
@@ -307,8 +305,11 @@
             return 0x5243
         if address == VERSION:
             return (self.depth << 8) | REVISION
+        # STATUS.rejected holds until the read that returns it
         if address == STATUS:
-            return int(self.synced and not self.core_reset) | (self.registers.rejected << 1)
+            value = int(self.synced and not self.core_reset) | (self.registers.rejected << 1)
+            self.registers.rejected = 0
+            return value
         if address in COUNTER_BY_ADDRESS:
             value = self.counters[COUNTER_BY_ADDRESS[address]]
             self.snapshot[address + 1] = (value >> 16) & 0xFFFF
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -102,6 +102,18 @@
     assert chip.reads["low"] == 0x1111 and chip.reads["high"] == 0x7777
 
 
+def test_rejected_held_until_read():
+    stimulus = [(10, "write", model.ORBIT_LENGTH, 1039), (11, "write", model.LATENCY, 40),
+                (12, "write", model.LINK_ENABLE, 0x0F), (13, "read", model.STATUS, "held"),
+                (14, "read", model.STATUS, "cleared"), (15, "write", model.ID, 0),
+                (16, "read", model.STATUS, "again"), (17, "write", model.VERSION, 0),
+                (18, "reset",), (19, "read", model.STATUS, "reset"),
+                (20, "read", model.VERSION, "version")]
+    chip = model.run_model(stimulus, depth=8)
+    assert chip.reads["held"] == 2 and chip.reads["cleared"] == 0 and chip.reads["again"] == 2
+    assert chip.reads["reset"] == 0 and chip.reads["version"] == 0x0802
+
+
 def test_bad_inputs_fail():
     expect_error(model.link_word, 32, 0, 0, 0)
     expect_error(model.RccModel, 7)
