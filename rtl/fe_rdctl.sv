// Read control of one input link: two SRAM reads a cell, four beats out, buffer freed.
module fe_rdctl
  import yapok_fe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 deq_valid,
  input  logic [BUF_BITS-1:0]  deq_buf,
  output logic                 rd_req,
  output logic [ADDR_BITS-1:0] rd_addr,
  input  logic [WORD_BITS-1:0] rd_data,
  output logic [BEAT_BITS-1:0] beat,
  output logic                 free_valid,
  output logic [BUF_BITS-1:0]  free_buf
);

  // CELL PIPELINE
  // A dequeue seen in cycle 4S+6 sets word_zero in 4S+7, word_one_read in 4S+8,
  // word_one in 4S+9 and last_half in 4S+10.
  logic                word_zero;
  logic                word_one_read;
  logic                word_one;
  logic                last_half;
  logic [BUF_BITS-1:0] cell_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_zero <= 1'b0;
      word_one_read <= 1'b0;
      word_one <= 1'b0;
      last_half <= 1'b0;
    end else begin
      word_zero <= deq_valid;
      word_one_read <= word_zero;
      word_one <= word_one_read;
      last_half <= word_one;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_valid) begin
      cell_buf <= deq_buf;
    end
  end

  // SRAM READS
  assign rd_req = deq_valid | word_one_read;
  assign rd_addr = deq_valid ? {deq_buf, 1'b0} : {cell_buf, 1'b1};

  // BEAT REGISTER
  // Each word stays on rd_data until the next read, which comes two cycles later
  // at the earliest, so the upper half is taken straight from the SRAM output.
  always_ff @(posedge clk) begin
    if (word_zero || word_one) begin
      beat <= rd_data[BEAT_BITS-1:0];
    end else if (word_one_read || last_half) begin
      beat <= rd_data[WORD_BITS-1:BEAT_BITS];
    end
  end

  assign free_valid = word_one;
  assign free_buf = cell_buf;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) deq_valid |-> !(word_zero | word_one_read | word_one))
    else $error("dequeues closer than one slot");

endmodule
