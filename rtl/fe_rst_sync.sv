// Reset synchroniser with a scan bypass, giving an active-high synchronous reset.
module fe_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  // The pin level itself is synchronised, so nothing but the first flop sees it.
  fe_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // SCAN BYPASS
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
