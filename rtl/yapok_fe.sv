// Central-stage switch element: ten input links, ten output links, one register port.
module yapok_fe
  import yapok_fe_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_reg,
  input  logic                           rst_core_n,
  input  logic                           rst_reg_n,

  // INPUT-MODULE LINKS
  input  logic [LINKS-1:0]               im_valid,
  input  logic [LINKS-1:0]               im_sop,
  input  logic [LINKS*BEAT_BITS-1:0]     im_data,
  output logic [LINKS-1:0]               im_credit,

  // OUTPUT-MODULE LINKS
  output logic [LINKS-1:0]               om_valid,
  output logic [LINKS-1:0]               om_sop,
  output logic [LINKS*BEAT_BITS-1:0]     om_data,
  input  logic [LINKS-1:0]               om_credit,

  // REGISTER PORT
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [REG_ADDR_BITS-1:0]       reg_addr,
  input  logic [REG_DATA_BITS-1:0]       reg_wdata,
  output logic                           reg_ack,
  output logic [REG_DATA_BITS-1:0]       reg_rdata,

  // TEST
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // RESETS
  logic rst;             // core
  logic rst_reg;         // register port, clk_reg
  logic rst_handshake;   // register port, clk_core

  fe_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  fe_rst_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (rst_reg)
  );

  fe_rst_sync u_rst_handshake (
    .clk       (clk_core),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (rst_handshake)
  );

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // UNIT CONNECTIONS
  logic [LINKS-1:0]                               link_enable;
  logic [LINKS-1:0]                               out_enable;
  logic [LINKS-1:0][CREDIT_BITS-1:0]              credit_limit;
  logic [LINKS-1:0][CREDIT_BITS-1:0]              in_flight;
  logic [LINKS-1:0][COUNT_BITS-1:0]               held;
  logic [LINKS-1:0][LINKS-1:0][STATUS_BITS-1:0]   voq_status;
  logic [LINKS-1:0]                               match_valid;
  logic [LINKS-1:0][LINK_BITS-1:0]                match_dest;
  logic [LINKS-1:0]                               grant_valid;
  logic [LINKS-1:0][LINK_BITS-1:0]                grant_src;
  logic [LINKS-1:0][BEAT_BITS-1:0]                read_beat;
  logic [LINKS-1:0][BEAT_BITS-1:0]                xbar_data;
  logic [LINKS-1:0]                               xbar_valid;
  logic [LINKS-1:0]                               xbar_sop;
  logic [LINKS-1:0]                               credit_return;

  logic [LINKS-1:0]                               ev_enqueue;
  logic [LINKS-1:0]                               ev_error;
  logic [LINKS-1:0][3:0]                          ev_cause;
  logic [LINKS-1:0]                               ev_discard;
  logic [LINKS-1:0]                               ev_crc_error;
  logic [LINKS-1:0]                               ev_cell;
  logic [LINKS-1:0]                               ev_credit_error;

  // LINKS
  for (genvar i = 0; i < LINKS; i++) begin : g_link
    logic                  alloc_valid;
    logic [BUF_BITS-1:0]   alloc_buf;
    logic                  alloc_take;
    logic                  enq_valid;
    logic [LINK_BITS-1:0]  enq_dest;
    logic [BUF_BITS-1:0]   enq_buf;
    logic                  release_valid;
    logic [BUF_BITS-1:0]   release_buf;
    logic                  credit;
    logic                  wr_req;
    logic [ADDR_BITS-1:0]  wr_addr;
    logic [WORD_BITS-1:0]  wr_data;
    logic                  rd_req;
    logic [ADDR_BITS-1:0]  rd_addr;
    logic [WORD_BITS-1:0]  rd_data;
    logic                  deq_valid;
    logic [BUF_BITS-1:0]   deq_buf;
    logic                  free_valid;
    logic [BUF_BITS-1:0]   free_buf;

    fe_rx u_rx (
      .clk           (clk_core),
      .rst           (rst),
      .scan_en       (scan_en),
      .link_enable   (link_enable[i]),
      .im_valid      (im_valid[i]),
      .im_sop        (im_sop[i]),
      .im_data       (im_data[BEAT_BITS*i +: BEAT_BITS]),
      .im_credit     (im_credit[i]),
      .alloc_valid   (alloc_valid),
      .alloc_buf     (alloc_buf),
      .alloc_take    (alloc_take),
      .enq_valid     (enq_valid),
      .enq_dest      (enq_dest),
      .enq_buf       (enq_buf),
      .release_valid (release_valid),
      .release_buf   (release_buf),
      .credit        (credit),
      .wr_req        (wr_req),
      .wr_addr       (wr_addr),
      .wr_data       (wr_data),
      .ev_enqueue    (ev_enqueue[i]),
      .ev_error      (ev_error[i]),
      .ev_cause      (ev_cause[i]),
      .ev_discard    (ev_discard[i]),
      .ev_crc_error  (ev_crc_error[i])
    );

    fe_buf u_buf (
      .clk     (clk_core),
      .wr_req  (wr_req),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_req  (rd_req),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );

    fe_qm u_qm (
      .clk           (clk_core),
      .rst           (rst),
      .scan_en       (scan_en),
      .link_enable   (link_enable[i]),
      .alloc_valid   (alloc_valid),
      .alloc_buf     (alloc_buf),
      .alloc_take    (alloc_take),
      .enq_valid     (enq_valid),
      .enq_dest      (enq_dest),
      .enq_buf       (enq_buf),
      .release_valid (release_valid),
      .release_buf   (release_buf),
      .credit        (credit),
      .voq_status    (voq_status[i]),
      .match_valid   (match_valid[i]),
      .match_dest    (match_dest[i]),
      .deq_valid     (deq_valid),
      .deq_buf       (deq_buf),
      .free_valid    (free_valid),
      .free_buf      (free_buf),
      .held          (held[i])
    );

    fe_rdctl u_rdctl (
      .clk        (clk_core),
      .rst        (rst),
      .deq_valid  (deq_valid),
      .deq_buf    (deq_buf),
      .rd_req     (rd_req),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data),
      .beat       (read_beat[i]),
      .free_valid (free_valid),
      .free_buf   (free_buf)
    );

    fe_tx u_tx (
      .clk           (clk_core),
      .rst           (rst),
      .data          (xbar_data[i]),
      .valid         (xbar_valid[i]),
      .sop           (xbar_sop[i]),
      .om_data       (om_data[BEAT_BITS*i +: BEAT_BITS]),
      .om_valid      (om_valid[i]),
      .om_sop        (om_sop[i]),
      .om_credit     (om_credit[i]),
      .credit_return (credit_return[i]),
      .ev_cell       (ev_cell[i])
    );
  end

  // ARBITER
  fe_arb u_arb (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .voq_status      (voq_status),
    .out_enable      (out_enable),
    .credit_limit    (credit_limit),
    .credit_return   (credit_return),
    .match_valid     (match_valid),
    .match_dest      (match_dest),
    .grant_valid     (grant_valid),
    .grant_src       (grant_src),
    .in_flight       (in_flight),
    .ev_credit_error (ev_credit_error)
  );

  // CROSSBAR
  fe_xbar u_xbar (
    .clk         (clk_core),
    .rst         (rst),
    .scan_en     (scan_en),
    .grant_valid (grant_valid),
    .grant_src   (grant_src),
    .beat        (read_beat),
    .data        (xbar_data),
    .valid       (xbar_valid),
    .sop         (xbar_sop)
  );

  // REGISTERS
  logic                     port_req;
  logic                     port_we;
  logic [REG_ADDR_BITS-1:0] port_addr;
  logic [REG_DATA_BITS-1:0] port_wdata;
  logic                     core_ack;
  logic [REG_DATA_BITS-1:0] core_rdata;

  fe_regs u_regs (
    .clk             (clk_core),
    .rst             (rst),
    .rst_handshake   (rst_handshake),
    .scan_en         (scan_en),
    .port_req        (port_req),
    .port_we         (port_we),
    .port_addr       (port_addr),
    .port_wdata      (port_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .link_enable     (link_enable),
    .out_enable      (out_enable),
    .credit_limit    (credit_limit),
    .in_flight       (in_flight),
    .held            (held),
    .ev_enqueue      (ev_enqueue),
    .ev_error        (ev_error),
    .ev_cause        (ev_cause),
    .ev_discard      (ev_discard),
    .ev_crc_error    (ev_crc_error),
    .ev_cell         (ev_cell),
    .ev_credit_error (ev_credit_error)
  );

  fe_regport u_regport (
    .clk        (clk_reg),
    .rst        (rst_reg),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

endmodule
