Release 1.3 of the final revision: bits 7:1 of ID are a metal revision code, read from tie cells.

--- a/designs/yapok_fe_crc.json
+++ b/designs/yapok_fe_crc.json
@@ -10,6 +10,7 @@
   "rtl/fe_rdctl.sv",
   "rtl/fe_regport.sv",
   "rtl/fe_regs.sv",
+  "rtl/fe_revision.sv",
   "rtl/fe_rst_sync.sv",
   "rtl/fe_rx.sv",
   "rtl/fe_sram_64x256.sv",
--- a/rtl/fe_regs.sv
+++ b/rtl/fe_regs.sv
@@ -50,8 +50,6 @@
   localparam int OUT_ENABLE        = 12;
   localparam int GROUPS            = 13;
 
-  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = {16'h5946, 8'(CELLS_PER_LINK), 7'd0, CRC_CHECK};
-
   // REQUEST
   logic request;
 
@@ -290,11 +288,22 @@
     end
   end
 
+  // ID
+  // Bits 7:1 are the metal revision code.
+  logic [6:0]               revision_code;
+  logic [REG_DATA_BITS-1:0] id_value;
+
+  fe_revision u_revision (
+    .code (revision_code)
+  );
+
+  assign id_value = {16'h5946, 8'(CELLS_PER_LINK), revision_code, CRC_CHECK};
+
   // READ MUX
   logic [REG_DATA_BITS-1:0] read_value;
 
   always_comb begin
-    read_value = ID_VALUE & {REG_DATA_BITS{group[ID]}};
+    read_value = id_value & {REG_DATA_BITS{group[ID]}};
     read_value |= REG_DATA_BITS'(link_enable) & {REG_DATA_BITS{group[LINK_ENABLE]}};
     read_value |= REG_DATA_BITS'(out_enable) & {REG_DATA_BITS{group[OUT_ENABLE]}};
     for (int n = 0; n < LINKS; n++) begin
--- /dev/null
+++ b/rtl/fe_revision.sv
@@ -0,0 +1,20 @@
+// Metal revision code, read from a pair of tie cells for each bit.
+module fe_revision #(
+  parameter int BITS = 7
+) (
+  output logic [BITS-1:0] code
+);
+
+  // Each bit's net is on u_low, so the code is 0. A metal-only change moves the net to
+  // u_high of the same pair, and the output of the cell left behind stays open.
+  for (genvar n = 0; n < BITS; n++) begin : g_bit
+    TIEHIx1_ASAP7_75t_R u_high (
+      .H ()
+    );
+
+    TIELOx1_ASAP7_75t_R u_low (
+      .L (code[n])
+    );
+  end
+
+endmodule
--- a/rtl/lint.vlt
+++ b/rtl/lint.vlt
@@ -1,3 +1,4 @@
 `verilator_config
 lint_off -rule UNUSEDSIGNAL -file "*rtl/yapok_fe.sv" -match "*scan_in*"
 lint_off -rule UNUSEDSIGNAL -file "*rtl/fe_regs.sv" -match "*event_in*"
+lint_off -rule PINCONNECTEMPTY -file "*rtl/fe_revision.sv" -match "*'H'*"
