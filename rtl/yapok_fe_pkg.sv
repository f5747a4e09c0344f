// Sizes and build options shared by every yapok-fe unit.
package yapok_fe_pkg;

  // LINKS AND CELLS
  localparam int LINKS          = 10;
  localparam int LINK_BITS      = 4;
  localparam int BEAT_BITS      = 128;
  localparam int WORD_BITS      = 256;
  localparam int CELLS_PER_LINK = 26;   // buffers a link, accepted 24 to 32
  localparam int BUF_BITS       = 5;    // buffer index
  localparam int COUNT_BITS     = 6;    // 0 to CELLS_PER_LINK
  localparam int ADDR_BITS      = 6;    // SRAM word address, {buffer, half}

  // ARBITER
  localparam int STATUS_BITS    = 3;    // queue length saturated at 5
  localparam int HIGH_PRIORITY  = 4;    // cells in a queue for a high-priority request
  localparam int CREDIT_BITS    = 6;    // output credit limit and in-flight count

  // REGISTER PORT
  localparam int REG_ADDR_BITS  = 12;
  localparam int REG_DATA_BITS  = 32;

  // TEST
  localparam int SCAN_CHAINS    = 16;

  // FINAL DROP
`ifdef YAPOK_FE_CRC
  localparam bit CRC_CHECK      = 1'b1;
`else
  localparam bit CRC_CHECK      = 1'b0;
`endif

endpackage
