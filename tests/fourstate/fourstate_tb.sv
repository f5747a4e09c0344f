`timescale 1ns/1ps

module fourstate_tb;
  import yapok_fe_tb_pkg::*;

  localparam int CHAINS = 16;

  // CLOCKS
  logic clk_core = 0;
  logic clk_reg = 0;
  real  core_half = 0.5555;
  real  reg_half = 5.0185;

  initial forever #(core_half) clk_core = ~clk_core;
  initial begin
    #3.3;
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // DUT
  // Data and qualifiers that the interface note says are ignored while idle are driven
  // unknown, so that an X that leaks into control state shows.
  logic                    rst_core_n = 0;
  logic                    rst_reg_n = 0;
  logic [LINKS-1:0]        im_valid = '0;
  logic [LINKS-1:0]        im_sop = 'x;
  logic [LINKS*BEAT_BITS-1:0] im_data = 'x;
  logic [LINKS-1:0]        om_credit = '0;
  logic                    reg_req = 0;
  logic                    reg_we = 'x;
  logic [11:0]             reg_addr = 'x;
  logic [31:0]             reg_wdata = 'x;
  wire  [LINKS-1:0]        im_credit, om_valid, om_sop;
  wire  [LINKS*BEAT_BITS-1:0] om_data;
  wire                     reg_ack;
  wire  [31:0]             reg_rdata;
  wire  [CHAINS-1:0]       scan_out;

  yapok_fe dut (
    .clk_core, .clk_reg, .rst_core_n, .rst_reg_n,
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ({CHAINS{1'bx}}), .scan_out,
    .im_valid, .im_sop, .im_data, .im_credit,
    .om_valid, .om_sop, .om_data, .om_credit,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata
  );

  // CHECKS
  // A reset acts three cycles of its clock after the pin falls. The checks start two
  // cycles later than that.
  int  errors = 0;
  bit  core_watch = 0;
  bit  reg_watch = 0;
  longint core_cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) $display("FOURSTATE FAIL %0.3f ns: %s", $realtime, what);
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_watch) begin
      if ($isunknown(im_credit)) fail($sformatf("im_credit %b", im_credit));
      if ($isunknown(om_valid))  fail($sformatf("om_valid %b", om_valid));
      if ($isunknown(om_sop))    fail($sformatf("om_sop %b", om_sop));
    end
  end

  always @(posedge clk_reg)
    if (reg_watch && $isunknown(reg_ack)) fail($sformatf("reg_ack %b", reg_ack));

  // Far end: one credit back a few cycles after each cell's first beat.
  int credits_in [LINKS];
  int cells_out [LINKS];
  always @(posedge clk_core)
    for (int l = 0; l < LINKS; l++) begin
      if (im_credit[l] === 1'b1) credits_in[l]++;
      if (om_valid[l] === 1'b1 && om_sop[l] === 1'b1) begin
        cells_out[l]++;
        fork
          automatic int link = l;
          begin
            repeat (6) @(negedge clk_core);
            om_credit[link] = 1'b1;
            @(negedge clk_core);
            om_credit[link] = 1'b0;
          end
        join_none
      end
    end

  // REGISTER PORT
  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for register %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  // CELLS
  bit crc_revision;

  task automatic send_cell(int link, int dest, int tag);
    logic [CELL_BITS-1:0] payload = cell_payload(link, dest, tag, crc_revision, 1'b0);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk_core);
      im_valid[link] = 1'b1;
      im_sop[link] = (beat == 0);
      im_data[link*BEAT_BITS +: BEAT_BITS] = payload[beat*BEAT_BITS +: BEAT_BITS];
    end
    @(negedge clk_core);
    im_valid[link] = 1'b0;
    im_sop[link] = 1'bx;
    im_data[link*BEAT_BITS +: BEAT_BITS] = 'x;
  endtask

  // SEQUENCE
  logic [31:0] value;
  int cells_per_link;

  initial begin
    fork
      begin
        repeat (5) @(posedge clk_core);
        core_watch = 1;
      end
      begin
        repeat (5) @(posedge clk_reg);
        reg_watch = 1;
      end
    join

    // Both resets held for twenty register cycles, then released apart.
    repeat (20) @(posedge clk_reg);
    #0.37 rst_core_n = 1;
    #7.1  rst_reg_n = 1;
    repeat (100) @(posedge clk_core);

    reg_access(1'b0, ID, '0, value);
    if ($isunknown(value) || value[31:16] !== ID_MAGIC) fail($sformatf("ID reads %h", value));
    cells_per_link = value[15:8];
    crc_revision = value[0];
    $display("ID %h, %0d cells a link", value, cells_per_link);

    for (int l = 0; l < LINKS; l++)
      reg_access(1'b1, OUT_CREDIT_LIMIT + 12'(l), 32'd8, value);
    reg_access(1'b1, OUT_ENABLE, 32'h3ff, value);
    reg_access(1'b1, LINK_ENABLE, 32'h3ff, value);
    repeat (100) @(posedge clk_core);
    for (int l = 0; l < LINKS; l++)
      if (credits_in[l] != cells_per_link)
        fail($sformatf("link %0d announced %0d credits", l, credits_in[l]));

    // One cell from every link, each to the next output, all at once.
    for (int l = 0; l < LINKS; l++)
      fork
        automatic int link = l;
        send_cell(link, (link + 1) % LINKS, link);
      join_none
    wait fork;
    repeat (200) @(posedge clk_core);
    for (int l = 0; l < LINKS; l++)
      if (cells_out[l] != 1) fail($sformatf("output %0d sent %0d cells", l, cells_out[l]));

    // A second core reset with the register port idle.
    @(negedge clk_core) rst_core_n = 0;
    repeat (40) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1;
    repeat (100) @(posedge clk_core);

    if (errors == 0) $display("FOURSTATE PASS");
    else $error("FOURSTATE FAIL %0d unknown or wrong control values", errors);
    $finish;
  end

  initial begin
    #20us;
    $error("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
