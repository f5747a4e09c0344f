Bench: cell payload and check value with the CRC-8 preset of all ones, idle data that leaves a zero remainder, and directed cases that tell the two presets apart.

--- a/tb/yapok_fe_tb_pkg.sv
+++ b/tb/yapok_fe_tb_pkg.sv
@@ -44,6 +44,8 @@
     longint      at;          // cycle of beat 0, or -1 for as soon as a credit is held
     bit          use_credit;
     bit          bad_crc;
+    bit          zeros;       // every byte 0, byte 63 included
+    bit          preset_zero; // byte 63 from a CRC register preset to 0
     fate_t       fate;
   } cell_t;
 
@@ -64,6 +66,8 @@
   endfunction
 
   // CELL PAYLOAD
+  localparam logic [7:0] CRC_PRESET = 8'hFF;  // 0 before release 1.1 of the final revision
+
   function automatic logic [7:0] crc8_step(logic [7:0] crc, logic [7:0] data);
     crc = crc ^ data;
     for (int bit_index = 0; bit_index < 8; bit_index++)
@@ -72,13 +76,13 @@
   endfunction
 
   function automatic logic [CELL_BITS-1:0] cell_payload(int link, int dest, int tag, bit crc_revision,
-                                                          bit bad_crc);
+                                                          bit bad_crc, logic [7:0] preset = CRC_PRESET);
     logic [CELL_BITS-1:0] data;
     logic [7:0] crc;
     logic [7:0] byte_value;
 
     data = '0;
-    crc = 8'h00;
+    crc = preset;
     for (int k = 0; k < 63; k++) begin
       case (k)
         0:       byte_value = 8'(dest & 15);
--- a/tb/yapok_fe_tb.sv
+++ b/tb/yapok_fe_tb.sv
@@ -69,6 +69,7 @@
   longint      phase_base = 0;
   bit          phase_known = 0;
   bit          idle_junk = 0;     // random im_data in idle cycles
+  logic [BEAT_BITS-1:0] idle_beat = '0;  // im_data in idle cycles otherwise
   int          next_tag = 0;
   int          link_count = LINKS;  // loop bound kept out of constant folding
 
@@ -191,6 +192,8 @@
     item.at = -1;
     item.use_credit = 1'b1;
     item.bad_crc = 1'b0;
+    item.zeros = 1'b0;
+    item.preset_zero = 1'b0;
     item.fate = dest < LINKS ? DELIVER : DROP;
     return item;
   endfunction
@@ -462,7 +465,11 @@
     tx_busy[l] = 1'b1;
     tx_next[l] = 0;
     tx_idle[l] = 0;
-    tx_data[l] = cell_payload(l, item.dest, item.tag, crc_revision, item.bad_crc);
+    if (item.zeros)
+      tx_data[l] = '0;
+    else
+      tx_data[l] = cell_payload(l, item.dest, item.tag, crc_revision, item.bad_crc,
+                                item.preset_zero ? 8'h00 : CRC_PRESET);
     if (item.use_credit) begin
       if (credits[l] < 1)
         fail($sformatf("cell %0d on link %0d would be sent without a credit", item.tag, l));
@@ -489,7 +496,7 @@
     logic [BEAT_BITS-1:0] beat;
     valid = 1'b0;
     sop = 1'b0;
-    beat = idle_junk ? {rand32(), rand32(), rand32(), rand32()} : '0;
+    beat = idle_junk ? {rand32(), rand32(), rand32(), rand32()} : idle_beat;
 
     if (!tx_busy[l] && !tx_stop[l] && !core_in_reset) begin
       if (tx_queue[index16(l)].size() == 0 && tx_auto[l])
@@ -1319,8 +1326,11 @@
     bring_up(32, 8, '1);
     calibrate();
 
-    // One bad destination on every link. The zero idle data behind it has a CRC remainder of
-    // zero, so a check stage that took an idle cycle for a last beat would count more errors.
+    // One bad destination on every link. The idle data behind it is FF in byte 0 and zero
+    // elsewhere, which leaves a CRC remainder of zero under the preset of all ones, so a check
+    // stage that took an idle cycle for a last beat would count more errors. Zero idle data
+    // would leave F9 and hide such a stage behind the CRC check.
+    idle_beat = BEAT_BITS'(CRC_PRESET);
     for (int l = 0; l < link_count; l++) begin
       send(l, make_cell(10 + l % 6));
       errors_sb[l]++;
@@ -1920,6 +1930,42 @@
       if (!crc_revision && !arrival.exists(item.tag))
         fail("base revision dropped a cell for its byte 63");
     end
+
+    // CRC PRESET
+    // A cell of zeros passes a CRC preset to 0 and fails the preset of all ones. Then one cell
+    // on link 8 with byte 63 from each preset, the same bytes 0 to 62 and the same tag.
+    if (crc_revision) begin
+      cell_t blank = make_cell(0, 0);
+      cell_t current = make_cell(3);
+      cell_t former = current;
+      blank.zeros = 1'b1;
+      blank.fate = DROP;
+      blank.at = next_phase(0, 4);
+      send(8, blank);
+      while (cyc < blank.at + 13)
+        tick();
+      if (credits[8] != cpl)
+        fail($sformatf("credit for a cell of zeros not back 10 cycles after its last beat (%0d)", credits[8]));
+      tick(40);
+      reg_expect(IN_CRC_ERRORS + 12'd8, 1, "after a cell of zeros");
+
+      current.at = next_phase(0, 4);
+      send(8, current);
+      wait_tag(current.tag, 200);
+      tick(20);
+      former.preset_zero = 1'b1;
+      former.fate = DROP;
+      former.at = next_phase(0, 4);
+      send(8, former);
+      while (cyc < former.at + 13)
+        tick();
+      if (credits[8] != cpl)
+        fail($sformatf("credit for a cell with byte 63 from a preset of 0 not back 10 cycles after its last beat (%0d)",
+                       credits[8]));
+      tick(40);
+      reg_expect(IN_CRC_ERRORS + 12'd8, 2, "after a cell of zeros and a cell with byte 63 from a preset of 0");
+      reg_expect(IN_CELLS + 12'd8, 1, "after one cell with byte 63 from each preset");
+    end
     drain();
     check_idle_registers();
 
@@ -2358,7 +2404,12 @@
       for (int k = 0; k < check.len(); k++)
         crc = crc8_step(crc, check.getc(k));
       if (crc != 8'hF4)
-        fail("CRC-8 of 123456789 is not F4");
+        fail("CRC-8 of 123456789 from 0 is not F4");
+      crc = CRC_PRESET;
+      for (int k = 0; k < check.len(); k++)
+        crc = crc8_step(crc, check.getc(k));
+      if (crc != 8'hFB)
+        fail("CRC-8 of 123456789 from the preset is not FB");
     end
 
     // Both resets at start; the core reset is short against every run.
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -92,8 +92,9 @@
                stray beats, and cells with no free buffer (every buffer held toward a blocked output, and
                one of them cut short). ``IN_ERRORS``, ``IN_ERROR_CAUSE`` (then cleared by W1C),
                ``IN_CELLS`` and the final credit count are exact. Every link also gets one bad
-               destination followed by zero idle data, and every link fills all its buffers before
-               the cells with no free buffer. A buffer freed by read control, a bad-destination drop
+               destination followed by idle data of FF in byte 0 and zero elsewhere, whose CRC
+               remainder is zero, and every link fills all its buffers before the cells with no free
+               buffer. A buffer freed by read control, a bad-destination drop
                and a cut-short drop on one link are swept over ten relative offsets, with all credits
                back after each.
 limits         Far-end round trip of 40 cycles and limit 16 under full load, limits rewritten with the
@@ -126,7 +127,10 @@
                read back, a counter wrapping, a counter written while events arrive, W1C, and ``ID``. A
                cell with a wrong byte 63 is dropped with its credit back within ten cycles and counted in
                ``IN_CRC_ERRORS`` in the final revision (also with a bad destination), and passes unchanged
-               in the base revision, where ``IN_CRC_ERRORS`` reads 0. One-cycle core resets are swept over
+               in the base revision, where ``IN_CRC_ERRORS`` reads 0. In the final revision a cell of
+               zeros, and a cell whose byte 63 was computed from a CRC preset of 0, are each dropped
+               with the same credit timing and counted, while the same cell with byte 63 from the
+               preset of all ones is delivered. One-cycle core resets are swept over
                the last beat of a cell with a bad CRC, which the input module finishes sending, and
                ``IN_CRC_ERRORS`` must read 0 after each. A core reset with ``scan_mode`` high, which
                bypasses the synchroniser, must clear ``LINK_ENABLE``, ``OUT_ENABLE`` and the limits.
