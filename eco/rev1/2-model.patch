Reference model: CRC_PASS, its read-back and reset, cells with a wrong byte 63, and ID with revision code 1.

--- a/model/yapok_fe_model.py
+++ b/model/yapok_fe_model.py
@@ -24,10 +24,21 @@
 RETURN_DELAY = 2           # om_credit on the pins in c lowers the count seen from c+2
 
 
+# REGISTERS
+IDENTITY = 0x5946
+REVISION_CODE = 1          # metal revision code, 0 before release 1.4
+LINK_MASK = (1 << LINKS) - 1
+CRC_PASS = 16              # bit of LINK_ENABLE, final revision only
+
+
 class ModelError(Exception):
     pass
 
 
+def id_value(cells_per_link, crc_check):
+    return IDENTITY << 16 | cells_per_link << 8 | REVISION_CODE << 1 | int(crc_check)
+
+
 # CELL PAYLOAD
 CRC_PRESET = 0xFF          # 0 before release 1.1 of the final revision
 
@@ -41,15 +52,18 @@
     return crc
 
 
-def cell_bytes(tag, link, dest, crc_check):
+def cell_bytes(tag, link, dest, crc_check, bad_crc=False):
     data = [dest & 0x0F, tag & 0xFF, (tag >> 8) & 0xFF, link]
     data += [(tag + 7 * k + 31 * link) % 256 for k in range(4, 63)]
-    data.append(crc8(data) if crc_check else (tag + 7 * 63 + 31 * link) % 256)
+    if bad_crc:
+        data.append(crc8(data) ^ 0xFF)
+    else:
+        data.append(crc8(data) if crc_check else (tag + 7 * 63 + 31 * link) % 256)
     return data
 
 
-def cell_beats(tag, link, dest, crc_check):
-    data = cell_bytes(tag, link, dest, crc_check)
+def cell_beats(tag, link, dest, crc_check, bad_crc=False):
+    data = cell_bytes(tag, link, dest, crc_check, bad_crc)
     return [sum(data[16 * beat + k] << (8 * k) for k in range(16)) for beat in range(4)]
 
 
@@ -172,13 +186,14 @@
 # BLOCK
 
 class Cell:
-    __slots__ = ("cycle", "link", "dest", "tag", "dropped")
+    __slots__ = ("cycle", "link", "dest", "tag", "bad_crc", "dropped")
 
-    def __init__(self, cycle, link, dest, tag):
+    def __init__(self, cycle, link, dest, tag, bad_crc=False):
         self.cycle = cycle
         self.link = link
         self.dest = dest
         self.tag = tag
+        self.bad_crc = bad_crc     # byte 63 wrong
         self.dropped = False
 
 
@@ -208,6 +223,9 @@
         self.far_end_delay = far_end_delay
         self.enable = enable
         self.crc_check = crc_check
+        self.crc_pass = False         # CRC_PASS in this cycle
+        self.crc_pass_next = False    # after this cycle's write
+        self.crc_pass_judged = False  # in the cycle before, when the check stage saw beat 3
         self.arbiter = Arbiter(rule)
         if calibrated:
             # The bench's calibration cell, link 0 to output 0, was accepted in iteration 1.
@@ -257,6 +275,37 @@
         self.consecutive_input = 0   # input matched in slots S and S+1 to different outputs
         self.consecutive_output = 0  # output matched in slots S and S+1 from different inputs
 
+    # REGISTERS
+    # A write is made in the cycle of the call, before step(), and loads at the end of it, so a
+    # cell whose beat 3 reached the check stage in that cycle or earlier is judged with the old
+    # CRC_PASS.
+
+    def read_id(self):
+        return id_value(self.cells_per_link, self.crc_check)
+
+    def read_link_enable(self):
+        return self.enable | int(self.crc_pass) << CRC_PASS
+
+    def write_link_enable(self, value):
+        if value & LINK_MASK != self.enable:
+            raise ModelError(f"cycle {self.cycle}: link enables do not change inside a trace")
+        self.crc_pass_next = self.crc_check and bool(value >> CRC_PASS & 1)
+
+    def core_reset(self):
+        """rst_core_n alone, on a drained block: every register returns to its reset value."""
+        if not self.idle():
+            raise ModelError(f"cycle {self.cycle}: core reset modelled only on a drained block")
+        self.enable = 0
+        self.out_enable = 0
+        self.limits = [0] * LINKS
+        self.credits = [0] * LINKS
+        self.in_flight = [0] * LINKS
+        self.crc_pass = self.crc_pass_next = self.crc_pass_judged = False
+        self.arbiter = Arbiter(self.arbiter.rule)
+        self.last_match = {}
+        for values in self.counters.values():
+            values[:] = [0] * LINKS
+
     # SOURCES
 
     def send(self, cell):
@@ -323,11 +372,17 @@
             dequeued.add((link, output))
             self.status_events.add(n + STATUS_DELAY, (link, output, -1))
             self.output_events.add(n + SOP_DELAY - DEQUEUE_DELAY, (output, cell))
+        # A failed CRC is counted, and the cell is dropped unless CRC_PASS takes it as good.
         for cell in self.decide_events.take(n):
             if cell.dropped:
                 continue
             link = cell.link
-            if cell.dest >= LINKS:
+            crc_error = self.crc_check and cell.bad_crc
+            if crc_error:
+                self.counters["IN_CRC_ERRORS"][link] += 1
+            if crc_error and not self.crc_pass_judged:
+                frees[link] += 1
+            elif cell.dest >= LINKS:
                 self.counters["IN_ERRORS"][link] += 1
                 self.counters["IN_ERROR_CAUSE"][link] |= 1
                 frees[link] += 1
@@ -369,6 +424,8 @@
             self.return_pulses.append((n, output))
             self.in_flight_fall.add(n + RETURN_DELAY, output)
 
+        self.crc_pass_judged = self.crc_pass
+        self.crc_pass = self.crc_pass_next
         self.cycle += 1
 
     def schedule_return(self, output, cycle):
