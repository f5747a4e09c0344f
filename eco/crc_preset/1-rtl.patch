Release 1.1 of the final revision: the CRC-8 register is preset to all ones.

--- a/rtl/fe_crc8.sv
+++ b/rtl/fe_crc8.sv
@@ -71,10 +71,10 @@
 
   // ONE NETWORK FOR EVERY BEAT
   // With an 8-bit CRC and no reflection the running remainder simply adds to the
-  // first byte of the next beat. Beat 3 folds in all 16 bytes, byte 63 included,
-  // and a good cell leaves a remainder of zero because there is no initial value
-  // or final inversion.
-  assign folded = {beat[BEAT_BITS-1:8], beat[7:0] ^ (beat_index == 2'd0 ? 8'h00 : partial)};
+  // first byte of the next beat, and the preset of all ones adds to byte 0 in the
+  // same way. Beat 3 folds in all 16 bytes, byte 63 included, and a good cell
+  // leaves a remainder of zero because there is no final inversion.
+  assign folded = {beat[BEAT_BITS-1:8], beat[7:0] ^ (beat_index == 2'd0 ? 8'hFF : partial)};
 
   always_comb begin
     for (int h = 0; h < 2; h++) begin
