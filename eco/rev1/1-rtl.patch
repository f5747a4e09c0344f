Release 1.4 of the final revision: CRC_PASS in bit 16 of LINK_ENABLE takes a cell that fails the CRC as good, and metal revision code 1.

--- a/rtl/fe_regs.sv
+++ b/rtl/fe_regs.sv
@@ -17,6 +17,7 @@
 
   // CONFIGURATION AND STATUS
   output logic [LINKS-1:0]                      link_enable,
+  output logic                                  crc_pass,        // LINK_ENABLE bit 16
   output logic [LINKS-1:0]                      out_enable,
   output logic [LINKS-1:0][CREDIT_BITS-1:0]     credit_limit,
   input  logic [LINKS-1:0][CREDIT_BITS-1:0]     in_flight,
@@ -50,6 +51,8 @@
   localparam int OUT_ENABLE        = 12;
   localparam int GROUPS            = 13;
 
+  localparam int CRC_PASS_BIT      = 16;  // in LINK_ENABLE
+
   // REQUEST
   logic request;
 
@@ -165,6 +168,20 @@
     end
   end
 
+  // CRC PASS
+  // Final revision only. Every LINK_ENABLE write loads it.
+  if (CRC_CHECK) begin : g_crc_pass
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        crc_pass <= 1'b0;
+      end else if (write_commit && group[LINK_ENABLE]) begin
+        crc_pass <= wdata[CRC_PASS_BIT];
+      end
+    end
+  end else begin : g_no_crc_pass
+    assign crc_pass = 1'b0;
+  end
+
   // OUTPUT ENABLE
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -293,7 +310,10 @@
   logic [6:0]               revision_code;
   logic [REG_DATA_BITS-1:0] id_value;
 
-  fe_revision u_revision (
+  // Revision 1 of the final revision adds CRC_PASS. The base revision keeps code 0.
+  fe_revision #(
+    .CODE (CRC_CHECK ? 7'd1 : 7'd0)
+  ) u_revision (
     .code (revision_code)
   );
 
@@ -305,6 +325,7 @@
   always_comb begin
     read_value = id_value & {REG_DATA_BITS{group[ID]}};
     read_value |= REG_DATA_BITS'(link_enable) & {REG_DATA_BITS{group[LINK_ENABLE]}};
+    read_value[CRC_PASS_BIT] |= crc_pass & group[LINK_ENABLE];
     read_value |= REG_DATA_BITS'(out_enable) & {REG_DATA_BITS{group[OUT_ENABLE]}};
     for (int n = 0; n < LINKS; n++) begin
       for (int c = 0; c < COUNTERS; c++) begin
--- a/rtl/fe_revision.sv
+++ b/rtl/fe_revision.sv
@@ -1,20 +1,26 @@
 // Metal revision code, read from a pair of tie cells for each bit.
 module fe_revision #(
-  parameter int BITS = 7
+  parameter int              BITS = 7,
+  parameter logic [BITS-1:0] CODE = '0
 ) (
   output logic [BITS-1:0] code
 );
 
-  // Each bit's net is on u_low, so the code is 0. A metal-only change moves the net to
-  // u_high of the same pair, and the output of the cell left behind stays open.
+  // Each bit's net is on u_high where CODE has a 1 and on u_low elsewhere, and the output of
+  // the other cell of the pair stays unused. A metal-only change moves the net to the other
+  // cell of the same pair.
   for (genvar n = 0; n < BITS; n++) begin : g_bit
+    logic [1:0] tie;   // low, high
+
     TIEHIx1_ASAP7_75t_R u_high (
-      .H ()
+      .H (tie[1])
     );
 
     TIELOx1_ASAP7_75t_R u_low (
-      .L (code[n])
+      .L (tie[0])
     );
+
+    assign code[n] = tie[CODE[n]];
   end
 
 endmodule
--- a/rtl/fe_rx.sv
+++ b/rtl/fe_rx.sv
@@ -6,6 +6,7 @@
   input  logic                  rst,
   input  logic                  scan_en,
   input  logic                  link_enable,
+  input  logic                  crc_pass,        // a failed CRC is taken as passed
 
   // INPUT-MODULE LINK
   input  logic                  im_valid,
@@ -217,14 +218,17 @@
   endgenerate
 
   // CHECK STAGE
+  // A cell that fails the CRC with CRC_PASS set is handled as a good one, and is still counted.
+  logic crc_accept;
   logic cell_good;
   logic cell_crc_bad;
   logic cell_dest_error;
   logic cell_no_buf;
 
-  assign cell_good = last & has_buf & ~cell_dest_bad & crc_ok;
+  assign crc_accept = crc_ok | crc_pass;
+  assign cell_good = last & has_buf & ~cell_dest_bad & crc_accept;
   assign cell_crc_bad = last & has_buf & ~crc_ok;
-  assign cell_dest_error = last & has_buf & crc_ok & cell_dest_bad;
+  assign cell_dest_error = last & has_buf & crc_accept & cell_dest_bad;
   assign cell_no_buf = last & ~has_buf;
 
   always_ff @(posedge clk) begin
--- a/rtl/yapok_fe.sv
+++ b/rtl/yapok_fe.sv
@@ -65,6 +65,7 @@
 
   // UNIT CONNECTIONS
   logic [LINKS-1:0]                               link_enable;
+  logic                                           crc_pass;
   logic [LINKS-1:0]                               out_enable;
   logic [LINKS-1:0][CREDIT_BITS-1:0]              credit_limit;
   logic [LINKS-1:0][CREDIT_BITS-1:0]              in_flight;
@@ -115,6 +116,7 @@
       .rst           (rst),
       .scan_en       (scan_en),
       .link_enable   (link_enable[i]),
+      .crc_pass      (crc_pass),
       .im_valid      (im_valid[i]),
       .im_sop        (im_sop[i]),
       .im_data       (im_data[BEAT_BITS*i +: BEAT_BITS]),
@@ -250,6 +252,7 @@
     .core_ack        (core_ack),
     .core_rdata      (core_rdata),
     .link_enable     (link_enable),
+    .crc_pass        (crc_pass),
     .out_enable      (out_enable),
     .credit_limit    (credit_limit),
     .in_flight       (in_flight),
--- a/rtl/lint.vlt
+++ b/rtl/lint.vlt
@@ -1,4 +1,3 @@
 `verilator_config
 lint_off -rule UNUSEDSIGNAL -file "*rtl/yapok_fe.sv" -match "*scan_in*"
 lint_off -rule UNUSEDSIGNAL -file "*rtl/fe_regs.sv" -match "*event_in*"
-lint_off -rule PINCONNECTEMPTY -file "*rtl/fe_revision.sv" -match "*'H'*"
