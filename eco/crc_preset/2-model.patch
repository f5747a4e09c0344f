Reference model: CRC-8 preset of all ones.

--- a/model/yapok_fe_model.py
+++ b/model/yapok_fe_model.py
@@ -29,9 +29,11 @@
 
 
 # CELL PAYLOAD
+CRC_PRESET = 0xFF          # 0 before release 1.1 of the final revision
 
-def crc8(data):
-    crc = 0
+
+def crc8(data, preset=CRC_PRESET):
+    crc = preset
     for byte in data:
         crc ^= byte
         for _ in range(8):
