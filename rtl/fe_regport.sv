// Register port on clk_reg: pin registers and the clk_reg side of the handshake.
module fe_regport
  import yapok_fe_pkg::*;
(
  input  logic                     clk,          // clk_reg
  input  logic                     rst,          // register port reset

  // PINS
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // CORE SIDE
  output logic                     port_req,
  output logic                     port_we,
  output logic [REG_ADDR_BITS-1:0] port_addr,
  output logic [REG_DATA_BITS-1:0] port_wdata,
  input  logic                     core_ack,
  input  logic [REG_DATA_BITS-1:0] core_rdata
);

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE
  logic ack_sync;

  fe_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // The core holds its read data from before its acknowledge rises until
  // the request falls, so it is stable when the synchronised level rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_sync;
      if (ack_sync && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
