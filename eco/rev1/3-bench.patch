Bench: ID with revision code 1, and CRC_PASS through writes, both resets, every link and a write in the cycle in which a cell is judged.

--- a/tb/yapok_fe_tb_pkg.sv
+++ b/tb/yapok_fe_tb_pkg.sv
@@ -22,6 +22,10 @@
   localparam logic [11:0] OUT_CREDIT_ERRORS = 12'h210;
 
   localparam logic [15:0] ID_MAGIC = 16'h5946;
+  localparam logic [6:0]  REVISION_CODE = 7'd1;  // metal revision code, 0 before release 1.4
+
+  // LINK_ENABLE BITS
+  localparam int CRC_PASS = 16;  // final revision: a cell that fails the CRC is taken as good
 
   // IN_ERROR_CAUSE BITS
   localparam int CAUSE_BAD_DEST  = 0;
--- a/tb/yapok_fe_tb.sv
+++ b/tb/yapok_fe_tb.sv
@@ -88,6 +88,13 @@
   int                   credits[LINKS] = '{default: 0};
   bit                   credit_ok[LINKS] = '{default: 0};
   logic [LINKS-1:0]     enable_sw = '0;
+  bit                   crc_pass_sw = 0;   // CRC_PASS as software last wrote it
+  bit                   auto_bad[LINKS] = '{default: 0};  // auto cells carry a wrong byte 63
+  int                   bad_tags[$];       // those cells, whose fate is judged after the run
+  int                   bad_sent[LINKS] = '{default: 0};
+  longint               last_at[int];      // tag to cycle of beat 3, for cells with a wrong byte 63
+  int                   log_link = -1;     // link whose valid beats are logged
+  longint               beat_log[$];
 
   // SCOREBOARD
   flow_entry_t flows[16][16][$];
@@ -451,10 +458,26 @@
   // INPUT MODULES
   function automatic cell_t auto_cell(int l);
     int dest;
+    cell_t item;
     do
       dest = rand_below(LINKS);
     while (!auto_dests[l][dest]);
-    return make_cell(dest);
+    item = make_cell(dest);
+    if (auto_bad[l]) begin
+      item.bad_crc = 1'b1;
+      item.fate = EITHER;
+      bad_tags.push_back(item.tag);
+      bad_sent[l]++;
+      arrival.delete(item.tag);
+    end
+    return item;
+  endfunction
+
+  // A cell with a wrong byte 63 is dropped in the final revision unless CRC_PASS is set.
+  function automatic fate_t crc_fate(int dest, bit pass);
+    if (crc_revision && !pass)
+      return DROP;
+    return dest < LINKS ? DELIVER : DROP;
   endfunction
 
   function automatic void start_cell(int l, longint c);
@@ -520,9 +543,13 @@
         valid = 1'b1;
         sop = tx_next[l] == 0 && tx_cell[l].sop;
         beat = tx_data[l][BEAT_BITS*tx_next[l] +: BEAT_BITS];
+        if (l == log_link)
+          beat_log.push_back(c);
         tx_next[l]++;
         if (tx_next[l] >= tx_cell[l].beats) begin
           tx_busy[l] = 1'b0;
+          if (tx_cell[l].bad_crc)
+            last_at[tx_cell[l].tag] = c;
           if (tx_cell[l].sop && tx_cell[l].dest < LINKS && tx_cell[l].fate != DROP
               && flows[index16(l)][tx_cell[l].dest].size() > 0)
             flows[index16(l)][tx_cell[l].dest][$].last = c;
@@ -664,7 +691,8 @@
 
   // Link enables move the bench's own credit bookkeeping. Credits may arrive from the moment the
   // request is raised, and a disabled link's input module clears its credits once the write is
-  // acknowledged, because the block cancels what it had pending.
+  // acknowledged, because the block cancels what it had pending. Every write also loads
+  // CRC_PASS, from crc_pass_sw.
   task automatic write_enable(logic [LINKS-1:0] mask);
     logic [LINKS-1:0] disabled = enable_sw & ~mask;
     for (int l = 0; l < link_count; l++) begin
@@ -677,7 +705,7 @@
         mark_either(l, cyc);
       end
     end
-    reg_write(LINK_ENABLE, 32'(mask));
+    reg_write(LINK_ENABLE, 32'(mask) | 32'(crc_pass_sw) << CRC_PASS);
     for (int l = 0; l < link_count; l++)
       if (disabled[l]) begin
         credits[l] = 0;
@@ -820,6 +848,7 @@
       closed_after[o] = cyc;
     end
     enable_sw = '0;
+    crc_pass_sw = 1'b0;
     out_enable_sw = '0;
     phase_known = 1'b0;
     tick(cycles);
@@ -1182,6 +1211,42 @@
       tick(150 + rand_below(60));
       check_held_bound(scenario % LINKS);
     end
+
+    // CRC_PASS set under traffic that carries cells with a bad CRC, then rst_core_n alone with
+    // some of them inside the block. The bit reads 0 in the first access after the reset, and
+    // such cells are dropped again. After a second reset the first access sets it, and they pass.
+    crc_pass_sw = 1'b1;
+    write_enable(enable_sw);
+    reg_expect(LINK_ENABLE, 32'h3FF | 32'(crc_revision) << CRC_PASS, "with CRC_PASS set");
+    for (int round = 0; round < 2; round++) begin
+      int tags[$];
+      for (int l = 0; l < link_count; l++) begin
+        cell_t item = make_cell(rand_below(LINKS));
+        item.bad_crc = 1'b1;
+        item.fate = crc_fate(item.dest, 1'b1);
+        send(l, item);
+        tags.push_back(item.tag);
+      end
+      if (round == 0)
+        foreach (tags[i])
+          wait_tag(tags[i], 400);
+      else
+        tick(6 + rand_below(8));
+    end
+    core_reset(20);
+    reg_expect(LINK_ENABLE, 0, "in the first access after a core reset with CRC_PASS set");
+    bring_up(32, 8, '1);
+    crc_pass_burst(1'b0, "after a core reset cleared CRC_PASS");
+
+    core_reset(10);
+    crc_pass_sw = 1'b1;
+    write_enable(10'h000);
+    reg_expect(LINK_ENABLE, 32'(crc_revision) << CRC_PASS, "after CRC_PASS was written in the first access after a core reset");
+    bring_up(32, 8, '1);
+    crc_pass_burst(1'b1, "with CRC_PASS written in the first access after a core reset");
+    crc_pass_sw = 1'b0;
+    write_enable(enable_sw);
+
     drain();
     for (int l = 0; l < link_count; l++)
       check_held_bound(l);
@@ -1189,20 +1254,39 @@
     check_counters();
   endtask
 
+  // One cell with a bad CRC on every link, from counters cleared by a core reset.
+  task automatic crc_pass_burst(bit pass, string what);
+    longint start = cyc + 4;
+    for (int l = 0; l < link_count; l++) begin
+      cell_t item = make_cell((l + 4) % LINKS);
+      item.bad_crc = 1'b1;
+      item.fate = crc_fate(item.dest, pass);
+      item.at = start;
+      send(l, item);
+    end
+    tick(60);
+    for (int l = 0; l < link_count; l++) begin
+      reg_expect(IN_CRC_ERRORS + 12'(l), crc_revision ? 1 : 0, what);
+      reg_expect(IN_CELLS + 12'(l), crc_fate((l + 4) % LINKS, pass) == DELIVER ? 1 : 0, what);
+    end
+  endtask
+
   // RUN: REGISTER PORT RESET
   task automatic run_reg_reset();
+    crc_pass_sw = 1'b1;
     bring_up(32, 8, '1);
     traffic('1, '1);
     tick(200);
-    for (int scenario = 0; scenario < 10; scenario++) begin
+    for (int scenario = 0; scenario < 12; scenario++) begin
       int o = scenario % LINKS;
       int old_value = limit_sw[o];
       int value = old_value == 32 ? 31 : 32;
+      bit idle_port = scenario == 8 || scenario >= 10;
       bit acked = 1'b0;
       bit done = 1'b0;
       logic [31:0] readback;
 
-      if (scenario != 8) begin
+      if (!idle_port) begin
         cap_bound[o] = 32;
         cap_window[o] = 1'b1;
         fork
@@ -1234,9 +1318,16 @@
       while (!done)
         tick();
 
-      // Access in the first clk_reg cycle after the reset ends.
+      // Access in the first clk_reg cycle after the reset ends. In scenarios 10 and 11 it reads
+      // CRC_PASS, which the reset leaves set, and then clears it.
+      if (scenario == 10)
+        reg_expect(LINK_ENABLE, 32'h3FF | 32'(crc_revision) << CRC_PASS, "in the first access after a register port reset");
+      if (scenario == 11) begin
+        crc_pass_sw = 1'b0;
+        write_enable(enable_sw);
+      end
       reg_read(OUT_CREDIT_LIMIT + 12'(o), readback);
-      if (scenario != 8) begin
+      if (!idle_port) begin
         if (acked && readback != 32'(value))
           fail($sformatf("scenario %0d: acknowledged write lost by a register port reset", scenario));
         else if (readback != 32'(value) && readback != 32'(old_value))
@@ -1246,7 +1337,8 @@
         cap_limit[o] = int'(readback);
         cap_window[o] = 1'b0;
       end
-      reg_expect(ID, {ID_MAGIC, 8'(cpl), 7'd0, crc_revision}, "ID after a register port reset");
+      reg_expect(ID, {ID_MAGIC, 8'(cpl), REVISION_CODE, crc_revision}, "ID after a register port reset");
+      reg_expect(LINK_ENABLE, 32'h3FF | 32'(crc_revision && crc_pass_sw) << CRC_PASS, "after a register port reset");
       write_limit(o, 32);
       reg_expect(OUT_CREDIT_LIMIT + 12'(o), 32, "after a register port reset");
       tick(100 + rand_below(100));
@@ -1825,7 +1917,7 @@
       reg_expect(IN_HELD + 12'(n), 0, "read-only");
     end
     reg_write(ID, 32'h0);
-    reg_expect(ID, {ID_MAGIC, 8'(cpl), 7'd0, crc_revision}, "read-only");
+    reg_expect(ID, {ID_MAGIC, 8'(cpl), REVISION_CODE, crc_revision}, "read-only");
     for (int n = 0; n < link_count; n++) begin
       foreach (counters[c])
         reg_write(counters[c] + 12'(n), 32'h1357_9BDF ^ {8'(c), 8'(n), 16'(c * 40503 + n * 2654)});
@@ -1843,11 +1935,17 @@
       foreach (counters[c])
         reg_write(counters[c] + 12'(n), 0);
 
-    // Link enables: bits 9:0 only.
+    // Link enables: bits 9:0, and CRC_PASS in bit 16 of the final revision.
     write_enable(10'h3FF);
     reg_expect(LINK_ENABLE, 32'h3FF, "all links");
     reg_write(LINK_ENABLE, 32'hFFFF_FC00 | 32'h3FF);
-    reg_expect(LINK_ENABLE, 32'h3FF, "bits 9:0");
+    reg_expect(LINK_ENABLE, 32'h3FF | 32'(crc_revision) << CRC_PASS, "bits 9:0 and 16");
+    write_enable(10'h000);
+    reg_expect(LINK_ENABLE, 0, "after writing 0");
+    crc_pass_sw = 1'b1;
+    write_enable(10'h000);
+    reg_expect(LINK_ENABLE, 32'(crc_revision) << CRC_PASS, "CRC_PASS alone");
+    crc_pass_sw = 1'b0;
     write_enable(10'h000);
 
     // Output enables: bits 9:0 only. No cell is queued, so the bench's outputs stay closed.
@@ -1966,6 +2064,12 @@
       reg_expect(IN_CRC_ERRORS + 12'd8, 2, "after a cell of zeros and a cell with byte 63 from a preset of 0");
       reg_expect(IN_CELLS + 12'd8, 1, "after one cell with byte 63 from each preset");
     end
+
+    crc_pass_cells();
+    if (crc_revision) begin
+      crc_pass_write(1'b1);
+      crc_pass_write(1'b0);
+    end
     drain();
     check_idle_registers();
 
@@ -1987,6 +2091,7 @@
     end
 
     // In scan mode the core reset bypasses its synchroniser and still clears the block.
+    crc_pass_sw = 1'b1;
     bring_up(32, 8, '1);
     scan_mode = 1'b1;
     core_reset(6);
@@ -1998,6 +2103,183 @@
     reg_expect(OUT_CREDIT_LIMIT + 12'd3, 0, "after a core reset in scan mode");
   endtask
 
+  // CRC PASS
+  // A cell with a wrong byte 63 on every link with CRC_PASS at 0, at 1 and at 0 again. At 1 every
+  // link also sends one with a bad destination, which counts as both errors and is dropped with
+  // its credit back at once. IN_CRC_ERRORS counts every such cell in the final revision.
+  task automatic crc_pass_cells();
+    int cells_sb[LINKS] = '{default: 0};
+    longint start;
+    for (int l = 0; l < link_count; l++) begin
+      reg_write(IN_CRC_ERRORS + 12'(l), 0);
+      reg_write(IN_ERRORS + 12'(l), 0);
+      reg_write(IN_CELLS + 12'(l), 0);
+      reg_write(IN_ERROR_CAUSE + 12'(l), 32'hF);
+    end
+
+    for (int step = 0; step < 3; step++) begin
+      crc_pass_sw = step == 1;
+      write_enable(enable_sw);
+      reg_expect(LINK_ENABLE, 32'h3FF | 32'(crc_revision && crc_pass_sw) << CRC_PASS, "CRC_PASS");
+      if (crc_pass_sw) begin
+        start = next_phase(0, 4);
+        for (int l = 0; l < link_count; l++) begin
+          cell_t both = make_cell(10 + l % 6);
+          both.bad_crc = 1'b1;
+          both.at = start;
+          send(l, both);
+        end
+        while (cyc < start + 13)
+          tick();
+        for (int l = 0; l < link_count; l++)
+          if (credits[l] != cpl)
+            fail($sformatf("link %0d: credit for a bad destination with a bad CRC and CRC_PASS set not back 10 cycles after its last beat",
+                           l));
+      end
+
+      start = next_phase(0, 4);
+      for (int l = 0; l < link_count; l++) begin
+        cell_t item = make_cell((l + 3 * step + 1) % LINKS);
+        item.bad_crc = 1'b1;
+        item.fate = crc_fate(item.dest, crc_pass_sw);
+        item.at = start;
+        send(l, item);
+        if (item.fate == DELIVER)
+          cells_sb[l]++;
+      end
+      while (cyc < start + 13)
+        tick();
+      for (int l = 0; l < link_count; l++)
+        if (crc_revision && !crc_pass_sw && credits[l] != cpl)
+          fail($sformatf("link %0d: credit for a cell with a CRC error not back 10 cycles after its last beat (%0d)", l,
+                         credits[l]));
+      tick(60);
+    end
+
+    for (int l = 0; l < link_count; l++) begin
+      reg_expect(IN_CRC_ERRORS + 12'(l), crc_revision ? 4 : 0, "after four cells with a bad CRC, one of them at CRC_PASS with a bad destination");
+      reg_expect(IN_ERRORS + 12'(l), 1, "after a bad destination with a bad CRC at CRC_PASS");
+      reg_expect(IN_ERROR_CAUSE + 12'(l), 32'(1 << CAUSE_BAD_DEST), "after a bad destination with a bad CRC at CRC_PASS");
+      reg_expect(IN_CELLS + 12'(l), 32'(cells_sb[l]), "after cells with a bad CRC at CRC_PASS 0, 1 and 0");
+    end
+  endtask
+
+  // A write of CRC_PASS while cells with a wrong byte 63 are judged in every cycle: links 0 to 3
+  // send them back to back to outputs 0 to 3, one cycle apart. The same write disables link 9,
+  // which sends back to back to outputs 4 to 9 throughout, so its IN_DISCARDS gives the core cycle
+  // of the write: the beats on the pins from that cycle on are discarded. A cell whose last beat is
+  // on the pins before that cycle is judged in the cycle of the write or earlier, with the old
+  // value, and every later one with the new value.
+  task automatic crc_pass_write(bit pass);
+    logic [31:0] crc_before[4];
+    logic [31:0] discards;
+    logic [31:0] value;
+    longint start;
+    longint asked;
+    longint written;
+    int first;
+    int judged_old;
+    int judged_new;
+    int waited;
+
+    bad_tags.delete();
+    beat_log.delete();
+    for (int l = 0; l < 4; l++) begin
+      reg_read(IN_CRC_ERRORS + 12'(l), crc_before[l]);
+      bad_sent[l] = 0;
+    end
+    reg_read(IN_DISCARDS + 12'd9, discards);
+
+    log_link = 9;
+    auto_dests[9] = 10'h3F0;
+    tx_auto[9] = 1'b1;
+    start = next_phase(0, 8);
+    for (int l = 0; l < 4; l++) begin
+      cell_t item = make_cell(l);
+      item.bad_crc = 1'b1;
+      item.fate = EITHER;
+      item.at = start + l;
+      send(l, item);
+      bad_tags.push_back(item.tag);
+      bad_sent[l]++;
+      auto_dests[l] = 10'(1 << l);
+      auto_bad[l] = 1'b1;
+      tx_auto[l] = 1'b1;
+    end
+    while (cyc < start + 40)
+      tick();
+
+    asked = cyc;
+    reg_write(LINK_ENABLE, 32'(enable_sw & ~10'h200) | 32'(pass) << CRC_PASS);
+    tx_auto[9] = 1'b0;
+    tx_stop[9] = 1'b1;
+    credits[9] = 0;
+    credit_ok[9] = 1'b0;
+    enable_sw[9] = 1'b0;
+    crc_pass_sw = pass;
+    tick(20);
+    for (int l = 0; l < 4; l++)
+      tx_auto[l] = 1'b0;
+    while (!link_idle(0) || !link_idle(1) || !link_idle(2) || !link_idle(3) || !link_idle(9))
+      tick();
+    log_link = -1;
+    for (int l = 0; l < 4; l++)
+      auto_bad[l] = 1'b0;
+    mark_either(9, asked);
+    tick(80);
+
+    reg_read(IN_DISCARDS + 12'd9, value);
+    discards = value - discards;
+    if (discards == 0 || discards >= 32'(beat_log.size())) begin
+      fail($sformatf("CRC_PASS write: %0d of %0d beats on link 9 discarded, so the write cannot be placed", discards,
+                     beat_log.size()));
+      return;
+    end
+    first = beat_log.size() - int'(discards);
+    written = beat_log[first];
+    if (beat_log[first - 1] != written - 1)
+      fail($sformatf("CRC_PASS write: link 9 was idle in the cycle before %0d, so the write cannot be placed", written));
+    if (written <= asked || written > ack_cycle)
+      fail($sformatf("CRC_PASS write placed at %0d, outside its access from %0d to %0d", written, asked, ack_cycle));
+
+    judged_old = 0;
+    judged_new = 0;
+    foreach (bad_tags[i]) begin
+      int tag = bad_tags[i];
+      bit late;
+      if (!last_at.exists(tag)) begin
+        fail($sformatf("CRC_PASS write: cell %0d never finished", tag));
+        continue;
+      end
+      late = last_at[tag] >= written;
+      if (last_at[tag] == written - 1)
+        judged_old++;
+      if (last_at[tag] == written)
+        judged_new++;
+      if (arrival.exists(tag) != (late ? pass : !pass))
+        fail($sformatf("CRC_PASS written to %0d in cycle %0d: cell %0d with a bad CRC and its last beat in cycle %0d %s",
+                       pass, written, tag, last_at[tag], arrival.exists(tag) ? "delivered" : "dropped"));
+    end
+    if (judged_old != 1 || judged_new != 1)
+      fail($sformatf("CRC_PASS write in cycle %0d: %0d cells judged in that cycle and %0d in the next, not one each",
+                     written, judged_old, judged_new));
+    for (int l = 0; l < 4; l++) begin
+      reg_read(IN_CRC_ERRORS + 12'(l), value);
+      if (value - crc_before[l] != 32'(bad_sent[l]))
+        fail($sformatf("link %0d: IN_CRC_ERRORS rose by %0d for %0d cells with a bad CRC around a CRC_PASS write", l,
+                       value - crc_before[l], bad_sent[l]));
+    end
+    $display("BENCH CRC_PASS written to %0d in cycle %0d: %0d cells with a bad CRC around it", pass, written,
+             bad_tags.size());
+
+    write_enable(enable_sw | 10'h200);
+    waited = 0;
+    while (credits[9] != cpl && waited < 400) begin
+      tick();
+      waited++;
+    end
+  endtask
+
   // RUN: STARVATION
   // Once output 1's first-iteration grant reaches input 0 it must be accepted, so input 0's
   // one-cell queue leaves while its queue for output 0 stays at high priority.
@@ -2433,7 +2715,7 @@
       $display("BENCH ID %h: CELLS_PER_LINK %0d, final revision", id, cpl);
     else
       $display("BENCH ID %h: CELLS_PER_LINK %0d, base revision", id, cpl);
-    if (id[31:16] != ID_MAGIC || id[7:1] != 0 || cpl < 24 || cpl > 32)
+    if (id[31:16] != ID_MAGIC || id[7:1] != REVISION_CODE || cpl < 24 || cpl > 32)
       fail($sformatf("ID reads %h", id));
 
     case (test_name)
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -131,6 +131,13 @@
     im_data[link*BEAT_BITS +: BEAT_BITS] = 'x;
   endtask
 
+  task automatic check_link_enable(logic [31:0] expected, string when);
+    logic [31:0] value;
+    reg_access(1'b0, LINK_ENABLE, '0, value);
+    $display("LINK_ENABLE %h %s", value, when);
+    if (value !== expected) fail($sformatf("LINK_ENABLE reads %h %s, not %h", value, when, expected));
+  endtask
+
   // SEQUENCE
   logic [31:0] value;
   int cells_per_link;
@@ -158,11 +165,14 @@
     cells_per_link = value[15:8];
     crc_revision = value[0];
     $display("ID %h, %0d cells a link", value, cells_per_link);
+    check_link_enable(32'h0, "after the first resets");
 
+    // CRC_PASS is set with the links in the final revision, and must clear with the core reset.
     for (int l = 0; l < LINKS; l++)
       reg_access(1'b1, OUT_CREDIT_LIMIT + 12'(l), 32'd8, value);
     reg_access(1'b1, OUT_ENABLE, 32'h3ff, value);
-    reg_access(1'b1, LINK_ENABLE, 32'h3ff, value);
+    reg_access(1'b1, LINK_ENABLE, 32'h3ff | 32'(crc_revision) << CRC_PASS, value);
+    check_link_enable(32'h3ff | 32'(crc_revision) << CRC_PASS, "with the links enabled");
     repeat (100) @(posedge clk_core);
     for (int l = 0; l < LINKS; l++)
       if (credits_in[l] != cells_per_link)
@@ -184,6 +194,7 @@
     repeat (40) @(posedge clk_core);
     @(negedge clk_core) rst_core_n = 1;
     repeat (100) @(posedge clk_core);
+    check_link_enable(32'h0, "after the second core reset");
 
     if (errors == 0) $display("FOURSTATE PASS");
     else $error("FOURSTATE FAIL %0d unknown or wrong control values", errors);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,10 +80,17 @@
                enabled, read 1005. Enables, limits, counters,
                ``IN_HELD`` and ``OUT_IN_FLIGHT`` read their reset values, no credit comes before the links are
                enabled, the enable announces exactly ``CELLS_PER_LINK``, and ``IN_HELD`` plus the input
-               module's credits never exceeds ``CELLS_PER_LINK``.
-reg_reset      ``rst_reg_n`` pulsed at eight points of a limit write under traffic and once with the port
-               idle. A write acknowledged before the reset stays, an abandoned one reads old or new, and
-               the access in the first ``clk_reg`` cycle after the reset and the ones after it are right.
+               module's credits never exceeds ``CELLS_PER_LINK``. Then ``CRC_PASS`` is set under traffic
+               that carries cells with a wrong byte 63, which are delivered, and ``rst_core_n`` alone is
+               pulsed with some of them inside the block. The first access after the reset reads
+               ``LINK_ENABLE`` as 0, and such a cell is dropped again on every link and counted. After
+               one more reset the first access sets ``CRC_PASS`` alone, which reads back, and such a cell
+               is delivered on every link and counted.
+reg_reset      ``rst_reg_n`` pulsed at eight points of a limit write under traffic and three times with the
+               port idle, with ``CRC_PASS`` set. A write acknowledged before the reset stays, an abandoned
+               one reads old or new, and the access in the first ``clk_reg`` cycle after the reset and the
+               ones after it are right. ``LINK_ENABLE`` reads the same after every reset. After the second
+               idle reset the first access reads ``CRC_PASS``, and after the third it writes it to 0.
                Traffic runs through undisturbed and counters match at the end.
 link_enable    Links 2, 5 and 8 disabled in mid-traffic with cells held toward a blocked output. Twelve
                beats sent while disabled raise ``IN_DISCARDS`` by exactly 12, no credit comes while
@@ -122,18 +129,29 @@
                high priority, so a one-cell queue that round robin prefers wins the output's
                second-iteration grant and leaves exactly one slot after the input's first cell.
 registers      Reset values of every register, unmapped addresses (some of them aliases under a partial
-               decode) read 0 and ignore writes, RW bit widths (bits 9:0 of ``LINK_ENABLE`` and
-               ``OUT_ENABLE``, bits 5:0 of the limits), read-only registers, counters written and
-               read back, a counter wrapping, a counter written while events arrive, W1C, and ``ID``. A
+               decode) read 0 and ignore writes, RW bit widths (bits 9:0 of ``LINK_ENABLE`` and bit 16,
+               ``CRC_PASS``, in the final revision only, bits 9:0 of ``OUT_ENABLE``, bits 5:0 of the
+               limits), read-only registers, counters written and read back, a counter wrapping, a
+               counter written while events arrive, W1C, and ``ID`` with revision code 1. A
                cell with a wrong byte 63 is dropped with its credit back within ten cycles and counted in
                ``IN_CRC_ERRORS`` in the final revision (also with a bad destination), and passes unchanged
                in the base revision, where ``IN_CRC_ERRORS`` reads 0. In the final revision a cell of
                zeros, and a cell whose byte 63 was computed from a CRC preset of 0, are each dropped
                with the same credit timing and counted, while the same cell with byte 63 from the
-               preset of all ones is delivered. One-cycle core resets are swept over
+               preset of all ones is delivered. With ``CRC_PASS`` at 0, 1 and 0 again, a cell with a
+               wrong byte 63 on every link is dropped, delivered and dropped in the final revision, and
+               counted each time. At 1 a cell with a wrong byte 63 and a bad destination also counts in
+               ``IN_ERRORS`` (cause bit 0) and is dropped with its credit back within ten cycles. Then
+               ``CRC_PASS`` is written to 1 and back to 0 while links 0 to 3 send such cells back to back,
+               one cycle apart, so that one is judged in every cycle. The same write disables link 9,
+               which sends back to back throughout, and its ``IN_DISCARDS`` gives the core cycle of the
+               write. The cell judged in that cycle (its last beat on the pins in the cycle before) must
+               take the old value, the one judged in the next cycle the new value, and so must every
+               other cell around the write. One-cycle core resets are swept over
                the last beat of a cell with a bad CRC, which the input module finishes sending, and
                ``IN_CRC_ERRORS`` must read 0 after each. A core reset with ``scan_mode`` high, which
-               bypasses the synchroniser, must clear ``LINK_ENABLE``, ``OUT_ENABLE`` and the limits.
+               bypasses the synchroniser, must clear ``LINK_ENABLE`` with ``CRC_PASS`` set, ``OUT_ENABLE``
+               and the limits.
 trace          Replays every case listed in ``tests/cases/index.txt`` (``+cases=DIR`` for another folder).
                Each case starts from a core reset, the limits and link enables of its header, every
                output enabled, and the phase calibration. Three more single cells return every arbiter pointer to 0, the model's start.
@@ -208,7 +226,10 @@
                                                        ``im_credit``, ``om_valid``, ``om_sop`` and
                                                        ``reg_ack`` must never be unknown, through the
                                                        resets, a link enable, one cell a link and a
-                                                       second core reset.
+                                                       second core reset. ``LINK_ENABLE`` must read 0
+                                                       after the first resets and after the second
+                                                       core reset, and is written with ``CRC_PASS`` set
+                                                       in the final revision.
 =====================================  ==============  ==================================================
 
 ``scan-shift-bad`` and ``four-state-bad`` run the same benches on a netlist with one scan input
