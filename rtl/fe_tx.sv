// Transmitter of one output link: port registers and the far-end credit.
module fe_tx
  import yapok_fe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [BEAT_BITS-1:0] data,
  input  logic                 valid,
  input  logic                 sop,
  output logic [BEAT_BITS-1:0] om_data,
  output logic                 om_valid,
  output logic                 om_sop,
  input  logic                 om_credit,
  output logic                 credit_return,
  output logic                 ev_cell
);

  // PORT REGISTERS
  // The crossbar gives zero data while no cell crosses and while the core is in reset,
  // so the data register needs no reset of its own.
  always_ff @(posedge clk) begin
    om_data <= data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      om_valid <= 1'b0;
      om_sop <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      om_valid <= valid;
      om_sop <= sop;
      credit_return <= om_credit;
    end
  end

  assign ev_cell = om_sop;

endmodule
