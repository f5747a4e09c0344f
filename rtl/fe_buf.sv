// SRAM port of one input link, shared by its writes and reads.
module fe_buf (
  input  logic         clk,
  input  logic         wr_req,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_req,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data
);

  logic       ce;
  logic [5:0] addr;

  assign ce = wr_req | rd_req;
  assign addr = wr_req ? wr_addr : rd_addr;

  fe_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (wr_req),
    .addr  (addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

  // Writes take odd phases and reads even ones. Case equality keeps the
  // check quiet before the requesting units leave their reset.
  assert property (@(posedge clk) !(wr_req === 1'b1 && rd_req === 1'b1))
    else $error("fe_buf: write and read requested in one cycle");

endmodule
