// Receiver of one input link: framing, SRAM writes and the enqueue decision.
module fe_rx
  import yapok_fe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  link_enable,

  // INPUT-MODULE LINK
  input  logic                  im_valid,
  input  logic                  im_sop,
  input  logic [BEAT_BITS-1:0]  im_data,
  output logic                  im_credit,

  // QUEUE MANAGER
  input  logic                  alloc_valid,
  input  logic [BUF_BITS-1:0]   alloc_buf,
  output logic                  alloc_take,
  output logic                  enq_valid,
  output logic [LINK_BITS-1:0]  enq_dest,
  output logic [BUF_BITS-1:0]   enq_buf,
  output logic                  release_valid,
  output logic [BUF_BITS-1:0]   release_buf,
  input  logic                  credit,

  // SRAM WRITES
  output logic                  wr_req,
  output logic [ADDR_BITS-1:0]  wr_addr,
  output logic [WORD_BITS-1:0]  wr_data,

  // COUNTER EVENTS
  output logic                  ev_enqueue,
  output logic                  ev_error,
  output logic [3:0]            ev_cause,
  output logic                  ev_discard,
  output logic                  ev_crc_error
);

  // PORT REGISTERS
  logic                 beat_valid;
  logic                 beat_sop;
  logic [BEAT_BITS-1:0] beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= im_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop <= im_sop;
    beat <= im_data;
  end

  // A credit already on its way is dropped when the link is disabled, because the input
  // module clears its count at the link reset and would otherwise hold one too many.
  always_ff @(posedge clk) begin
    if (rst) begin
      im_credit <= 1'b0;
    end else begin
      im_credit <= credit & link_enable;
    end
  end

  // SLOT PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // FRAMING
  logic                 in_cell;          // beats of a cell are still to come
  logic [1:0]           next_index;       // index of the next beat of the cell
  logic                 has_buf;          // the cell took a buffer
  logic [BUF_BITS-1:0]  cell_buf;
  logic [LINK_BITS-1:0] cell_dest;
  logic                 cell_dest_bad;

  logic       take;
  logic       start;
  logic       follow;
  logic       stray;
  logic       cut;
  logic       drop;
  logic       last;
  logic       crc_ok;

  assign take = beat_valid & link_enable;
  assign start = take & beat_sop;
  assign follow = take & ~beat_sop & in_cell;
  assign stray = take & ~beat_sop & ~in_cell;
  assign cut = start & in_cell;
  assign drop = ~link_enable & in_cell;
  assign last = follow & (next_index == 2'd3);

  assign alloc_take = start & alloc_valid;

  always_ff @(posedge clk) begin
    if (rst || !link_enable) begin
      in_cell <= 1'b0;
    end else if (start) begin
      in_cell <= 1'b1;
    end else if (last) begin
      in_cell <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_index <= 2'd1;
      has_buf <= alloc_valid;
      cell_buf <= alloc_buf;
      cell_dest <= beat[LINK_BITS-1:0];
      cell_dest_bad <= beat[LINK_BITS-1:0] >= LINK_BITS'(LINKS);
    end else if (follow) begin
      next_index <= next_index + 2'd1;
    end
  end

  // WRITE BUFFER
  logic                 low_load;
  logic                 high_load;
  logic                 low_clk;
  logic                 high_clk;
  logic [BEAT_BITS-1:0] low_half;
  logic [BEAT_BITS-1:0] high_half;

  assign low_load = start | (follow & ~next_index[0]);
  assign high_load = follow & next_index[0] & ~phase[0];

  fe_clkgate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  fe_clkgate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat;
  end

  always_ff @(posedge high_clk) begin
    high_half <= beat;
  end

  // SRAM WRITE SCHEDULE
  // An odd beat in an odd phase is written straight from the port register.
  // One in an even phase waits a cycle in the high half.
  // The delayed write is flagged twice: one flop for the request and address, and copies
  // for the upper-half select, so that the address does not wait for 128 loads.
  localparam int HIGH_GROUPS = 4;
  localparam int GROUP_BITS = BEAT_BITS / HIGH_GROUPS;

  logic                   direct_write;
  logic                   late_write;
  logic [HIGH_GROUPS-1:0] late_data;
  logic                   late_pair;
  logic [BEAT_BITS-1:0]   upper_half;

  assign direct_write = follow & next_index[0] & phase[0] & has_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_write <= 1'b0;
      late_data <= '0;
    end else begin
      late_write <= high_load & has_buf;
      late_data <= {HIGH_GROUPS{high_load & has_buf}};
    end
  end

  always_comb begin
    for (int g = 0; g < HIGH_GROUPS; g++) begin
      upper_half[g * GROUP_BITS +: GROUP_BITS] = late_data[g] ? high_half[g * GROUP_BITS +: GROUP_BITS]
                                                              : beat[g * GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (high_load) begin
      late_pair <= next_index[1];
    end
  end

  assign wr_req = direct_write | late_write;
  assign wr_addr = {cell_buf, late_write ? late_pair : next_index[1]};
  assign wr_data = {upper_half, low_half};

  // CRC
  generate
    if (CRC_CHECK) begin : g_crc
      fe_crc8 u_crc (
        .clk        (clk),
        .beat_valid (take & (start | in_cell)),
        .beat_index (start ? 2'd0 : next_index),
        .beat       (beat),
        .crc_ok     (crc_ok)
      );
    end else begin : g_no_crc
      assign crc_ok = 1'b1;
    end
  endgenerate

  // CHECK STAGE
  logic cell_good;
  logic cell_crc_bad;
  logic cell_dest_error;
  logic cell_no_buf;

  assign cell_good = last & has_buf & ~cell_dest_bad & crc_ok;
  assign cell_crc_bad = last & has_buf & ~crc_ok;
  assign cell_dest_error = last & has_buf & crc_ok & cell_dest_bad;
  assign cell_no_buf = last & ~has_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
      release_valid <= 1'b0;
      ev_enqueue <= 1'b0;
      ev_error <= 1'b0;
      ev_cause <= 4'd0;
      ev_discard <= 1'b0;
      ev_crc_error <= 1'b0;
    end else begin
      enq_valid <= cell_good;
      release_valid <= has_buf & ((last & ~cell_good) | cut | drop);
      ev_enqueue <= cell_good;
      ev_error <= cell_dest_error | cell_no_buf | cut | stray;
      ev_cause <= {cell_no_buf, stray, cut, cell_dest_error};
      ev_discard <= beat_valid & ~link_enable;
      ev_crc_error <= cell_crc_bad;
    end
  end

  always_ff @(posedge clk) begin
    enq_dest <= cell_dest;
    enq_buf <= cell_buf;
  end

  assign release_buf = enq_buf;

  // The schedule leaves at most one write a cycle, always in an odd phase.
  // The checks wait for a known reset, which the synchroniser gives only
  // after its first two edges.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(direct_write && late_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) wr_req |-> phase[0]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) late_data == {HIGH_GROUPS{late_write}});

endmodule
