// Register file, event counters and the core side of the register handshake.
module fe_regs
  import yapok_fe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rst_handshake,   // register port reset, in clk_core
  input  logic                                  scan_en,

  // HANDSHAKE
  input  logic                                  port_req,        // clk_reg level
  input  logic                                  port_we,         // clk_reg, stable while port_req is high
  input  logic [REG_ADDR_BITS-1:0]              port_addr,
  input  logic [REG_DATA_BITS-1:0]              port_wdata,
  output logic                                  core_ack,
  output logic [REG_DATA_BITS-1:0]              core_rdata,

  // CONFIGURATION AND STATUS
  output logic [LINKS-1:0]                      link_enable,
  output logic [LINKS-1:0]                      out_enable,
  output logic [LINKS-1:0][CREDIT_BITS-1:0]     credit_limit,
  input  logic [LINKS-1:0][CREDIT_BITS-1:0]     in_flight,
  input  logic [LINKS-1:0][COUNT_BITS-1:0]      held,

  // EVENTS
  input  logic [LINKS-1:0]                      ev_enqueue,
  input  logic [LINKS-1:0]                      ev_error,
  input  logic [LINKS-1:0][3:0]                 ev_cause,
  input  logic [LINKS-1:0]                      ev_discard,
  input  logic [LINKS-1:0]                      ev_crc_error,
  input  logic [LINKS-1:0]                      ev_cell,
  input  logic [LINKS-1:0]                      ev_credit_error
);

  // REGISTER GROUPS
  // Counter groups come first so that their index is also the counter's.
  localparam int IN_CELLS          = 0;
  localparam int IN_ERRORS         = 1;
  localparam int IN_DISCARDS       = 2;
  localparam int IN_CRC_ERRORS     = 3;
  localparam int OUT_CELLS         = 4;
  localparam int OUT_CREDIT_ERRORS = 5;
  localparam int COUNTERS          = 6;
  localparam int ID                = 6;
  localparam int LINK_ENABLE       = 7;
  localparam int OUT_CREDIT_LIMIT  = 8;
  localparam int OUT_IN_FLIGHT     = 9;
  localparam int IN_HELD           = 10;
  localparam int IN_ERROR_CAUSE    = 11;
  localparam int OUT_ENABLE        = 12;
  localparam int GROUPS            = 13;

  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = {16'h5946, 8'(CELLS_PER_LINK), 7'd0, CRC_CHECK};

  // REQUEST
  logic request;

  fe_sync u_req_sync (
    .clk (clk),
    .rst (rst_handshake),
    .d   (port_req),
    .q   (request)
  );

  // ACCESS STEPS
  // An access is captured, decoded, then read and committed, three cycles
  // in all. A core reset in flight abandons it, and the request, still
  // high, starts it again once the reset ends.
  logic start;
  logic decode_step;
  logic commit_step;
  logic commit;

  assign start = request & ~core_ack & ~decode_step & ~commit_step & ~rst;
  assign commit = commit_step & ~rst & ~rst_handshake;

  always_ff @(posedge clk) begin
    if (rst || rst_handshake) begin
      decode_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      decode_step <= start;
      commit_step <= decode_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      core_ack <= 1'b0;
    end else if (core_ack) begin
      core_ack <= request;
    end else begin
      core_ack <= commit;
    end
  end

  // CAPTURE
  // The clk_reg registers are stable while the request is high, and are
  // taken only in the cycle that the synchronised request starts an access.
  logic                     capture_clk;
  logic                     write;
  logic [REG_ADDR_BITS-1:0] address;
  logic [REG_DATA_BITS-1:0] wdata;

  fe_clkgate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= port_we;
    address <= port_addr;
    wdata <= port_wdata;
  end

  // DECODE
  logic [GROUPS-1:0] group_next;
  logic [GROUPS-1:0] group;
  logic [LINKS-1:0]  index;
  logic              index_ok;

  assign index_ok = address[3:0] < 4'(LINKS);

  always_comb begin
    group_next[ID] = address == 12'h000;
    group_next[LINK_ENABLE] = address == 12'h001;
    group_next[OUT_ENABLE] = address == 12'h002;
    group_next[OUT_CREDIT_LIMIT] = address[11:4] == 8'h01 && index_ok;
    group_next[OUT_IN_FLIGHT] = address[11:4] == 8'h02 && index_ok;
    group_next[IN_HELD] = address[11:4] == 8'h03 && index_ok;
    group_next[IN_ERROR_CAUSE] = address[11:4] == 8'h04 && index_ok;
    group_next[IN_CELLS] = address[11:4] == 8'h10 && index_ok;
    group_next[IN_ERRORS] = address[11:4] == 8'h11 && index_ok;
    group_next[IN_DISCARDS] = address[11:4] == 8'h12 && index_ok;
    group_next[IN_CRC_ERRORS] = address[11:4] == 8'h13 && index_ok && CRC_CHECK;
    group_next[OUT_CELLS] = address[11:4] == 8'h20 && index_ok;
    group_next[OUT_CREDIT_ERRORS] = address[11:4] == 8'h21 && index_ok;
  end

  always_ff @(posedge clk) begin
    group <= group_next;
    for (int n = 0; n < LINKS; n++) begin
      index[n] <= address[3:0] == 4'(n);
    end
  end

  // WRITE STROBES
  logic                          write_commit;
  logic [GROUPS-1:0][LINKS-1:0]  strobe;

  assign write_commit = commit & write;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      strobe[g] = {LINKS{write_commit & group[g]}} & index;
    end
  end

  // LINK ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= '0;
    end else if (write_commit && group[LINK_ENABLE]) begin
      link_enable <= wdata[LINKS-1:0];
    end
  end

  // OUTPUT ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      out_enable <= '0;
    end else if (write_commit && group[OUT_ENABLE]) begin
      out_enable <= wdata[LINKS-1:0];
    end
  end

  // CREDIT LIMITS
  logic limit_clk;

  fe_clkgate u_limit_gate (
    .clk         (clk),
    .enable      (rst | (write_commit & group[OUT_CREDIT_LIMIT])),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (rst) begin
        credit_limit[n] <= '0;
      end else if (index[n]) begin
        credit_limit[n] <= wdata[CREDIT_BITS-1:0];
      end
    end
  end

  // ERROR CAUSES
  logic [LINKS-1:0][3:0] cause;

  always_ff @(posedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (rst) begin
        cause[n] <= '0;
      end else begin
        cause[n] <= (cause[n] & ~(wdata[3:0] & {4{strobe[IN_ERROR_CAUSE][n]}})) | (ev_cause[n] & {4{ev_error[n]}});
      end
    end
  end

  // COUNTER WRITES
  // A counter write is decoded and its data incremented a cycle ahead, so that the counters
  // see a registered load select and data. count_write[c] equals write_commit & group[c]
  // outside a reset.
  logic [COUNTERS-1:0]      count_write;
  logic                     plus_clk;
  logic [REG_DATA_BITS-1:0] wdata_plus;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      count_write[c] <= decode_step & write & ~rst & ~rst_handshake & group_next[c];
    end
  end

  fe_clkgate u_plus_gate (
    .clk         (clk),
    .enable      (decode_step),
    .test_enable (scan_en),
    .gated_clk   (plus_clk)
  );

  always_ff @(posedge plus_clk) begin
    wdata_plus <= wdata + 1'b1;
  end

  // COUNTERS
  // At most one counter is written at a time, so the written value, plus that counter's
  // event of the same cycle, is formed once for each group of ten.
  logic [COUNTERS-1:0][LINKS-1:0]                     event_in;
  logic [COUNTERS-1:0][LINKS-1:0]                     count_load;
  logic [COUNTERS-1:0][LINKS-1:0][REG_DATA_BITS-1:0]  count;

  assign event_in[IN_CELLS] = ev_enqueue;
  assign event_in[IN_ERRORS] = ev_error;
  assign event_in[IN_DISCARDS] = ev_discard;
  assign event_in[IN_CRC_ERRORS] = ev_crc_error;
  assign event_in[OUT_CELLS] = ev_cell;
  assign event_in[OUT_CREDIT_ERRORS] = ev_credit_error;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count_load[c] = {LINKS{count_write[c] & ~rst_handshake}} & index;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    if (c != IN_CRC_ERRORS || CRC_CHECK) begin : g_used
      logic [REG_DATA_BITS-1:0] write_value;

      assign write_value = |(event_in[c] & index) ? wdata_plus : wdata;

      for (genvar n = 0; n < LINKS; n++) begin : g_link
        logic                     count_clk;
        logic [REG_DATA_BITS-1:0] value;

        fe_clkgate u_gate (
          .clk         (clk),
          .enable      (rst | event_in[c][n] | count_load[c][n]),
          .test_enable (scan_en),
          .gated_clk   (count_clk)
        );

        // The clock runs only for a reset, a write or an event, so without
        // a write the next value is always one more.
        always_ff @(posedge count_clk) begin
          if (rst) begin
            value <= '0;
          end else if (count_load[c][n]) begin
            value <= write_value;
          end else begin
            value <= value + 1'b1;
          end
        end

        assign count[c][n] = value;
      end
    end else begin : g_unused
      assign count[c] = '0;
    end
  end

  // READ MUX
  logic [REG_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = ID_VALUE & {REG_DATA_BITS{group[ID]}};
    read_value |= REG_DATA_BITS'(link_enable) & {REG_DATA_BITS{group[LINK_ENABLE]}};
    read_value |= REG_DATA_BITS'(out_enable) & {REG_DATA_BITS{group[OUT_ENABLE]}};
    for (int n = 0; n < LINKS; n++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        read_value |= count[c][n] & {REG_DATA_BITS{group[c] & index[n]}};
      end
      read_value |= REG_DATA_BITS'(credit_limit[n]) & {REG_DATA_BITS{group[OUT_CREDIT_LIMIT] & index[n]}};
      read_value |= REG_DATA_BITS'(in_flight[n]) & {REG_DATA_BITS{group[OUT_IN_FLIGHT] & index[n]}};
      read_value |= REG_DATA_BITS'(held[n]) & {REG_DATA_BITS{group[IN_HELD] & index[n]}};
      read_value |= REG_DATA_BITS'(cause[n]) & {REG_DATA_BITS{group[IN_ERROR_CAUSE] & index[n]}};
    end
  end

  // READ DATA HOLD
  logic hold_clk;

  fe_clkgate u_hold_gate (
    .clk         (clk),
    .enable      (rst_handshake | (commit & ~write)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst_handshake) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= read_value;
    end
  end

  // ASSERTIONS
  for (genvar c = 0; c < COUNTERS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) count_load[c] == strobe[c])
      else $error("counter group %0d: early write decode differs", c);
  end
  assert property (@(posedge clk) disable iff (rst !== 1'b0) commit_step && write |-> wdata_plus == wdata + 1'b1)
    else $error("incremented write data is stale");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(count_write) && $onehot0(index))
    else $error("more than one counter written");

endmodule
