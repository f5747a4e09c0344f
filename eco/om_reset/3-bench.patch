Release 1.5: om_data is checked in every cycle of a core reset window, and the core_reset run resets in each beat of a leaving cell.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,6 +42,7 @@
   acknowledged before ``rst_core_n`` rises.
 * Core reset. ``im_credit`` and ``om_valid`` stay low from five cycles after ``rst_core_n``
   falls to two cycles after it rises, and nothing that was inside the block comes out later.
+  ``om_data`` is zero in every cycle of the reset in which ``om_valid`` is low.
 
 The clocks are ``clk_core`` at ``+period_ns`` (1.111 ns) and ``clk_reg`` at 10.037 ns, so
 their edges drift over each other, with a start offset taken from the seed. Random choices
@@ -71,7 +72,9 @@
 idle_beats     Cells with one to three idle cycles inside, in eleven patterns at every phase. The latency
                must equal that of a back-to-back cell whose last beat is in the same phase, plus the
                idle cycles.
-core_reset     ``rst_core_n`` pulsed in mid-traffic fourteen times: swept over the core side of a register
+core_reset     ``rst_core_n`` pulled low under full load in each beat of the cells on the pins, sixteen times,
+               so that the reset cuts cells short after one, two and three beats (each must be seen). Then
+               ``rst_core_n`` pulsed in mid-traffic fourteen times: swept over the core side of a register
                write, after ``reg_ack`` rises, after the request falls, with a request raised inside a long
                reset, and with the port idle. Each request is acknowledged once, a write held over the
                reset lands, one acknowledged before it is cleared, and the next access (in the first
--- a/tb/yapok_fe_tb.sv
+++ b/tb/yapok_fe_tb.sv
@@ -124,6 +124,8 @@
   longint core_fall = 0;
   longint core_rise = 0;
   realtime core_fall_time = 0.0;
+  int     reset_beats[LINKS] = '{default: 0};  // beats of the cell in progress, counted on in the window
+  int     reset_cuts[4] = '{default: 0};       // cells cut short in a reset window, by beats sent
 
   // REGISTER PORT
   bit          reg_abandon = 0;
@@ -269,8 +271,10 @@
     if (in_reset_window(c)) begin
       if (must_be_quiet(c) && (im_credit != '0 || om_valid != '0))
         fail($sformatf("im_credit %b or om_valid %b active during core reset", im_credit, om_valid));
-      for (int o = 0; o < link_count; o++)
+      for (int o = 0; o < link_count; o++) begin
+        watch_reset_output(o, c);
         rx_beat[o] = 0;
+      end
       return;
     end
 
@@ -301,6 +305,23 @@
     end
   endfunction
 
+  // Inside the reset window only the framing is checked. The beats of the cell in progress at
+  // the fall of rst_core_n are counted on, so that a cell cut short by the reset is seen.
+  function automatic void watch_reset_output(int o, longint c);
+    if (c == core_fall)
+      reset_beats[o] = rx_beat[o];
+    if (!om_valid[o]) begin
+      if (om_data[BEAT_BITS*o +: BEAT_BITS] !== '0)
+        fail($sformatf("om_data of output %0d not zero while om_valid is low in a core reset", o));
+      if (reset_beats[o] != 0)
+        reset_cuts[reset_beats[o]]++;
+      reset_beats[o] = 0;
+    end else if (om_sop[o])
+      reset_beats[o] = 1;
+    else
+      reset_beats[o] = (reset_beats[o] + 1) % 4;
+  endfunction
+
   function automatic void watch_output(int o, longint c);
     logic [BEAT_BITS-1:0] beat;
     beat = om_data[BEAT_BITS*o +: BEAT_BITS];
@@ -1083,6 +1104,24 @@
     bring_up(32, 8, '1);
     traffic('1, '1);
     tick(300);
+
+    // The pin falls in each beat of the cells on the pins, four times over, so that the reset
+    // cuts cells short after one, two and three beats.
+    for (int shot = 0; shot < 16; shot++) begin
+      while (om_sop === '0)
+        tick();
+      tick(shot % 4);
+      core_reset(20);
+      tick(40);
+      bring_up(32, 8, '1);
+      traffic('1, '1);
+      tick(100 + rand_below(40));
+    end
+    $display("BENCH core_reset: cells cut short by a reset after 1, 2 and 3 beats: %0d, %0d, %0d",
+             reset_cuts[1], reset_cuts[2], reset_cuts[3]);
+    if (reset_cuts[1] == 0 || reset_cuts[2] == 0 || reset_cuts[3] == 0)
+      fail("the resets did not cut cells short after every beat");
+
     for (int scenario = 0; scenario < 14; scenario++) begin
       int value = 8 + scenario;
       bit acked = 1'b0;
