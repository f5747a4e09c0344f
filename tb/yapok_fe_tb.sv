`timescale 1ns/1ps

module yapok_fe_tb;
  import yapok_fe_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  real period_ns     = 1.111;
  real reg_period_ns = 10.037;  // keeps the two clocks drifting against each other

  // PORTS
  logic [LINKS-1:0]           im_valid  = '0;
  logic [LINKS-1:0]           im_sop    = '0;
  logic [LINKS*BEAT_BITS-1:0] im_data   = '0;
  wire  [LINKS-1:0]           im_credit;
  wire  [LINKS-1:0]           om_valid;
  wire  [LINKS-1:0]           om_sop;
  wire  [LINKS*BEAT_BITS-1:0] om_data;
  logic [LINKS-1:0]           om_credit = '0;
  logic                       reg_req   = 1'b0;
  logic                       reg_we    = 1'b0;
  logic [11:0]                reg_addr  = '0;
  logic [31:0]                reg_wdata = '0;
  wire                        reg_ack;
  wire  [31:0]                reg_rdata;
  logic                       scan_en   = 1'b0;
  logic                       scan_mode = 1'b0;
  logic [15:0]                scan_in   = '0;
  wire  [15:0]                scan_out;

  yapok_fe dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .im_valid  (im_valid),
    .im_sop    (im_sop),
    .im_data   (im_data),
    .im_credit (im_credit),
    .om_valid  (om_valid),
    .om_sop    (om_sop),
    .om_data   (om_data),
    .om_credit (om_credit),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed = 0;
  int unsigned random_state = 0;
  int          errors = 0;
  int          cpl = 0;           // CELLS_PER_LINK, from the ID register
  bit          crc_revision = 0;
  bit          checks_on = 0;     // X and framing checks, once the first reset is over
  longint      cyc = 0;           // current clk_core cycle, stable between rising edges
  longint      phase_base = 0;
  bit          phase_known = 0;
  bit          idle_junk = 0;     // random im_data in idle cycles
  int          next_tag = 0;
  int          link_count = LINKS;  // loop bound kept out of constant folding

  // INPUT MODULES
  // Arrays of queues have 16 entries and 4-bit indices, so that no index can fall outside them.
  // A queue method on an element that might be out of range was seen to act on an empty copy.
  cell_t                tx_queue[16][$];
  cell_t                tx_cell[LINKS];
  logic [CELL_BITS-1:0] tx_data[LINKS] = '{default: '0};
  bit                   tx_busy[LINKS] = '{default: 0};
  int                   tx_next[LINKS] = '{default: 0};
  int                   tx_idle[LINKS] = '{default: 0};
  bit                   tx_auto[LINKS] = '{default: 0};
  bit                   tx_stop[LINKS] = '{default: 0};
  logic [LINKS-1:0]     auto_dests[LINKS] = '{default: '0};
  int                   credits[LINKS] = '{default: 0};
  bit                   credit_ok[LINKS] = '{default: 0};
  logic [LINKS-1:0]     enable_sw = '0;

  // SCOREBOARD
  flow_entry_t flows[16][16][$];
  longint      arrival[int];     // tag to cycle of om_sop
  longint      latency[int];
  longint      sop_total = 0;
  longint      sop_from[LINKS] = '{default: 0};  // cells seen at the outputs, by source link
  int          flow_cells[LINKS][LINKS] = '{default: '{default: 0}};  // [input][output]
  int          in_cells_sb[LINKS] = '{default: 0};
  bit          in_cells_exact[LINKS] = '{default: 0};
  int          out_cells_sb[LINKS] = '{default: 0};
  int          credit_errors_sb[LINKS] = '{default: 0};

  // OUTPUT MONITORS
  int                   rx_beat[LINKS] = '{default: 0};
  logic [CELL_BITS-1:0] rx_data[LINKS] = '{default: '0};
  longint               rx_first[LINKS] = '{default: 0};

  // FAR END
  int     far_delay = 0;
  longint far_due[16][$];
  int     far_count[LINKS] = '{default: 0};
  int     far_extra[LINKS] = '{default: 0};
  int     cap_limit[LINKS] = '{default: 0};
  int     cap_bound[LINKS] = '{default: 0};
  bit     cap_window[LINKS] = '{default: 0};
  int     limit_sw[LINKS] = '{default: 0};
  bit     far_hold[LINKS] = '{default: 0};    // far end keeps its cells and returns no credit
  int     far_free[LINKS] = '{default: 0};    // credits a holding far end may still return
  logic [LINKS-1:0] out_enable_sw = '0;
  longint closed_after[LINKS] = '{default: 0};  // last om_sop allowed on a disabled output, -1 when enabled

  // CORE RESET WINDOW
  bit     core_in_reset = 0;
  longint core_fall = 0;
  longint core_rise = 0;
  realtime core_fall_time = 0.0;

  // REGISTER PORT
  bit          reg_abandon = 0;
  bit          port_we = 0;
  logic [11:0] port_addr = '0;
  logic [31:0] port_wdata = '0;
  logic [31:0] port_rdata = '0;
  bit          port_acked = 0;
  longint      ack_cycle = 0;     // core cycle in which the last reg_ack was seen
  int          port_posted = 0;
  int          port_served = 0;

  // TRACE REPLAY
  bit     trace_mode = 0;
  longint trace_zero = 0;
  int     expect_cycle[16][$];
  int     expect_tag[16][$];
  int     expect_credit[16][$];
  bit     compare_credits = 0;

  // COMMON FUNCTIONS
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, message);
  endfunction

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_below(int bound);
    return int'(rand32() % bound);
  endfunction

  function automatic logic [3:0] index16(int value);
    return value[3:0];
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int phase_of(longint c);
    return int'((c - phase_base) & 3);
  endfunction

  function automatic int new_tag();
    next_tag = (next_tag + 1) & 16'hFFFF;
    return next_tag;
  endfunction

  function automatic cell_t make_cell(int dest, int tag = -1);
    cell_t item;
    item.dest = dest;
    item.tag = tag < 0 ? new_tag() : tag;
    item.gap0 = 0;
    item.gap1 = 0;
    item.gap2 = 0;
    item.beats = 4;
    item.sop = 1'b1;
    item.at = -1;
    item.use_credit = 1'b1;
    item.bad_crc = 1'b0;
    item.fate = dest < LINKS ? DELIVER : DROP;
    return item;
  endfunction

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic longint next_phase(int phase, int ahead = 2);
    longint c;
    if (!phase_known)
      fail("slot phase used before calibration");
    c = cyc + ahead;
    while (phase_of(c) != phase)
      c++;
    return c;
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    real offset_ns;
    int unsigned clock_seed;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    if (!$value$plusargs("seed=%d", clock_seed))
      clock_seed = 1;
    offset_ns = 0.1 + 0.37 * (clock_seed % 23);
    #(offset_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // CORE CYCLE: SAMPLE, FAR END, INPUT MODULES
  logic [LINKS-1:0]           im_valid_next;
  logic [LINKS-1:0]           im_sop_next;
  logic [LINKS*BEAT_BITS-1:0] im_data_next;
  logic [LINKS-1:0]           om_credit_next;

  always @(posedge clk_core) begin
    cyc = cyc + 1;
    observe(cyc - 1);
    for (int o = 0; o < link_count; o++)
      om_credit_next[o] = far_end(o, cyc);
    for (int l = 0; l < link_count; l++)
      drive_link(l, cyc);
    im_valid  <= im_valid_next;
    im_sop    <= im_sop_next;
    im_data   <= im_data_next;
    om_credit <= om_credit_next;
  end

  // Outputs are ignored from the fall of rst_core_n to a few cycles after its rise, and must
  // be quiet while the reset has surely reached the core.
  function automatic bit in_reset_window(longint c);
    return core_in_reset ? c >= core_fall : (c >= core_fall && c <= core_rise + 6);
  endfunction

  function automatic bit must_be_quiet(longint c);
    return c >= core_fall + 5 && (core_in_reset || c <= core_rise + 2);
  endfunction

  function automatic void observe(longint c);
    if (!checks_on)
      return;
    if ($isunknown(im_credit) || $isunknown(om_valid) || $isunknown(om_sop))
      fail("X on im_credit, om_valid or om_sop");

    if (in_reset_window(c)) begin
      if (must_be_quiet(c) && (im_credit != '0 || om_valid != '0))
        fail($sformatf("im_credit %b or om_valid %b active during core reset", im_credit, om_valid));
      for (int o = 0; o < link_count; o++)
        rx_beat[o] = 0;
      return;
    end

    for (int l = 0; l < link_count; l++)
      if (im_credit[l])
        take_credit(l, c);
    for (int o = 0; o < link_count; o++)
      watch_output(o, c);
  endfunction

  function automatic void take_credit(int l, longint c);
    if (!credit_ok[l]) begin
      fail($sformatf("credit on link %0d, which software has not enabled", l));
      return;
    end
    credits[l]++;
    if (credits[l] > cpl)
      fail($sformatf("link %0d input module holds %0d credits, above CELLS_PER_LINK", l, credits[l]));
    if (trace_mode && compare_credits && c >= trace_zero) begin
      if (expect_credit[index16(l)].size() == 0)
        fail($sformatf("trace: credit on link %0d at %0d not expected", l, c - trace_zero));
      else begin
        if (expect_credit[index16(l)][0] != c - trace_zero)
          fail($sformatf("trace: credit on link %0d at %0d, expected at %0d", l, c - trace_zero,
                         expect_credit[index16(l)][0]));
        void'(expect_credit[index16(l)].pop_front());
      end
    end
  endfunction

  function automatic void watch_output(int o, longint c);
    logic [BEAT_BITS-1:0] beat;
    beat = om_data[BEAT_BITS*o +: BEAT_BITS];
    if (!om_valid[o]) begin
      if (beat !== '0)
        fail($sformatf("om_data of output %0d not zero while om_valid is low", o));
      if (rx_beat[o] != 0) begin
        fail($sformatf("output %0d cell broken off after %0d beats", o, rx_beat[o]));
        rx_beat[o] = 0;
      end
      return;
    end

    if ($isunknown(beat))
      fail($sformatf("X in om_data of output %0d", o));
    if (om_sop[o]) begin
      if (rx_beat[o] != 0)
        fail($sformatf("om_sop on output %0d after %0d beats of a cell", o, rx_beat[o]));
      rx_beat[o] = 0;
      rx_first[o] = c;
      sop_total++;
    end else if (rx_beat[o] == 0) begin
      fail($sformatf("beat without om_sop on output %0d", o));
      return;
    end
    rx_data[o][BEAT_BITS*rx_beat[o] +: BEAT_BITS] = beat;
    rx_beat[o]++;
    if (rx_beat[o] == 4) begin
      rx_beat[o] = 0;
      cell_out(o, rx_data[o], rx_first[o], c);
    end
  endfunction

  // SCOREBOARD
  function automatic void cell_out(int o, logic [CELL_BITS-1:0] data, longint first, longint last);
    int link;
    int tag;
    int index;
    link = int'(data[31:24]);
    tag = int'(data[23:8]);
    index = -1;

    out_cells_sb[o]++;
    if (closed_after[o] >= 0 && first > closed_after[o])
      fail($sformatf("cell on output %0d, which software has disabled", o));
    far_count[o]++;
    if (far_count[o] > far_cap(o))
      fail($sformatf("far end of output %0d overflows: %0d cells against a limit of %0d", o,
                     far_count[o], far_cap(o)));
    if (far_due[index16(o)].size() > 0 && far_due[index16(o)][$] >= last + far_delay)
      far_due[index16(o)].push_back(far_due[index16(o)][$] + 1);
    else
      far_due[index16(o)].push_back(last + far_delay);

    if (int'(data[7:0]) != o) begin
      fail($sformatf("cell with byte 0 = %0d left on output %0d", data[7:0], o));
      return;
    end
    if (link >= LINKS) begin
      fail($sformatf("cell on output %0d names link %0d", o, link));
      return;
    end
    sop_from[link]++;
    flow_cells[link][o]++;

    if (trace_mode) begin
      if (expect_cycle[index16(o)].size() == 0)
        fail($sformatf("trace: cell %0d on output %0d at %0d not expected", tag, o, first - trace_zero));
      else begin
        if (expect_cycle[index16(o)][0] != first - trace_zero || expect_tag[index16(o)][0] != tag)
          fail($sformatf("trace: output %0d carries cell %0d at %0d, expected cell %0d at %0d", o, tag,
                         first - trace_zero, expect_tag[index16(o)][0], expect_cycle[index16(o)][0]));
        void'(expect_cycle[index16(o)].pop_front());
        void'(expect_tag[index16(o)].pop_front());
      end
    end

    for (int i = 0; i < flows[index16(link)][index16(o)].size(); i++)
      if (flows[index16(link)][index16(o)][i].tag == tag) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail($sformatf("cell %0d from link %0d on output %0d was never sent, was dropped or came twice", tag,
                     link, o));
      return;
    end
    for (int i = 0; i < index; i++)
      if (flows[index16(link)][index16(o)][i].fate == DELIVER)
        fail($sformatf("cell %0d from link %0d to output %0d lost or overtaken by cell %0d",
                       flows[index16(link)][index16(o)][i].tag, link, o, tag));
    for (int beat = 0; beat < 4; beat++)
      if (data[BEAT_BITS*beat +: BEAT_BITS] !== flows[index16(link)][index16(o)][index].data[BEAT_BITS*beat +: BEAT_BITS])
        fail($sformatf("cell %0d from link %0d on output %0d: beat %0d is %h, sent %h", tag, link, o, beat,
                       data[BEAT_BITS*beat +: BEAT_BITS], flows[index16(link)][index16(o)][index].data[BEAT_BITS*beat +: BEAT_BITS]));
    arrival[tag] = first;
    latency[tag] = first - flows[index16(link)][index16(o)][index].first;
    for (int i = 0; i <= index; i++)
      void'(flows[index16(link)][index16(o)].pop_front());
  endfunction

  function automatic int pending_deliveries();
    int count;
    count = 0;
    for (int l = 0; l < link_count; l++)
      for (int o = 0; o < link_count; o++)
        for (int i = 0; i < flows[index16(l)][index16(o)].size(); i++)
          if (flows[index16(l)][index16(o)][i].fate == DELIVER)
            count++;
    return count;
  endfunction

  // Cells of a link that may not have been enqueued when its disable or a reset landed.
  function automatic void mark_either(int l, longint since);
    for (int o = 0; o < link_count; o++)
      for (int i = 0; i < flows[index16(l)][index16(o)].size(); i++)
        if (flows[index16(l)][index16(o)][i].last < 0 || flows[index16(l)][index16(o)][i].last >= since) begin
          flows[index16(l)][index16(o)][i].fate = EITHER;
          in_cells_exact[l] = 1'b0;
        end
  endfunction

  // FAR END
  function automatic int far_cap(int o);
    return cap_window[o] ? cap_bound[o] : max2(cap_limit[o], cap_bound[o]);
  endfunction

  function automatic bit far_end(int o, longint c);
    if (far_due[index16(o)].size() > 0 && far_due[index16(o)][0] <= c && (!far_hold[o] || far_free[o] > 0)) begin
      if (far_hold[o])
        far_free[o]--;
      void'(far_due[index16(o)].pop_front());
      far_count[o]--;
      if (!cap_window[o] && cap_bound[o] > 0)
        cap_bound[o]--;
      return 1'b1;
    end
    if (far_extra[o] > 0 && !core_in_reset) begin
      far_extra[o]--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // INPUT MODULES
  function automatic cell_t auto_cell(int l);
    int dest;
    do
      dest = rand_below(LINKS);
    while (!auto_dests[l][dest]);
    return make_cell(dest);
  endfunction

  function automatic void start_cell(int l, longint c);
    cell_t item;
    flow_entry_t entry;
    item = tx_queue[index16(l)].pop_front();
    tx_cell[l] = item;
    tx_busy[l] = 1'b1;
    tx_next[l] = 0;
    tx_idle[l] = 0;
    tx_data[l] = cell_payload(l, item.dest, item.tag, crc_revision, item.bad_crc);
    if (item.use_credit) begin
      if (credits[l] < 1)
        fail($sformatf("cell %0d on link %0d would be sent without a credit", item.tag, l));
      else
        credits[l]--;
    end
    if (item.sop && item.dest < LINKS && item.fate != DROP) begin
      entry.tag = item.tag;
      entry.fate = item.fate;
      entry.data = tx_data[l];
      entry.first = c;
      entry.last = -1;
      flows[index16(l)][index16(item.dest)].push_back(entry);
      if (item.fate == DELIVER)
        in_cells_sb[l]++;
      else
        in_cells_exact[l] = 1'b0;
    end
  endfunction

  function automatic void drive_link(int l, longint c);
    bit valid;
    bit sop;
    logic [BEAT_BITS-1:0] beat;
    valid = 1'b0;
    sop = 1'b0;
    beat = idle_junk ? {rand32(), rand32(), rand32(), rand32()} : '0;

    if (!tx_busy[l] && !tx_stop[l] && !core_in_reset) begin
      if (tx_queue[index16(l)].size() == 0 && tx_auto[l])
        tx_queue[index16(l)].push_back(auto_cell(l));
      if (tx_queue[index16(l)].size() > 0) begin
        if (tx_queue[index16(l)][0].at >= 0) begin
          if (c > tx_queue[index16(l)][0].at)
            fail($sformatf("cell %0d on link %0d starts late, at %0d instead of %0d", tx_queue[index16(l)][0].tag, l,
                           c, tx_queue[index16(l)][0].at));
          if (c >= tx_queue[index16(l)][0].at)
            start_cell(l, c);
        end else if (!tx_queue[index16(l)][0].use_credit || credits[l] > 0)
          start_cell(l, c);
      end
    end

    if (tx_busy[l]) begin
      if (tx_idle[l] > 0)
        tx_idle[l]--;
      else begin
        valid = 1'b1;
        sop = tx_next[l] == 0 && tx_cell[l].sop;
        beat = tx_data[l][BEAT_BITS*tx_next[l] +: BEAT_BITS];
        tx_next[l]++;
        if (tx_next[l] >= tx_cell[l].beats) begin
          tx_busy[l] = 1'b0;
          if (tx_cell[l].sop && tx_cell[l].dest < LINKS && tx_cell[l].fate != DROP
              && flows[index16(l)][tx_cell[l].dest].size() > 0)
            flows[index16(l)][tx_cell[l].dest][$].last = c;
        end else
          tx_idle[l] = gap_after(tx_cell[l], tx_next[l] - 1);
      end
    end

    im_valid_next[l] = valid;
    im_sop_next[l] = sop;
    im_data_next[BEAT_BITS*l +: BEAT_BITS] = beat;
  endfunction

  function automatic bit link_idle(int l);
    return !tx_busy[l] && tx_queue[index16(l)].size() == 0;
  endfunction

  function automatic bit all_links_idle();
    for (int l = 0; l < link_count; l++)
      if (!link_idle(l) || tx_auto[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void traffic(logic [LINKS-1:0] links, logic [LINKS-1:0] dests);
    for (int l = 0; l < link_count; l++) begin
      tx_auto[l] = links[l];
      auto_dests[l] = dests;
    end
  endfunction

  // Tags wrap in long runs, so an old arrival of the same tag is forgotten.
  function automatic void send(int l, cell_t item);
    arrival.delete(item.tag);
    latency.delete(item.tag);
    tx_queue[index16(l)].push_back(item);
  endfunction

  // REGISTER PORT
  // One process owns the register port, so that callers only post an access and wait. The
  // requester samples reg_ack on the rising edge of clk_reg, like the block samples its
  // levels, and moves its own levels on the falling edge, half a cycle clear of both.
  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit acked);
    int ticket;
    if (port_posted != port_served)
      fail("two register accesses at once in the bench");
    port_we = write;
    port_addr = addr;
    port_wdata = wdata;
    port_posted++;
    ticket = port_posted;
    wait (port_served == ticket);
    rdata = port_rdata;
    acked = port_acked;
  endtask

  task automatic port_cycle(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit acked);
    int waited;
    waited = 0;
    acked = 1'b0;
    rdata = 'x;
    @(negedge clk_reg);
    if (reg_ack !== 1'b0)
      fail("reg_ack not low when a request starts");
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    forever begin
      @(posedge clk_reg);
      if (reg_abandon) begin
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > 300) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        @(negedge clk_reg);
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    acked = 1'b1;
    ack_cycle = cyc;
    @(negedge clk_reg);
    if (reg_abandon) begin
      return;
    end
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_abandon || reg_ack === 1'b0)
        break;
      if (++waited > 300) begin
        fail("reg_ack does not fall");
        break;
      end
    end
    endtask

  initial
    forever begin
      logic [31:0] rdata;
      bit acked;
      wait (port_posted != port_served);
      port_cycle(port_we, port_addr, port_wdata, rdata, acked);
      port_rdata = rdata;
      port_acked = acked;
      port_served++;
    end

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, value, unused, acked);
    if (!acked)
      fail($sformatf("write to %h not acknowledged", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, addr, '0, value, acked);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", addr));
    else if ($isunknown(value))
      fail($sformatf("read of %h returns X", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what = "");
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %h %s reads %h, expected %h", addr, what, value, expected));
  endtask

  // Link enables move the bench's own credit bookkeeping. Credits may arrive from the moment the
  // request is raised, and a disabled link's input module clears its credits once the write is
  // acknowledged, because the block cancels what it had pending.
  task automatic write_enable(logic [LINKS-1:0] mask);
    logic [LINKS-1:0] disabled = enable_sw & ~mask;
    for (int l = 0; l < link_count; l++) begin
      if (mask[l]) begin
        credit_ok[l] = 1'b1;
        tx_stop[l] = 1'b0;
      end
      if (disabled[l]) begin
        tx_stop[l] = 1'b1;
        mark_either(l, cyc);
      end
    end
    reg_write(LINK_ENABLE, 32'(mask));
    for (int l = 0; l < link_count; l++)
      if (disabled[l]) begin
        credits[l] = 0;
        credit_ok[l] = 1'b0;
      end
    enable_sw = mask;
  endtask

  // A limit write lands at an unknown cycle before its acknowledge and counts from the next
  // slot, so the far end allows the larger of old and new limits until two slots after it.
  task automatic write_limit(int o, int value);
    cap_bound[o] = max2(far_cap(o), value);
    cap_window[o] = 1'b1;
    reg_write(OUT_CREDIT_LIMIT + 12'(o), 32'(value));
    tick(8);
    cap_limit[o] = value;
    cap_window[o] = 1'b0;
    limit_sw[o] = value;
  endtask

  // An output may be enabled only with its far end empty. A disabling write lands before its
  // reg_ack and stops matches from the next slot on, and a cell matched before it has its om_sop
  // less than 20 cycles after the match, so no om_sop may follow the acknowledge by more than 20.
  task automatic write_out_enable(logic [LINKS-1:0] mask);
    logic [LINKS-1:0] opening = mask & ~out_enable_sw;
    logic [LINKS-1:0] closing = out_enable_sw & ~mask;
    for (int o = 0; o < link_count; o++)
      if (opening[o]) begin
        if (!far_empty(o))
          fail($sformatf("output %0d enabled with %0d cells at its far end", o, far_count[o]));
        closed_after[o] = -1;
      end
    reg_write(OUT_ENABLE, 32'(mask));
    for (int o = 0; o < link_count; o++)
      if (closing[o])
        closed_after[o] = ack_cycle + 20;
    out_enable_sw = mask;
  endtask

  function automatic bit far_empty(int o);
    return far_count[o] == 0 && far_due[index16(o)].size() == 0;
  endfunction

  // The last credit is still in the pin register and the block's input stage when the far end
  // empties, so a few cycles are added.
  task automatic wait_far_empty(logic [LINKS-1:0] outputs, int timeout = 2000);
    int waited;
    waited = 0;
    for (int o = 0; o < link_count; o++)
      while (outputs[o] && !far_empty(o)) begin
        tick();
        if (++waited > timeout) begin
          fail($sformatf("far end of output %0d does not empty (%0d cells)", o, far_count[o]));
          return;
        end
      end
    tick(4);
  endtask

  task automatic wait_far_count(int o, int count, int timeout = 2000);
    int waited;
    waited = 0;
    while (far_count[o] < count) begin
      tick();
      if (++waited > timeout) begin
        fail($sformatf("far end of output %0d holds %0d cells, not %0d", o, far_count[o], count));
        return;
      end
    end
  endtask

  // REGISTER PORT MONITOR
  bit mon_req = 0;
  bit mon_ack = 0;
  int mon_acks = 0;
  bit mon_req_in_reset = 0;
  int reg_reset_age = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_age++;
      if (reg_reset_age >= 4 && checks_on && reg_ack !== 1'b0)
        fail("reg_ack high during a register port reset");
      mon_req = 1'b0;
      mon_ack = 1'b0;
      mon_acks = 0;
    end else if (checks_on) begin
      reg_reset_age = 0;
      if ($isunknown(reg_ack))
        fail("X on reg_ack");
      if (reg_req && !mon_req) begin
        mon_acks = 0;
        mon_req_in_reset = !rst_core_n && $realtime - core_fall_time > 4.0 * period_ns;
      end
      if (reg_ack && !mon_ack) begin
        if (!reg_req)
          fail("reg_ack rose without a request");
        mon_acks++;
        if (mon_acks > 1)
          fail("second reg_ack for one request");
        if (mon_req_in_reset && !rst_core_n)
          fail("register access acknowledged while the core is in reset");
      end
      if (!reg_ack && mon_ack && reg_req)
        fail("reg_ack fell while reg_req is high");
      if (!reg_req && mon_req && mon_acks != 1 && !reg_abandon)
        fail($sformatf("request ended with %0d acknowledges", mon_acks));
      mon_req = reg_req;
      mon_ack = reg_ack;
    end
  end

  // RESETS
  // The bench's input modules and scoreboard follow a core reset at once: the input modules
  // clear their credits, and cells inside the block may be lost. What is still in the block
  // once the reset has acted must never come out. The far ends are not reset with the core and
  // keep returning the credits of the cells they hold.
  // With finish_cells set, the input modules finish the cells they have started.
  task automatic core_reset(int cycles, bit finish_cells = 1'b0);
    tick();
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    core_fall = cyc;
    core_in_reset = 1'b1;
    for (int l = 0; l < link_count; l++) begin
      tx_queue[index16(l)].delete();
      if (!finish_cells)
        tx_busy[l] = 1'b0;
      tx_auto[l] = 1'b0;
      credits[l] = 0;
      credit_ok[l] = 1'b0;
      mark_either(l, 0);
    end
    for (int o = 0; o < link_count; o++) begin
      far_extra[o] = 0;
      cap_limit[o] = 0;
      cap_bound[o] = 0;
      cap_window[o] = 1'b0;
      limit_sw[o] = 0;
      closed_after[o] = cyc;
    end
    enable_sw = '0;
    out_enable_sw = '0;
    phase_known = 1'b0;
    tick(cycles);
    rst_core_n = 1'b1;
    core_rise = cyc;
    core_in_reset = 1'b0;
    fork
      begin
        tick(8);
        clear_after_reset();
      end
    join_none
  endtask

  function automatic void clear_after_reset();
    for (int l = 0; l < link_count; l++) begin
      for (int o = 0; o < link_count; o++)
        flows[index16(l)][index16(o)].delete();
      in_cells_sb[l] = 0;
      in_cells_exact[l] = 1'b1;
      out_cells_sb[l] = 0;
      credit_errors_sb[l] = 0;
    end
  endfunction

  // A reset of one far end alone drops the cells it holds and the credits on their way back.
  function automatic void far_end_reset(int o);
    far_due[index16(o)].delete();
    far_count[o] = 0;
    far_hold[o] = 1'b0;
    far_free[o] = 0;
  endfunction

  task automatic reg_reset(real low_ns);
    rst_reg_n = 1'b0;
    reg_abandon = 1'b1;
    reg_req = 1'b0;
    #(low_ns);
    rst_reg_n = 1'b1;
    reg_abandon = 1'b0;
  endtask

  // BRING-UP AND DRAIN
  task automatic bring_up(int limit, int delay, logic [LINKS-1:0] mask, logic [LINKS-1:0] outputs = '1);
    int waited;
    waited = 0;
    far_delay = delay;
    for (int o = 0; o < link_count; o++) begin
      reg_write(OUT_CREDIT_LIMIT + 12'(o), 32'(limit));
      cap_limit[o] = limit;
      cap_bound[o] = 0;
      limit_sw[o] = limit;
    end
    wait_far_empty(outputs & ~out_enable_sw);
    write_out_enable(out_enable_sw | outputs);
    write_enable(mask);
    while (!credits_full(mask)) begin
      tick();
      if (++waited > 400) begin
        fail("credits not announced after the links were enabled");
        break;
      end
    end
  endtask

  function automatic bit credits_full(logic [LINKS-1:0] mask);
    for (int l = 0; l < link_count; l++)
      if (mask[l] && credits[l] != cpl)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_tag(int tag, int timeout = 2000);
    int waited;
    waited = 0;
    while (!arrival.exists(tag)) begin
      tick();
      if (++waited > timeout) begin
        fail($sformatf("cell %0d never arrives", tag));
        return;
      end
    end
  endtask

  // Trace cycle 0 is found from one cell from link 0 to output 0, whose om_sop is on the pins
  // in phase 1.
  task automatic calibrate();
    cell_t item = make_cell(0);
    if (!enable_sw[0] || !out_enable_sw[0] || limit_sw[0] == 0)
      fail("calibration needs link 0 and output 0 enabled and a credit limit on output 0");
    send(0, item);
    wait_tag(item.tag, 400);
    phase_base = arrival[item.tag] - 1;
    phase_known = 1'b1;
    tick(64);
  endtask

  task automatic drain(int timeout = 20000);
    int waited;
    waited = 0;
    for (int l = 0; l < link_count; l++)
      tx_auto[l] = 1'b0;
    while (!all_links_idle() || pending_deliveries() > 0) begin
      tick();
      if (++waited > timeout) begin
        fail($sformatf("%0d cells never arrive", pending_deliveries()));
        break;
      end
    end
    tick(far_delay + 80);
    for (int l = 0; l < link_count; l++) begin
      for (int o = 0; o < link_count; o++)
        flows[index16(l)][index16(o)].delete();
      if (enable_sw[l] && credits[l] != cpl)
        fail($sformatf("link %0d input module holds %0d credits after draining, not %0d", l, credits[l], cpl));
    end
    for (int o = 0; o < link_count; o++)
      if (far_count[o] != 0 || far_due[index16(o)].size() != 0)
        fail($sformatf("far end of output %0d still holds %0d cells", o, far_count[o]));
  endtask

  task automatic check_idle_registers();
    for (int n = 0; n < link_count; n++) begin
      reg_expect(IN_HELD + 12'(n), 0, "IN_HELD");
      reg_expect(OUT_IN_FLIGHT + 12'(n), 0, "OUT_IN_FLIGHT");
    end
  endtask

  task automatic check_counters();
    for (int n = 0; n < link_count; n++) begin
      if (in_cells_exact[n])
        reg_expect(IN_CELLS + 12'(n), 32'(in_cells_sb[n]), "IN_CELLS");
      reg_expect(OUT_CELLS + 12'(n), 32'(out_cells_sb[n]), "OUT_CELLS");
      reg_expect(OUT_CREDIT_ERRORS + 12'(n), 32'(credit_errors_sb[n]), "OUT_CREDIT_ERRORS");
    end
  endtask

  // The input module may hold at most CELLS_PER_LINK minus the cells held, give or take the
  // buffers that read control freed while the IN_HELD read was under way.
  task automatic check_held_bound(int l);
    logic [31:0] held;
    longint freed = sop_from[l];
    reg_read(IN_HELD + 12'(l), held);
    freed = sop_from[l] - freed;
    if (int'(held) + credits[l] > cpl + freed)
      fail($sformatf("link %0d: IN_HELD %0d plus %0d credits exceeds CELLS_PER_LINK", l, held, credits[l]));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int slots = 3000;
    longint start;
    real percent;
    void'($value$plusargs("slots=%d", slots));
    bring_up(32, 8, '1);
    $display("BENCH workload: limit 32, far-end credit 8 cycles after the last beat, %0d slots", slots);
    traffic('1, '1);
    tick(800);
    start = sop_total;
    tick(4 * slots);
    percent = 100.0 * real'(sop_total - start) / real'(LINKS * slots);
    $display("FIGURE slot_use_pct %0.2f", percent);
    if (percent < 93.0)
      fail($sformatf("slot use %0.2f%% below 93%%", percent));
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int by_phase[4] = '{-1, -1, -1, -1};
    int worst = 0;
    bring_up(32, 8, '1);
    calibrate();
    for (int k = 0; k < 6; k++)
      for (int phase = 0; phase < 4; phase++) begin
        int link = (3 * k + phase) % LINKS;
        int dest = (7 * k + 2 * phase + 1) % LINKS;
        cell_t item = make_cell(dest);
        int value;
        item.at = next_phase(phase);
        send(link, item);
        wait_tag(item.tag, 200);
        value = int'(latency[item.tag]);
        if (value > worst)
          worst = value;
        if (value < 17 || value > 20)
          fail($sformatf("latency %0d outside 17 to 20 (link %0d, output %0d, phase %0d)", value, link, dest,
                         phase));
        if (by_phase[phase] < 0)
          by_phase[phase] = value;
        else if (by_phase[phase] != value)
          fail($sformatf("latency at phase %0d is %0d and %0d", phase, by_phase[phase], value));
        tick(6);
      end
    $display("BENCH latency by phase of beat 0: %0d %0d %0d %0d", by_phase[0], by_phase[1], by_phase[2],
             by_phase[3]);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 24)
      fail($sformatf("latency %0d above 24", worst));
    drain();
  endtask

  // RUN: IDLE BEATS
  task automatic run_idle_beats();
    int reference[4];
    int patterns[11][3] = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{2, 0, 0}, '{0, 2, 0}, '{1, 0, 1},
                            '{0, 0, 2}, '{3, 0, 0}, '{1, 1, 1}, '{0, 3, 0}, '{0, 1, 2}};
    bring_up(32, 8, '1);
    calibrate();
    for (int phase = 0; phase < 4; phase++) begin
      cell_t item = make_cell(6);
      item.at = next_phase(phase);
      send(4, item);
      wait_tag(item.tag, 200);
      reference[phase] = int'(latency[item.tag]);
      tick(6);
    end
    foreach (patterns[p])
      for (int phase = 0; phase < 4; phase++) begin
        int link = (p + phase) % LINKS;
        int dest = (3 * p + phase + 2) % LINKS;
        int idle = patterns[p][0] + patterns[p][1] + patterns[p][2];
        int expected = reference[(phase + idle) % 4] + idle;
        cell_t item = make_cell(dest);
        item.gap0 = patterns[p][0];
        item.gap1 = patterns[p][1];
        item.gap2 = patterns[p][2];
        item.at = next_phase(phase);
        send(link, item);
        wait_tag(item.tag, 200);
        // Same last-beat phase as the back-to-back reference, so exactly the idle cycles are added.
        if (latency[item.tag] != expected)
          fail($sformatf("cell with idle cycles %0d %0d %0d at phase %0d: latency %0d, expected %0d",
                         patterns[p][0], patterns[p][1], patterns[p][2], phase, latency[item.tag], expected));
        if (latency[item.tag] > 20 + idle)
          fail($sformatf("latency %0d above 20 plus %0d idle cycles", latency[item.tag], idle));
        tick(6);
      end
    drain();
    check_counters();
  endtask

  // RUN: CORE RESET
  task automatic wait_reg_clocks(int n);
    repeat (n) @(posedge clk_reg);
  endtask

  task automatic reset_values(bit full);
    reg_expect(LINK_ENABLE, 0, "LINK_ENABLE after core reset");
    for (int n = 0; n < link_count; n++) begin
      reg_expect(IN_HELD + 12'(n), 0, "IN_HELD after core reset");
      reg_expect(OUT_IN_FLIGHT + 12'(n), 0, "OUT_IN_FLIGHT after core reset");
      if (full) begin
        reg_expect(IN_CELLS + 12'(n), 0, "IN_CELLS after core reset");
        reg_expect(OUT_CELLS + 12'(n), 0, "OUT_CELLS after core reset");
        reg_expect(IN_ERRORS + 12'(n), 0, "IN_ERRORS after core reset");
        reg_expect(IN_DISCARDS + 12'(n), 0, "IN_DISCARDS after core reset");
        reg_expect(IN_ERROR_CAUSE + 12'(n), 0, "IN_ERROR_CAUSE after core reset");
        if (n != 3)
          reg_expect(OUT_CREDIT_LIMIT + 12'(n), 0, "OUT_CREDIT_LIMIT after core reset");
      end
    end
  endtask

  task automatic run_core_reset();
    bring_up(32, 8, '1);
    traffic('1, '1);
    tick(300);
    for (int scenario = 0; scenario < 14; scenario++) begin
      int value = 8 + scenario;
      bit acked = 1'b0;
      bit done = 1'b0;
      bit seen_ack = 1'b0;
      bit must_land = 1'b0;
      bit idle_port = scenario >= 12;
      logic [31:0] readback;

      if (scenario <= 10)
        fork
          begin
            logic [31:0] unused;
            reg_access(1'b1, OUT_CREDIT_LIMIT + 12'd3, 32'(value), unused, acked);
            done = 1'b1;
          end
        join_none

      // Scenarios 0 to 8 sweep the reset over the core side of the access, from the request
      // to a few cycles past the core's acknowledge; 9 and 10 follow reg_ack and the lowered
      // request; 11 raises the request inside a long reset; 12 and 13 reset an idle port.
      if (scenario <= 8) begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        tick(scenario);
        core_reset(6 + 3 * scenario);
      end else if (scenario == 9) begin
        wait (reg_ack === 1'b1);
        seen_ack = 1'b1;
        tick(1 + rand_below(3));
        core_reset(10);
      end else if (scenario == 10) begin
        wait (reg_ack === 1'b1 && reg_req === 1'b0);
        seen_ack = 1'b1;
        core_reset(10);
      end else if (scenario == 11) begin
        // The request only starts once the reset has surely acted, so it must wait for the end.
        done = 1'b0;
        fork
          begin
            tick(12);
            begin
              logic [31:0] unused;
              reg_access(1'b1, OUT_CREDIT_LIMIT + 12'd3, 32'(value), unused, acked);
            end
            done = 1'b1;
          end
        join_none
        must_land = 1'b1;
        core_reset(80);
      end else
        core_reset(5 + 20 * (scenario - 12));

      if (!idle_port) begin
        while (!done)
          tick();
        if (!acked)
          fail($sformatf("scenario %0d: the access around the core reset was not acknowledged", scenario));
      end

      // Access in the first clk_reg cycle after the reset, or after the pending access. Stray
      // credits count only on an enabled output, so output 9 is enabled once its far end is empty.
      reg_write(OUT_CREDIT_ERRORS + 12'd9, 32'd1000);
      reg_expect(OUT_ENABLE, 0, "after core reset");
      wait_far_empty(10'h200);
      write_out_enable(10'h200);
      far_extra[9] = 5;
      tick(30);
      reg_expect(OUT_CREDIT_ERRORS + 12'd9, 32'd1005, "after writing 1000 and five stray credits");
      reg_write(OUT_CREDIT_ERRORS + 12'd9, 32'd0);

      if (!idle_port) begin
        reg_read(OUT_CREDIT_LIMIT + 12'd3, readback);
        if (must_land && readback != 32'(value))
          fail($sformatf("scenario %0d: write held over the reset reads %0d", scenario, readback));
        else if (seen_ack && readback != 0)
          fail($sformatf("scenario %0d: write acknowledged before the reset survives it (%0d)", scenario,
                         readback));
        else if (readback != 0 && readback != 32'(value))
          fail($sformatf("scenario %0d: limit reads %0d, neither 0 nor the written %0d", scenario, readback,
                         value));
      end
      reset_values(scenario == 0 || scenario == 12);
      tick(40);

      bring_up(32, 8, '1);
      for (int l = 0; l < link_count; l++)
        check_held_bound(l);
      traffic('1, '1);
      tick(150 + rand_below(60));
      check_held_bound(scenario % LINKS);
    end
    drain();
    for (int l = 0; l < link_count; l++)
      check_held_bound(l);
    check_idle_registers();
    check_counters();
  endtask

  // RUN: REGISTER PORT RESET
  task automatic run_reg_reset();
    bring_up(32, 8, '1);
    traffic('1, '1);
    tick(200);
    for (int scenario = 0; scenario < 10; scenario++) begin
      int o = scenario % LINKS;
      int old_value = limit_sw[o];
      int value = old_value == 32 ? 31 : 32;
      bit acked = 1'b0;
      bit done = 1'b0;
      logic [31:0] readback;

      if (scenario != 8) begin
        cap_bound[o] = 32;
        cap_window[o] = 1'b1;
        fork
          begin
            logic [31:0] unused;
            reg_access(1'b1, OUT_CREDIT_LIMIT + 12'(o), 32'(value), unused, acked);
            done = 1'b1;
          end
        join_none
        wait (reg_req === 1'b1);
        if (scenario < 6)
          #(3.0 + 7.3 * scenario);
        else if (scenario == 6)
          wait (reg_ack === 1'b1);
        else if (scenario == 7)
          wait (reg_ack === 1'b1 && reg_req === 1'b0);
        // The pin falls just before a clk_reg edge while reg_ack is high, so the
        // acknowledge must fall through the port's own reset, three edges on.
        // The core side's reset would clear it one edge later.
        if (scenario == 9) begin
          wait (reg_ack === 1'b1);
          @(posedge clk_reg);
          #(reg_period_ns - 0.5);
        end else
          #(0.3);
      end else
        done = 1'b1;
      reg_reset(3.0 * reg_period_ns + 1.7 * scenario);
      while (!done)
        tick();

      // Access in the first clk_reg cycle after the reset ends.
      reg_read(OUT_CREDIT_LIMIT + 12'(o), readback);
      if (scenario != 8) begin
        if (acked && readback != 32'(value))
          fail($sformatf("scenario %0d: acknowledged write lost by a register port reset", scenario));
        else if (readback != 32'(value) && readback != 32'(old_value))
          fail($sformatf("scenario %0d: limit reads %0d, neither %0d nor %0d", scenario, readback, old_value,
                         value));
        limit_sw[o] = int'(readback);
        cap_limit[o] = int'(readback);
        cap_window[o] = 1'b0;
      end
      reg_expect(ID, {ID_MAGIC, 8'(cpl), 7'd0, crc_revision}, "ID after a register port reset");
      write_limit(o, 32);
      reg_expect(OUT_CREDIT_LIMIT + 12'(o), 32, "after a register port reset");
      tick(100 + rand_below(100));
    end
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: LINK DISABLE AND RE-ENABLE
  task automatic run_link_enable();
    logic [31:0] discards_before;
    logic [31:0] discards_after;
    logic [31:0] held;
    bring_up(32, 8, '1);
    traffic('1, 10'h1FF);
    tick(300);

    for (int i = 0; i < 3; i++) begin
      int l = 2 + 3 * i;
      int kept = 3 + 2 * i;

      // Cells to output 9 stay held while its limit is 0, so the re-enable has something to subtract.
      tx_auto[l] = 1'b0;
      write_limit(9, 0);
      for (int k = 0; k < kept; k++)
        send(l, make_cell(9));
      tick(60);
      write_enable(enable_sw & ~(10'(1) << l));
      tick(20);

      // Beats on the disabled link, some of them inside a cell with idle cycles.
      reg_read(IN_DISCARDS + 12'(l), discards_before);
      tx_stop[l] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        cell_t item = make_cell(k);
        item.use_credit = 1'b0;
        item.fate = DROP;
        item.gap1 = k;
        send(l, item);
      end
      tick(30);
      tx_stop[l] = 1'b1;
      reg_read(IN_DISCARDS + 12'(l), discards_after);
      if (discards_after - discards_before != 12)
        fail($sformatf("link %0d: IN_DISCARDS rose by %0d for 12 beats sent while disabled", l,
             discards_after - discards_before));

      // Let cells of the link to other outputs drain, then re-enable with the output 9 cells held.
      tick(200);
      reg_read(IN_HELD + 12'(l), held);
      if (held == 0 || held > 32'(kept))
        fail($sformatf("link %0d holds %0d cells with %0d sent to a blocked output", l, held, kept));
      write_enable(enable_sw | (10'(1) << l));
      tick(cpl + 40);
      if (credits[l] != cpl - int'(held))
        fail($sformatf("link %0d re-enabled with %0d held announces %0d credits, not %0d", l, held, credits[l],
                       cpl - int'(held)));
      reg_expect(IN_HELD + 12'(l), held, "unchanged while output 9 is blocked");
      write_limit(9, 32);
      tx_auto[l] = 1'b1;
      tick(150);
      check_held_bound(l);
    end
    drain();
    check_idle_registers();
    for (int n = 0; n < link_count; n++) begin
      reg_expect(OUT_CELLS + 12'(n), 32'(out_cells_sb[n]), "OUT_CELLS");
      reg_expect(IN_ERRORS + 12'(n), 0, "IN_ERRORS");
    end
  endtask

  // RUN: PROTOCOL ERRORS
  task automatic run_protocol();
    int errors_sb[LINKS] = '{default: 0};
    logic [3:0] cause_sb[LINKS] = '{default: 4'b0};
    bring_up(32, 8, '1);
    calibrate();

    // One bad destination on every link. The zero idle data behind it has a CRC remainder of
    // zero, so a check stage that took an idle cycle for a last beat would count more errors.
    for (int l = 0; l < link_count; l++) begin
      send(l, make_cell(10 + l % 6));
      errors_sb[l]++;
      cause_sb[l][CAUSE_BAD_DEST] = 1'b1;
    end
    tick(60);
    idle_junk = 1'b1;

    // Bad destinations on link 1, each dropped with its credit returned.
    for (int dest = 10; dest < 16; dest++) begin
      send(1, make_cell(dest));
      send(1, make_cell(dest - 10));
      errors_sb[1]++;
    end
    cause_sb[1][CAUSE_BAD_DEST] = 1'b1;

    // Cells cut short after one, two and three beats on link 2, and one with idle cycles.
    for (int beats = 1; beats <= 4; beats++) begin
      cell_t cut = make_cell(4);
      cut.beats = beats == 4 ? 2 : beats;
      cut.gap0 = beats == 4 ? 2 : 0;
      cut.gap1 = beats == 4 ? 3 : 0;
      cut.fate = DROP;
      send(2, cut);
      send(2, make_cell(4));
      errors_sb[2]++;
    end
    cause_sb[2][CAUSE_CUT_SHORT] = 1'b1;

    // Stray beats on link 3, alone and back to back, between whole cells.
    send(3, make_cell(7));
    for (int k = 0; k < 3; k++) begin
      cell_t stray = make_cell(7);
      stray.sop = 1'b0;
      stray.beats = 1;
      stray.use_credit = 1'b0;
      stray.fate = DROP;
      send(3, stray);
      errors_sb[3]++;
      if (k == 1)
        send(3, make_cell(7));
    end
    send(3, make_cell(7));
    cause_sb[3][CAUSE_STRAY] = 1'b1;
    tick(300);

    // Every link fills its buffers toward a blocked output, then breaks the protocol.
    write_limit(6, 0);
    for (int l = 0; l < link_count; l++)
      for (int k = 0; k < cpl; k++)
        send(l, make_cell(6));
    tick(4 * cpl + 40);
    for (int l = 0; l < link_count; l++)
      reg_expect(IN_HELD + 12'(l), 32'(cpl), "with every buffer held");
    for (int l = 0; l < link_count; l++) begin
      cell_t extra = make_cell(6);
      cell_t cut = make_cell(6);
      extra.use_credit = 1'b0;
      extra.fate = DROP;
      cut.use_credit = 1'b0;
      cut.fate = DROP;
      cut.beats = 2;
      send(l, extra);
      send(l, cut);
      extra.tag = new_tag();
      send(l, extra);
      errors_sb[l] += 3;
      cause_sb[l][CAUSE_NO_BUFFER] = 1'b1;
      cause_sb[l][CAUSE_CUT_SHORT] = 1'b1;
    end
    tick(40);
    for (int l = 0; l < link_count; l++)
      reg_expect(IN_HELD + 12'(l), 32'(cpl), "after cells with no free buffer");
    write_limit(6, 32);
    tick(4 * cpl * LINKS + 300);

    // Three credits due close together on link 6: a buffer freed by read control, a
    // bad-destination drop and a cut-short drop, swept over the cycles around each other.
    for (int offset = -6; offset <= 3; offset++) begin
      longint start = next_phase(0, 8);
      cell_t good = make_cell(3);
      cell_t bad = make_cell(12);
      cell_t cut = make_cell(5);
      cell_t follower = make_cell(5);
      good.at = start;
      bad.at = start + 12 + offset;
      cut.at = bad.at + 4;
      cut.beats = 2;
      cut.fate = DROP;
      follower.at = cut.at + 2;
      send(6, good);
      send(6, bad);
      send(6, cut);
      send(6, follower);
      errors_sb[6] += 2;
      tick(80);
      if (credits[6] != cpl)
        fail($sformatf("link 6 holds %0d credits after frees at offset %0d, not %0d", credits[6], offset, cpl));
    end
    cause_sb[6][CAUSE_BAD_DEST] = 1'b1;
    cause_sb[6][CAUSE_CUT_SHORT] = 1'b1;

    drain();
    check_idle_registers();
    for (int n = 0; n < link_count; n++) begin
      reg_expect(IN_ERRORS + 12'(n), 32'(errors_sb[n]), "IN_ERRORS");
      reg_expect(IN_ERROR_CAUSE + 12'(n), 32'(cause_sb[n]), "IN_ERROR_CAUSE");
      reg_expect(IN_CELLS + 12'(n), 32'(in_cells_sb[n]), "IN_CELLS");
      reg_expect(IN_DISCARDS + 12'(n), 0, "IN_DISCARDS");
      reg_expect(OUT_CELLS + 12'(n), 32'(out_cells_sb[n]), "OUT_CELLS");
    end
    reg_write(IN_ERROR_CAUSE + 12'd4, 32'(1 << CAUSE_NO_BUFFER));
    reg_expect(IN_ERROR_CAUSE + 12'd4, 32'(cause_sb[4] & ~(4'b1 << CAUSE_NO_BUFFER)), "after clearing bit 3");
  endtask

  // RUN: CREDIT LIMITS
  task automatic measure_flow(int o, int slots, output int cells);
    int start = out_cells_sb[o];
    tick(4 * slots);
    cells = out_cells_sb[o] - start;
  endtask

  task automatic run_limits();
    int cells;
    bring_up(16, 40, '1);
    traffic('1, '1);
    tick(500);

    // Rewrites and lowered limits under load; the far end checks every arrival against the cap.
    for (int o = 0; o < 5; o++)
      write_limit(o, 16);
    tick(300);
    for (int o = 0; o < 5; o++)
      write_limit(o, 8);
    tick(300);
    for (int o = 0; o < 5; o++)
      write_limit(o, 8);
    tick(200);
    for (int o = 0; o < 5; o++)
      write_limit(o, o < 3 ? 2 : 0);
    tick(300);
    for (int o = 0; o < 5; o++)
      write_limit(o, 16);
    tick(300);
    drain();
    for (int n = 0; n < link_count; n++)
      reg_expect(OUT_CREDIT_ERRORS + 12'(n), 0, "OUT_CREDIT_ERRORS under normal load");

    // Credits with nothing in flight are counted and ignored, so a limit of 1 still holds.
    far_extra[7] = 3;
    credit_errors_sb[7] += 3;
    tick(20);
    reg_expect(OUT_CREDIT_ERRORS + 12'd7, 3, "after three stray credits");
    reg_expect(OUT_IN_FLIGHT + 12'd7, 0, "after stray credits");
    far_delay = 60;
    write_limit(7, 1);
    for (int l = 0; l < 4; l++)
      send(l, make_cell(7));
    tick(40);
    reg_expect(OUT_IN_FLIGHT + 12'd7, 1, "with a limit of 1 and a slow far end");
    drain();

    // Round trip 8 cycles, two slots: a limit of 6 keeps one flow at line rate, 5 does not.
    far_delay = 8;
    write_limit(7, 6);
    tx_auto[2] = 1'b1;
    auto_dests[2] = 10'(1 << 7);
    tick(200);
    measure_flow(7, 240, cells);
    $display("BENCH limits: one flow with limit 6 fills %0d of 240 slots", cells);
    if (cells < 238)
      fail($sformatf("limit 6 with a two-slot round trip gives %0d of 240 slots", cells));
    write_limit(7, 5);
    tick(100);
    measure_flow(7, 240, cells);
    $display("BENCH limits: one flow with limit 5 fills %0d of 240 slots", cells);
    if (cells < 195 || cells > 205)
      fail($sformatf("limit 5 with a two-slot round trip gives %0d of 240 slots, not 5 in 6", cells));
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: HOT FLOWS
  task automatic run_hot_flows();
    int next_output = 0;
    longint sent_at[int];
    int tags[$];
    int window = 1200;
    int worst = 0;
    bring_up(32, 8, '1);
    for (int l = 1; l <= 8; l++) begin
      tx_auto[l] = 1'b1;
      auto_dests[l] = 10'(1 << (l - 1));
    end
    tick(400);

    // Input 0 keeps at most three cells in each of eight queues, all low priority.
    for (int t = 0; t < window; t++) begin
      if (link_idle(0))
        for (int k = 0; k < 8; k++) begin
          int o = (next_output + k) % 8;
          if (flows[index16(0)][index16(o)].size() < 3) begin
            cell_t item = make_cell(o);
            send(0, item);
            tags.push_back(item.tag);
            sent_at[item.tag] = cyc;
            next_output = o + 1;
            break;
          end
        end
      tick();
    end
    for (int l = 1; l <= 8; l++)
      tx_auto[l] = 1'b0;
    foreach (tags[i]) begin
      wait_tag(tags[i], 3000);
      if (arrival.exists(tags[i])) begin
        int wait_cycles = int'(arrival[tags[i]] - sent_at[tags[i]]);
        if (wait_cycles > worst)
          worst = wait_cycles;
      end
    end
    $display("BENCH hot flows: input 0 moved %0d cells in %0d cycles, longest wait %0d cycles", tags.size(),
             window, worst);
    if (tags.size() < window / 16)
      fail($sformatf("input 0 moved only %0d cells against eight hot flows", tags.size()));
    if (worst > 400)
      fail($sformatf("a cell of input 0 waited %0d cycles against hot flows", worst));
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: SINGLE-CELL QUEUES AND CONSECUTIVE MATCHES
  task automatic run_queues();
    bring_up(32, 8, '1);
    calibrate();
    idle_junk = 1'b1;

    // A second cell joins a one-cell queue at every offset around its dequeue.
    for (int phase = 0; phase < 4; phase++)
      for (int spacing = 4; spacing <= 20; spacing++) begin
        longint start = next_phase(phase, 4);
        int l = (phase + spacing) % LINKS;
        int dest = (2 * phase + spacing) % LINKS;
        cell_t first = make_cell(dest);
        cell_t second = make_cell(dest);
        cell_t third = make_cell(dest);
        first.at = start;
        second.at = start + spacing;
        third.at = second.at + 4 + (spacing % 3);
        send(l, first);
        send(l, second);
        send(l, third);
        wait_tag(third.tag, 300);
        tick(4);
      end
    tick(60);
    check_idle_registers();

    // One input to every output in turn, and every input to one output.
    for (int k = 0; k < 40; k++)
      send(3, make_cell(k % LINKS));
    for (int l = 0; l < link_count; l++)
      for (int k = 0; k < 6; k++)
        send(l, make_cell(5));
    tick(400);
    traffic('1, '1);
    tick(600);
    drain();

    // Each input holds a four-cell and a one-cell queue, with its accept pointer placed first
    // before the four-cell queue's output and then before the one-cell queue's output.
    for (int l = 0; l < link_count; l++) begin
      accept_order(l, (l + 5) % LINKS, (l + 1) % LINKS, (l + 4) % LINKS);
      accept_order(l, (l + 5) % LINKS, (l + 6) % LINKS, (l + 5) % LINKS);
    end

    // Second-iteration grants and accepts
    for (int l = 0; l < link_count; l++) begin
      second_iteration_grant(l, (l + 5) % LINKS, (l + 2) % LINKS);
      effective_priority(l, (l + 3) % LINKS, (l + 6) % LINKS);
    end
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // A lone cell from source to output pointer_dest is matched in the first iteration and
  // leaves the source's accept pointer at pointer_dest + 1. Then source holds exactly four
  // cells for high_dest and one for low_dest while both outputs wait for a credit. Blockers
  // from two other inputs leave in one slot, so both outputs free up in the same cycle and
  // grant the source together in the first iteration. The source accepts in plain round robin,
  // whatever the priority, and the other output is matched in the next slot.
  task automatic accept_order(int source, int high_dest, int low_dest, int pointer_dest);
    cell_t marker = make_cell(pointer_dest);
    cell_t block_high = make_cell(high_dest);
    cell_t block_low = make_cell(low_dest);
    cell_t low = make_cell(low_dest);
    cell_t high[4];
    int old_delay = far_delay;
    int pointer = (pointer_dest + 1) % LINKS;
    bit high_first = (high_dest - pointer + LINKS) % LINKS < (low_dest - pointer + LINKS) % LINKS;
    int first_tag;
    int second_tag;

    send(source, marker);
    wait_tag(marker.tag, 200);
    tick(20);
    write_limit(high_dest, 1);
    write_limit(low_dest, 1);
    far_delay = 80;
    block_high.at = next_phase(0, 8);
    block_low.at = block_high.at;
    send((source + 1) % LINKS, block_high);
    send((source + 2) % LINKS, block_low);
    wait_tag(block_high.tag, 200);
    foreach (high[k]) begin
      high[k] = make_cell(high_dest);
      send(source, high[k]);
    end
    send(source, low);
    wait_tag(low.tag, 1000);
    wait_tag(high[0].tag, 1000);

    first_tag = high_first ? high[0].tag : low.tag;
    second_tag = high_first ? low.tag : high[0].tag;
    if (arrival.exists(first_tag) && arrival.exists(second_tag)
        && arrival[second_tag] - arrival[first_tag] != 4)
      fail($sformatf("input %0d, accept pointer %0d: output %0d at %0d and output %0d at %0d, expected %0d first and the other one slot later",
                     source, pointer, high_dest, arrival[high[0].tag], low_dest, arrival[low.tag],
                     high_first ? high_dest : low_dest));
    foreach (high[k])
      wait_tag(high[k].tag, 1000);
    far_delay = old_delay;
    tick(100);
    write_limit(high_dest, 32);
    write_limit(low_dest, 32);
  endtask

  // A lone cell from source to high_dest leaves the source's accept pointer above high_dest and
  // the output's grant pointer at the next input (other). Then other holds a cell for high_dest
  // and one for other_dest, the input after it (rival) one cell for high_dest, and the source
  // exactly four cells for high_dest, while both outputs wait for a credit that returns in the
  // same cycle. high_dest grants other first, which takes other_dest because a marker has put
  // its pointer there. In the second iteration high_dest grants the source's high-priority
  // queue ahead of rival, which round robin would prefer, and the source takes this only grant
  // although it lies below its pointer. Both cells therefore leave in the same slot.
  task automatic second_iteration_grant(int source, int high_dest, int other_dest);
    int other = (source + 1) % LINKS;
    cell_t marker = make_cell((other_dest + LINKS - 1) % LINKS);
    cell_t block_high = make_cell(high_dest);
    cell_t block_other = make_cell(other_dest);
    cell_t other_high = make_cell(high_dest);
    cell_t other_low = make_cell(other_dest);
    cell_t rival = make_cell(high_dest);
    cell_t high[4];
    int old_delay = far_delay;

    send(other, marker);
    wait_tag(marker.tag, 200);
    tick(20);
    write_limit(high_dest, 1);
    write_limit(other_dest, 1);
    far_delay = 80;
    block_high.at = next_phase(0, 8);
    block_other.at = block_high.at;
    send(source, block_high);
    send((source + 3) % LINKS, block_other);
    wait_tag(block_high.tag, 200);
    foreach (high[k]) begin
      high[k] = make_cell(high_dest);
      send(source, high[k]);
    end
    send(other, other_high);
    send(other, other_low);
    send((source + 2) % LINKS, rival);
    wait_tag(high[0].tag, 1000);
    wait_tag(other_low.tag, 1000);

    if (arrival.exists(high[0].tag) && arrival.exists(other_low.tag)
        && arrival[high[0].tag] != arrival[other_low.tag])
      fail($sformatf("input %0d, accept pointer %0d: four-cell queue for output %0d at %0d, expected with output %0d at %0d",
                     source, (high_dest + 1) % LINKS, high_dest, arrival[high[0].tag], other_dest,
                     arrival[other_low.tag]));
    foreach (high[k])
      wait_tag(high[k].tag, 1000);
    wait_tag(other_high.tag, 1000);
    wait_tag(rival.tag, 1000);
    far_delay = old_delay;
    tick(100);
    write_limit(high_dest, 32);
    write_limit(other_dest, 32);
  endtask

  // The source holds exactly four cells for dest and is matched to it in the first iteration,
  // which leaves three and puts dest's grant pointer on the next input. In the slot after, that
  // input takes other_dest, where a marker has put its pointer, and dest grants again in the
  // second iteration between the source and the input after it, which holds one cell. Both
  // queues are below four cells, so round robin gives that input the slot. Credit returns one
  // slot apart on dest (limit 2) and one on other_dest (limit 1) time the two slots.
  task automatic effective_priority(int source, int dest, int other_dest);
    int next = (source + 1) % LINKS;
    int after = (source + 2) % LINKS;
    cell_t marker = make_cell((other_dest + LINKS - 1) % LINKS);
    cell_t block_early = make_cell(dest);
    cell_t block_late = make_cell(dest);
    cell_t block_other = make_cell(other_dest);
    cell_t next_dest = make_cell(dest);
    cell_t next_other = make_cell(other_dest);
    cell_t single = make_cell(dest);
    cell_t queued[4];
    int old_delay = far_delay;

    send(next, marker);
    wait_tag(marker.tag, 200);
    tick(20);
    write_limit(dest, 2);
    write_limit(other_dest, 1);
    far_delay = 80;
    block_early.at = next_phase(0, 8);
    block_late.at = block_early.at + 4;
    block_other.at = block_late.at;
    send((source + 3) % LINKS, block_early);
    send((source + LINKS - 1) % LINKS, block_late);
    send((source + 4) % LINKS, block_other);
    wait_tag(block_late.tag, 200);
    foreach (queued[k]) begin
      queued[k] = make_cell(dest);
      send(source, queued[k]);
    end
    send(next, next_dest);
    send(next, next_other);
    send(after, single);
    wait_tag(queued[0].tag, 1000);
    wait_tag(single.tag, 1000);
    wait_tag(next_other.tag, 1000);

    if (arrival.exists(queued[0].tag) && arrival.exists(single.tag) && arrival.exists(next_other.tag)
        && (arrival[single.tag] - arrival[queued[0].tag] != 4 || arrival[next_other.tag] != arrival[single.tag]))
      fail($sformatf("input %0d, output %0d: four-cell queue at %0d, one-cell queue of input %0d at %0d and output %0d at %0d, expected both one slot after the first",
                     source, dest, arrival[queued[0].tag], after, arrival[single.tag], other_dest,
                     arrival[next_other.tag]));
    foreach (queued[k])
      wait_tag(queued[k].tag, 1000);
    wait_tag(next_dest.tag, 1000);
    far_delay = old_delay;
    tick(100);
    write_limit(dest, 32);
    write_limit(other_dest, 32);
  endtask

  // RUN: REGISTER MAP
  task automatic run_registers();
    logic [11:0] unmapped[23] = '{12'h00F, 12'h01A, 12'h01F, 12'h02A, 12'h03A, 12'h04A, 12'h050,
                                12'h0FF, 12'h10A, 12'h11A, 12'h12A, 12'h13A, 12'h140, 12'h1FF, 12'h20A,
                                12'h21A, 12'h220, 12'h300, 12'h401, 12'h410, 12'h801, 12'h900, 12'hFFF};
    logic [11:0] counters[6] = '{IN_CELLS, IN_ERRORS, IN_DISCARDS, IN_CRC_ERRORS, OUT_CELLS, OUT_CREDIT_ERRORS};
    logic [31:0] value;

    // Reset values.
    reg_expect(LINK_ENABLE, 0, "reset value");
    reg_expect(OUT_ENABLE, 0, "reset value");
    for (int n = 0; n < link_count; n++) begin
      reg_expect(OUT_CREDIT_LIMIT + 12'(n), 0, "reset value");
      reg_expect(OUT_IN_FLIGHT + 12'(n), 0, "reset value");
      reg_expect(IN_HELD + 12'(n), 0, "reset value");
      reg_expect(IN_ERROR_CAUSE + 12'(n), 0, "reset value");
      foreach (counters[c])
        reg_expect(counters[c] + 12'(n), 0, "reset value");
    end

    // Unmapped addresses, some of them aliases of real ones if the decode were partial.
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped");
    end
    reg_expect(LINK_ENABLE, 0, "after writes to unmapped addresses");
    reg_expect(OUT_ENABLE, 0, "after writes to unmapped addresses");
    reg_expect(OUT_CREDIT_LIMIT, 0, "after writes to unmapped addresses");
    reg_expect(OUT_CREDIT_LIMIT + 12'd1, 0, "after writes to unmapped addresses");

    // Read-write bits and read-only registers.
    for (int n = 0; n < link_count; n++)
      reg_write(OUT_CREDIT_LIMIT + 12'(n), 32'hFFFF_FFC0 | 32'(n * 5 + 1));
    for (int n = 0; n < link_count; n++) begin
      reg_expect(OUT_CREDIT_LIMIT + 12'(n), 32'(n * 5 + 1), "RW bits 5:0");
      reg_write(OUT_IN_FLIGHT + 12'(n), 32'hFFFF_FFFF);
      reg_write(IN_HELD + 12'(n), 32'hFFFF_FFFF);
      reg_expect(OUT_IN_FLIGHT + 12'(n), 0, "read-only");
      reg_expect(IN_HELD + 12'(n), 0, "read-only");
    end
    reg_write(ID, 32'h0);
    reg_expect(ID, {ID_MAGIC, 8'(cpl), 7'd0, crc_revision}, "read-only");
    for (int n = 0; n < link_count; n++) begin
      foreach (counters[c])
        reg_write(counters[c] + 12'(n), 32'h1357_9BDF ^ {8'(c), 8'(n), 16'(c * 40503 + n * 2654)});
      reg_write(IN_ERROR_CAUSE + 12'(n), 32'hFFFF_FFFF);
    end
    for (int n = 0; n < link_count; n++) begin
      foreach (counters[c])
        if (counters[c] == IN_CRC_ERRORS && !crc_revision)
          reg_expect(counters[c] + 12'(n), 0, "IN_CRC_ERRORS in the base revision");
        else
          reg_expect(counters[c] + 12'(n), 32'h1357_9BDF ^ {8'(c), 8'(n), 16'(c * 40503 + n * 2654)}, "RW counter");
      reg_expect(IN_ERROR_CAUSE + 12'(n), 0, "W1C with nothing set");
    end
    for (int n = 0; n < link_count; n++)
      foreach (counters[c])
        reg_write(counters[c] + 12'(n), 0);

    // Link enables: bits 9:0 only.
    write_enable(10'h3FF);
    reg_expect(LINK_ENABLE, 32'h3FF, "all links");
    reg_write(LINK_ENABLE, 32'hFFFF_FC00 | 32'h3FF);
    reg_expect(LINK_ENABLE, 32'h3FF, "bits 9:0");
    write_enable(10'h000);

    // Output enables: bits 9:0 only. No cell is queued, so the bench's outputs stay closed.
    reg_write(OUT_ENABLE, 32'hFFFF_FFFF);
    reg_expect(OUT_ENABLE, 32'h3FF, "bits 9:0");
    reg_write(OUT_ENABLE, 32'hFFFF_FC00 | 32'h155);
    reg_expect(OUT_ENABLE, 32'h155, "bits 9:0");
    reg_write(OUT_ENABLE, 32'h0);
    reg_expect(OUT_ENABLE, 0, "after writing 0");
    bring_up(32, 8, '1);

    // Counter write with events around it, and a counter wrapping.
    reg_write(OUT_CREDIT_ERRORS + 12'd8, 32'hFFFF_FFFE);
    far_extra[8] = 3;
    tick(20);
    reg_expect(OUT_CREDIT_ERRORS + 12'd8, 32'd1, "wrapping");
    write_enable(10'h3FF & ~10'h010);
    begin
      cell_t item = make_cell(1);
      item.use_credit = 1'b0;
      item.fate = DROP;
      tx_stop[4] = 1'b0;
      for (int k = 0; k < 30; k++) begin
        item.tag = new_tag();
        send(4, item);
      end
      tick(20);
      reg_write(IN_DISCARDS + 12'd4, 32'd5000);
      while (!link_idle(4))
        tick();
      tick(10);
      reg_read(IN_DISCARDS + 12'd4, value);
      if (value < 5000 || value > 5000 + 120)
        fail($sformatf("IN_DISCARDS reads %0d after writing 5000 during 120 discarded beats", value));
    end
    write_enable(10'h3FF);
    tick(cpl + 20);

    // W1C: a stray beat sets bit 2, writing 0 keeps it, writing 1 clears it.
    begin
      cell_t stray = make_cell(2);
      stray.sop = 1'b0;
      stray.beats = 1;
      stray.use_credit = 1'b0;
      stray.fate = DROP;
      send(5, stray);
      tick(20);
      reg_expect(IN_ERROR_CAUSE + 12'd5, 32'(1 << CAUSE_STRAY), "after a stray beat");
      reg_write(IN_ERROR_CAUSE + 12'd5, 32'(~(1 << CAUSE_STRAY)));
      reg_expect(IN_ERROR_CAUSE + 12'd5, 32'(1 << CAUSE_STRAY), "after writing 0 to bit 2");
      reg_write(IN_ERROR_CAUSE + 12'd5, 32'(1 << CAUSE_STRAY));
      reg_expect(IN_ERROR_CAUSE + 12'd5, 0, "after writing 1 to bit 2");
      reg_expect(IN_ERRORS + 12'd5, 1, "one stray beat");
    end

    // A wrong byte 63: dropped with its credit back at once in the final revision, carried
    // unchanged in the base revision. A bad destination with a bad CRC counts as a CRC error.
    calibrate();
    begin
      cell_t item = make_cell(2);
      cell_t both = make_cell(11);
      longint sent;
      item.bad_crc = 1'b1;
      item.fate = crc_revision ? DROP : DELIVER;
      item.at = next_phase(0, 4);
      sent = item.at;
      send(7, item);
      while (cyc < sent + 13)
        tick();
      if (crc_revision && credits[7] != cpl)
        fail($sformatf("credit for a cell with a CRC error not back 10 cycles after its last beat (%0d)",
                       credits[7]));
      tick(40);
      both.bad_crc = 1'b1;
      send(7, both);
      tick(40);
      reg_expect(IN_CRC_ERRORS + 12'd7, crc_revision ? 2 : 0, "after a bad CRC and a bad CRC with a bad destination");
      reg_expect(IN_ERRORS + 12'd7, crc_revision ? 0 : 1, "bad destination with a bad CRC");
      reg_expect(IN_CELLS + 12'd7, crc_revision ? 0 : 1, "cell with a bad CRC");
      if (!crc_revision && !arrival.exists(item.tag))
        fail("base revision dropped a cell for its byte 63");
    end
    drain();
    check_idle_registers();

    // Core resets of one cycle around the last beat of a cell with a bad CRC on link 0, which
    // the input module finishes sending. Whatever the reset catches, nothing is counted once
    // it is over.
    for (int offset = -4; offset <= 3; offset++) begin
      cell_t item = make_cell(2);
      bring_up(32, 8, 10'b1);
      item.bad_crc = 1'b1;
      item.fate = EITHER;
      item.at = cyc + 8;
      send(0, item);
      while (cyc < item.at + 3 + offset)
        tick();
      core_reset(1, 1'b1);
      tick(20);
      reg_expect(IN_CRC_ERRORS, 0, $sformatf("after a one-cycle core reset at offset %0d", offset));
    end

    // In scan mode the core reset bypasses its synchroniser and still clears the block.
    bring_up(32, 8, '1);
    scan_mode = 1'b1;
    core_reset(6);
    tick(6);
    scan_mode = 1'b0;
    tick(10);
    reg_expect(LINK_ENABLE, 0, "after a core reset in scan mode");
    reg_expect(OUT_ENABLE, 0, "after a core reset in scan mode");
    reg_expect(OUT_CREDIT_LIMIT + 12'd3, 0, "after a core reset in scan mode");
  endtask

  // RUN: STARVATION
  // Once output 1's first-iteration grant reaches input 0 it must be accepted, so input 0's
  // one-cell queue leaves while its queue for output 0 stays at high priority.
  task automatic run_starvation();
    int window = 2000;
    int bound = 20 + 4 * 12;
    int worst = 0;
    int singles = 0;
    int from_1;
    int from_2;
    int from_0;
    int carried;
    longint opened;
    longint resend = 0;
    bit single_done = 1'b0;
    cell_t single;

    // Queues filled while outputs 0 and 1 are closed
    bring_up(32, 8, '1, 10'h3FC);
    for (int k = 0; k < 8; k++) begin
      send(0, make_cell(0));
      send(1, make_cell(1));
      send(2, make_cell(1));
    end
    single = make_cell(1);
    send(0, single);
    tick(80);
    reg_expect(IN_HELD, 9, "before outputs 0 and 1 open");
    reg_expect(IN_HELD + 12'd1, 8, "before outputs 0 and 1 open");
    reg_expect(IN_HELD + 12'd2, 8, "before outputs 0 and 1 open");

    // Open both outputs with every link at full rate
    for (int l = 0; l < 3; l++) begin
      tx_auto[l] = 1'b1;
      auto_dests[l] = l == 0 ? 10'b01 : 10'b10;
    end
    write_out_enable('1);
    opened = ack_cycle;
    wait_tag(single.tag, 400);
    if (arrival.exists(single.tag)) begin
      worst = int'(arrival[single.tag] - opened);
      if (worst > bound)
        fail($sformatf("one-cell queue of input 0 left %0d cycles after output 1 opened, bound %0d", worst,
                       bound));
    end
    tick(200);

    // Window: a new one-cell queue on input 0 some slots after the last one left
    from_0 = flow_cells[0][1];
    from_1 = flow_cells[1][1];
    from_2 = flow_cells[2][1];
    carried = out_cells_sb[1];
    single = make_cell(1);
    send(0, single);
    singles++;
    for (int t = 0; t < 4 * window; t++) begin
      tick();
      if (!single_done && arrival.exists(single.tag)) begin
        single_done = 1'b1;
        resend = cyc + 4 * (10 + rand_below(30));
        if (latency[single.tag] > worst)
          worst = int'(latency[single.tag]);
        if (latency[single.tag] > bound)
          fail($sformatf("one-cell queue of input 0 took %0d cycles to output 1, bound %0d",
                         latency[single.tag], bound));
      end
      if (single_done && cyc >= resend) begin
        single = make_cell(1);
        send(0, single);
        singles++;
        single_done = 1'b0;
      end
    end
    from_0 = flow_cells[0][1] - from_0;
    from_1 = flow_cells[1][1] - from_1;
    from_2 = flow_cells[2][1] - from_2;
    carried = out_cells_sb[1] - carried;
    $display("BENCH starvation: output 1 carried %0d cells in %0d slots, %0d from input 0, %0d from input 1, %0d from input 2",
             carried, window, from_0, from_1, from_2);
    $display("BENCH starvation: %0d one-cell queues, longest %0d cycles from beat 0 to om_sop, bound %0d",
             singles, worst, bound);
    if (carried < window - 1)
      fail($sformatf("output 1 carried %0d cells in %0d slots with requests in every slot", carried, window));
    if (from_1 * 100 < 45 * (from_1 + from_2) || from_2 * 100 < 45 * (from_1 + from_2))
      fail($sformatf("inputs 1 and 2 share output 1 as %0d to %0d, outside 45 to 55 percent", from_1, from_2));
    wait_tag(single.tag, bound);
    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: OUTPUT ENABLE
  task automatic run_out_enable();
    int sent;
    bring_up(32, 8, '1);
    traffic('1, '1);
    tick(300);

    // Core reset with output 4's far end holding its limit of 8 cells
    write_limit(4, 8);
    tick(300);
    far_hold[4] = 1'b1;
    wait_far_count(4, 8);
    tick(40);
    reg_expect(OUT_IN_FLIGHT + 12'd4, 8, "with the far end holding the limit");
    core_reset(20);
    tick(10);
    if (far_count[4] != 8)
      fail($sformatf("far end of output 4 holds %0d cells after the core reset, not 8", far_count[4]));
    reg_expect(OUT_ENABLE, 0, "after a core reset");
    for (int n = 0; n < link_count; n++)
      reg_expect(OUT_IN_FLIGHT + 12'(n), 0, "after a core reset");

    // Links and other outputs back, cells for output 4 queue
    bring_up(32, 8, '1, ~10'h010);
    write_limit(4, 8);
    traffic('1, ~10'h010);
    for (int k = 0; k < 12; k++)
      send(k % LINKS, make_cell(4));
    tick(400);
    if (out_cells_sb[4] != 0)
      fail($sformatf("%0d cells left on output 4 while it was disabled", out_cells_sb[4]));
    reg_expect(OUT_CELLS + 12'd4, 0, "while output 4 is disabled");

    // The far end frees its old cells one at a time
    for (int k = 0; k < 8; k++) begin
      far_free[4] = 1;
      tick(8);
      reg_expect(OUT_IN_FLIGHT + 12'd4, 0, "while the far end returns old credits");
    end
    far_hold[4] = 1'b0;
    wait_far_empty(10'h010);
    reg_expect(OUT_IN_FLIGHT + 12'd4, 0, "after the far end returned 8 old credits");
    reg_expect(OUT_CREDIT_ERRORS + 12'd4, 0, "after the far end returned 8 old credits");

    // Enabled: the far end fills to exactly the limit while it holds, then traffic flows
    far_hold[4] = 1'b1;
    write_out_enable('1);
    wait_far_count(4, 8);
    tick(100);
    if (far_count[4] != 8)
      fail($sformatf("far end of output 4 holds %0d cells against a limit of 8", far_count[4]));
    reg_expect(OUT_IN_FLIGHT + 12'd4, 8, "with the far end holding the limit");
    far_hold[4] = 1'b0;
    traffic('1, '1);
    tick(400);

    // Output 6 disabled under load. The far end holds its credits around the write, so that
    // none arrives in the cycles where it may still be taken or counted.
    far_hold[6] = 1'b1;
    reg_expect(OUT_CREDIT_ERRORS + 12'd6, 0, "before output 6 is disabled");
    write_out_enable(~10'h040);
    reg_expect(OUT_IN_FLIGHT + 12'd6, 0, "after output 6 is disabled");
    tick(40);
    sent = out_cells_sb[6];
    far_extra[6] = 3;
    far_hold[6] = 1'b0;
    wait_far_empty(10'h040);
    tick(200);
    reg_expect(OUT_IN_FLIGHT + 12'd6, 0, "after its far end drained");
    reg_expect(OUT_CREDIT_ERRORS + 12'd6, 0, "after credits and three stray pulses on a disabled output");
    if (out_cells_sb[6] != sent)
      fail($sformatf("%0d cells left on output 6 while it was disabled", out_cells_sb[6] - sent));
    write_out_enable('1);
    tick(200);
    if (out_cells_sb[6] == sent)
      fail("no cell on output 6 after it was enabled again");

    // Far end of output 8 reset alone with 8 cells in it: the output stalls at its limit until
    // software disables and enables it
    write_limit(8, 8);
    tick(300);
    far_hold[8] = 1'b1;
    wait_far_count(8, 8);
    tick(40);
    far_end_reset(8);
    far_hold[8] = 1'b1;
    tick(100);
    if (far_count[8] != 0)
      fail($sformatf("output 8 sent %0d cells with its count at the limit", far_count[8]));
    reg_expect(OUT_IN_FLIGHT + 12'd8, 8, "after a far-end reset");
    write_out_enable(~10'h100);
    reg_expect(OUT_IN_FLIGHT + 12'd8, 0, "after output 8 is disabled");
    tick(40);
    wait_far_empty(10'h100);
    write_out_enable('1);
    wait_far_count(8, 8);
    tick(100);
    if (far_count[8] != 8)
      fail($sformatf("far end of output 8 holds %0d cells after its reset, not the limit of 8", far_count[8]));
    reg_expect(OUT_IN_FLIGHT + 12'd8, 8, "after output 8 is enabled again");
    far_hold[8] = 1'b0;
    tick(300);

    drain();
    check_idle_registers();
    check_counters();
  endtask

  // RUN: MODEL TRACES
  task automatic read_case(string folder, output bit ok);
    int file;
    string line;
    int limit = 32;
    int delay = 8;
    int mask = 10'h3FF;
    int value;
    int cycle, link, dest, tag, o;
    cell_t pending[16][$];
    int count = 0;
    ok = 1'b0;

    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "/stimulus.txt"});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line == "\n")
        continue;
      if (line.getc(0) == "#") begin
        if ($sscanf(line, "# limit %d", value) == 1)
          limit = value;
        else if ($sscanf(line, "# far_end_delay %d", value) == 1)
          delay = value;
        else if ($sscanf(line, "# enable %d", value) == 1)
          mask = value;
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", cycle, link, dest, tag) != 4 || link < 0 || link >= LINKS) begin
        fail({"unreadable stimulus line in ", folder, ": ", line});
        $fclose(file);
        return;
      end
      begin
        cell_t item = make_cell(dest, tag);
        item.at = cycle;
        if (pending[index16(link)].size() > 0 && pending[index16(link)][$].at + 4 > cycle)
          fail($sformatf("%s: cells on link %0d overlap at %0d", folder, link, cycle));
        pending[index16(link)].push_back(item);
        count++;
      end
    end
    $fclose(file);

    for (int n = 0; n < link_count; n++) begin
      expect_cycle[index16(n)].delete();
      expect_tag[index16(n)].delete();
      expect_credit[index16(n)].delete();
    end
    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "/expected.txt"});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line == "\n" || line.getc(0) == "#")
        continue;
      if ($sscanf(line, "%d %d %d", cycle, o, tag) != 3 || o < 0 || o >= LINKS) begin
        fail({"unreadable expected line in ", folder, ": ", line});
        $fclose(file);
        return;
      end
      expect_cycle[index16(o)].push_back(cycle);
      expect_tag[index16(o)].push_back(tag);
    end
    $fclose(file);

    compare_credits = 1'b0;
    file = $fopen({folder, "/credits.txt"}, "r");
    if (file != 0) begin
      compare_credits = 1'b1;
      while ($fgets(line, file)) begin
        if (line.len() == 0 || line == "\n" || line.getc(0) == "#")
          continue;
        if ($sscanf(line, "%d %d", cycle, link) != 2 || link < 0 || link >= LINKS) begin
          fail({"unreadable credit line in ", folder, ": ", line});
          $fclose(file);
          return;
        end
        expect_credit[index16(link)].push_back(cycle);
      end
      $fclose(file);
    end else
      $display("BENCH %s has no credits.txt: im_credit pulses not compared", folder);

    // Start from a core reset so that every case sees the same block.
    core_reset(6);
    tick(10);
    bring_up(limit, delay, 10'(mask));
    calibrate();
    restore_pointers();
    trace_zero = next_phase(0, 4);
    for (int l = 0; l < link_count; l++)
      foreach (pending[index16(l)][i]) begin
        cell_t item = pending[index16(l)][i];
        item.at = trace_zero + item.at;
        send(l, item);
      end
    trace_mode = 1'b1;
    $display("BENCH case %s: %0d cells, limit %0d, far end %0d, enable %h, CELLS_PER_LINK %0d", folder, count,
             limit, delay, mask, cpl);
    ok = 1'b1;
  endtask

  // The calibration cell moves the pointers of output 0 and input 0. Three more single cells
  // (0 to 9, 9 to 0, 9 to 9) bring every pointer back to 0, the state that the model starts in.
  task automatic restore_pointers();
    int pairs[3][2] = '{'{0, 9}, '{9, 0}, '{9, 9}};
    if (!enable_sw[9] || !out_enable_sw[9] || limit_sw[9] == 0) begin
      fail("pointer restore needs link 9 and output 9 enabled and a limit on output 9");
      return;
    end
    foreach (pairs[i]) begin
      cell_t item = make_cell(pairs[i][1]);
      send(pairs[i][0], item);
      wait_tag(item.tag, 400);
    end
    tick(64);
  endtask

  task automatic run_trace();
    string root = "tests/cases";
    string index_name;
    string names[$];
    string line;
    string name;
    int file;
    void'($value$plusargs("cases=%s", root));
    index_name = {root, "/index.txt"};
    file = $fopen(index_name, "r");
    if (file == 0) begin
      fail({"cannot read ", index_name});
      return;
    end
    while ($fgets(line, file))
      if ($sscanf(line, "%s", name) == 1 && name.getc(0) != "#")
        names.push_back(name);
    $fclose(file);
    if (names.size() == 0)
      fail({index_name, " lists no case"});

    foreach (names[i]) begin
      bit ok;
      int waited;
      waited = 0;
      read_case({root, "/", names[i]}, ok);
      if (!ok)
        continue;
      while (!all_links_idle() || pending_deliveries() > 0 || expected_left() > 0) begin
        tick();
        if (++waited > 50000) begin
          fail($sformatf("case %s: %0d cells still expected", names[i], expected_left()));
          break;
        end
      end
      tick(far_delay + 80);
      for (int l = 0; l < link_count; l++)
        if (compare_credits && expect_credit[index16(l)].size() > 0)
          fail($sformatf("case %s: %0d credits on link %0d missing, next at %0d", names[i],
                         expect_credit[index16(l)].size(), l, expect_credit[index16(l)][0]));
      trace_mode = 1'b0;
      drain();
    end
  endtask

  function automatic int expected_left();
    int count;
    count = 0;
    for (int o = 0; o < link_count; o++)
      count += expect_cycle[index16(o)].size();
    return count;
  endfunction

  // WATCHDOG
  // About four times the simulated length of the longest run of its kind.
  initial begin
    int limit_us;
    #1;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = test_name == "core_reset" ? 400 : 200;
    #(limit_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // MAIN
  initial begin
    logic [31:0] id;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    $display("BENCH test %s seed %0d", test_name, seed);
    if (cell_payload(0, 0, 0, 1'b1, 1'b0) === '0)
      fail("payload generator");
    begin
      logic [7:0] crc;
      string check;
      crc = 8'h00;
      check = "123456789";
      for (int k = 0; k < check.len(); k++)
        crc = crc8_step(crc, check.getc(k));
      if (crc != 8'hF4)
        fail("CRC-8 of 123456789 is not F4");
    end

    // Both resets at start; the core reset is short against every run.
    core_fall = 0;
    core_in_reset = 1'b1;
    for (int l = 0; l < link_count; l++)
      in_cells_exact[l] = 1'b1;
    #(3.3 * reg_period_ns);
    rst_reg_n = 1'b1;
    tick(30);
    rst_core_n = 1'b1;
    core_rise = cyc;
    core_in_reset = 1'b0;
    tick(10);
    checks_on = 1'b1;

    reg_read(ID, id);
    cpl = int'(id[15:8]);
    crc_revision = id[0];
    if (crc_revision)
      $display("BENCH ID %h: CELLS_PER_LINK %0d, final revision", id, cpl);
    else
      $display("BENCH ID %h: CELLS_PER_LINK %0d, base revision", id, cpl);
    if (id[31:16] != ID_MAGIC || id[7:1] != 0 || cpl < 24 || cpl > 32)
      fail($sformatf("ID reads %h", id));

    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "idle_beats":  run_idle_beats();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "link_enable": run_link_enable();
      "protocol":    run_protocol();
      "limits": begin
        run_limits();
        core_reset(20);
        tick(20);
        run_out_enable();
      end
      "hot_flows": begin
        run_hot_flows();
        core_reset(20);
        tick(20);
        run_starvation();
      end
      "queues":      run_queues();
      "registers":   run_registers();
      "trace":       run_trace();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("BENCH %s done at cycle %0d", test_name, cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
