`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 200;   // cycles compared after each chain has filled

  // DUT
  logic                clk = 0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;
  wire  [9:0]          im_credit, om_valid, om_sop;
  wire  [1279:0]       om_data;

  yapok_fe dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .im_valid   (10'b0),
    .im_sop     (10'b0),
    .im_data    (1280'b0),
    .im_credit  (im_credit),
    .om_valid   (om_valid),
    .om_sop     (om_sop),
    .om_data    (om_data),
    .om_credit  (10'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  always #5 clk = ~clk;

  // CHAIN RECORD
  // Lines of the flow's scan record read "chain C length L scan_in[C] scan_out[C] inversions I".
  int length [CHAINS];
  int inversions [CHAINS];
  bit listed [CHAINS];

  task automatic read_record(string path);
    int fd, chain, chain_length, chain_inversions, in_bit, out_bit, fields;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "SCAN FAIL cannot open the scan record %s", path);
    while ($fgets(line, fd)) begin
      if (line.substr(0, 5) != "chain ") continue;
      fields = $sscanf(line, "chain %d length %d scan_in[%d] scan_out[%d] inversions %d",
                       chain, chain_length, in_bit, out_bit, chain_inversions);
      if (fields != 5 || chain < 0 || chain >= CHAINS || in_bit != chain || out_bit != chain
          || chain_length < 1 || chain_length > MAX_LENGTH)
        $fatal(1, "SCAN FAIL unreadable record line: %s", line);
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      listed[chain] = 1;
    end
    $fclose(fd);
    foreach (listed[c]) if (!listed[c]) $fatal(1, "SCAN FAIL chain %0d is not in the record", c);
  endtask

  // SHIFT
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  string record;
  int seed = 1;

  initial begin
    if (!$value$plusargs("chains=%s", record)) $fatal(1, "SCAN FAIL no +chains=FILE");
    void'($value$plusargs("seed=%d", seed));
    read_record(record);
    longest = 0;
    foreach (length[c]) if (length[c] > longest) longest = length[c];
    void'($urandom(seed));
    foreach (pattern[c, t]) pattern[c][t] = $urandom_range(0, 1);

    // Data goes in on the falling edge and the output is read just before the next rising
    // edge, so after k rising edges the output carries the bit entered k-L edges ago.
    for (int k = 0; k < longest + EXTRA; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] && k < length[c] + EXTRA) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ inversions[c][0])) begin
            if (errors[c] < 3)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       pattern[c][k - length[c]] ^ inversions[c][0]);
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][k];
      end
    end
    @(negedge clk);

    // VERDICT
    foreach (length[c])
      $display("chain %2d  length %4d  inversions %4d  compared %3d  errors %3d", c, length[c],
               inversions[c], compared[c], errors[c]);
    if (errors.sum() == 0 && compared.sum() == CHAINS * EXTRA) $display("SCAN PASS");
    else $error("SCAN FAIL %0d mismatched bits", errors.sum());
    $finish;
  end

endmodule
