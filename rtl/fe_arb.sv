// Central arbiter: two request-grant-accept iterations a slot, round-robin pointers and in-flight counts.
module fe_arb
  import yapok_fe_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic [LINKS-1:0][LINKS-1:0][STATUS_BITS-1:0] voq_status,       // [input][output]
  input  logic [LINKS-1:0]                             out_enable,       // [output]
  input  logic [LINKS-1:0][CREDIT_BITS-1:0]            credit_limit,     // [output]
  input  logic [LINKS-1:0]                             credit_return,    // [output]
  output logic [LINKS-1:0]                             match_valid,      // [input]
  output logic [LINKS-1:0][LINK_BITS-1:0]              match_dest,
  output logic [LINKS-1:0]                             grant_valid,      // [output]
  output logic [LINKS-1:0][LINK_BITS-1:0]              grant_src,
  output logic [LINKS-1:0][CREDIT_BITS-1:0]            in_flight,        // [output]
  output logic [LINKS-1:0]                             ev_credit_error   // [output]
);

  typedef logic [LINKS-1:0] link_set_t;

  // lowest set bit
  function automatic link_set_t lowest(input link_set_t links);
    link_set_t first;
    for (int k = 0; k < LINKS; k++) begin
      first[k] = links[k] & ~|(links & link_set_t'((1 << k) - 1));
    end
    return first;
  endfunction

  // first set bit at or after the pointer, wrapping; "from" has a one at and above the pointer
  function automatic link_set_t round_robin(input link_set_t links, input link_set_t from);
    link_set_t upper;
    upper = links & from;
    return |upper ? lowest(upper) : lowest(links);
  endfunction

  // high-priority class first, round robin within the class
  function automatic link_set_t pick(input link_set_t links, input link_set_t high, input link_set_t from);
    link_set_t urgent;
    urgent = links & high;
    return |urgent ? round_robin(urgent, from) : round_robin(links, from);
  endfunction

  // pointer one past the chosen link, as a "from" mask
  function automatic link_set_t one_past(input link_set_t chosen);
    link_set_t from;
    for (int k = 0; k < LINKS; k++) begin
      from[k] = |(chosen & link_set_t'((1 << k) - 1));
    end
    return from;
  endfunction

  function automatic logic [LINK_BITS-1:0] encode(input link_set_t chosen);
    logic [LINK_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < LINKS; k++) begin
      index = index | ({LINK_BITS{chosen[k]}} & LINK_BITS'(k));
    end
    return index;
  endfunction

  // SLOT PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // PHASE COPIES
  // Each output's grant arbiter reads the phase from a copy of its own, so that no phase
  // flop drives more than a few tens of loads on the way into the grant logic.
  link_set_t second_iteration;               // [output], phase[1]
  link_set_t grant_load;                     // [output], phase[0] low

  always_ff @(posedge clk) begin
    if (rst) begin
      second_iteration <= '0;
      grant_load <= '1;
    end else begin
      second_iteration <= {LINKS{phase[1] ^ phase[0]}};
      grant_load <= {LINKS{phase[0]}};
    end
  end

  // STATUS CAPTURE
  // The capture loads once a slot, so it sits behind its own clock gate. Lengths are kept as
  // thresholds so that phase 0 only has to take off the previous match.
  logic capture_clk;
  link_set_t [LINKS-1:0] status_one;     // [input], length >= 1
  link_set_t [LINKS-1:0] status_two;     // length >= 2
  link_set_t [LINKS-1:0] status_four;    // length >= 4
  link_set_t [LINKS-1:0] status_five;    // length >= 5

  fe_clkgate u_capture_gate (
    .clk         (clk),
    .enable      (rst | (phase == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < LINKS; i++) begin
      for (int j = 0; j < LINKS; j++) begin
        if (rst) begin
          status_one[i][j] <= 1'b0;
          status_two[i][j] <= 1'b0;
          status_four[i][j] <= 1'b0;
          status_five[i][j] <= 1'b0;
        end else begin
          status_one[i][j] <= voq_status[i][j] >= STATUS_BITS'(1);
          status_two[i][j] <= voq_status[i][j] >= STATUS_BITS'(2);
          status_four[i][j] <= voq_status[i][j] >= STATUS_BITS'(HIGH_PRIORITY);
          status_five[i][j] <= voq_status[i][j] >= STATUS_BITS'(HIGH_PRIORITY + 1);
        end
      end
    end
  end

  // REQUESTS
  link_set_t               credit_ok;        // [output]
  link_set_t [LINKS-1:0]   request_now;      // [input]
  link_set_t [LINKS-1:0]   high_now;
  link_set_t [LINKS-1:0]   request;          // registered in phase 0
  link_set_t [LINKS-1:0]   high;

  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      credit_ok[j] = out_enable[j] & (in_flight[j] < credit_limit[j]);
    end
    for (int i = 0; i < LINKS; i++) begin
      for (int j = 0; j < LINKS; j++) begin
        logic last_match;
        last_match = match_valid[i] & (match_dest[i] == LINK_BITS'(j));
        request_now[i][j] = (status_two[i][j] | (status_one[i][j] & ~last_match)) & credit_ok[j];
        high_now[i][j] = status_five[i][j] | (status_four[i][j] & ~last_match);
      end
    end
  end

  logic request_clk;

  fe_clkgate u_request_gate (
    .clk         (clk),
    .enable      (phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= request_now;
    high <= high_now;
  end

  // GRANT
  // Phase 0 grants every request in plain round robin. Phase 2 grants among unmatched inputs
  // and outputs, high priority first. One set of grant arbiters serves both.
  link_set_t [LINKS-1:0] grant_from;         // [output] pointer masks
  link_set_t [LINKS-1:0] accept_from;        // [input]
  link_set_t [LINKS-1:0] first_accept;       // [input][output], accepts of iteration 1
  link_set_t [LINKS-1:0] grant_next;         // [output][input]
  link_set_t [LINKS-1:0] grant;

  always_comb begin
    link_set_t input_free;
    link_set_t output_free;
    input_free = '0;
    output_free = '1;
    for (int i = 0; i < LINKS; i++) begin
      input_free[i] = ~|first_accept[i];
      output_free = output_free & ~first_accept[i];
    end

    for (int j = 0; j < LINKS; j++) begin
      link_set_t column;
      link_set_t urgent;
      for (int i = 0; i < LINKS; i++) begin
        if (second_iteration[j]) begin
          column[i] = request[i][j] & input_free[i] & output_free[j];
          urgent[i] = high[i][j];
        end else begin
          column[i] = request_now[i][j];
          urgent[i] = 1'b0;
        end
      end
      grant_next[j] = pick(column, urgent, grant_from[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LINKS; j++) begin
      if (grant_load[j]) begin
        grant[j] <= grant_next[j];
      end
    end
  end

  // ACCEPT
  // Phase 1 and phase 3 share the accept arbiters. In phase 3 only unmatched inputs hold grants.
  // Phase 1 accepts in plain round robin. An input that took a high-priority grant there
  // could leave another output's grant unaccepted in every slot, and that output's pointer,
  // which moves only on first-iteration accepts, would then never move.
  link_set_t [LINKS-1:0] accept;             // [input][output]
  link_set_t             accept_high;        // [input], phase[1]

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_high <= '0;
    end else begin
      accept_high <= {LINKS{phase[1] ^ phase[0]}};
    end
  end

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      link_set_t offers;
      for (int j = 0; j < LINKS; j++) begin
        offers[j] = grant[j][i];
      end
      accept[i] = pick(offers, high[i] & {LINKS{accept_high[i]}}, accept_from[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      first_accept <= accept;
    end
  end

  // POINTERS
  // Pointers follow first-iteration accepts. They load one cycle after the accept, from the
  // registered accepts, because only matched links move and those take no part in iteration 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_from <= '1;
      accept_from <= '1;
    end else if (phase == 2'd2) begin
      for (int i = 0; i < LINKS; i++) begin
        if (|first_accept[i]) begin
          accept_from[i] <= one_past(first_accept[i]);
        end
      end
      for (int j = 0; j < LINKS; j++) begin
        link_set_t partner;
        for (int i = 0; i < LINKS; i++) begin
          partner[i] = first_accept[i][j];
        end
        if (|partner) begin
          grant_from[j] <= one_past(partner);
        end
      end
    end
  end

  // MATCH REGISTER
  link_set_t [LINKS-1:0] final_match;        // [input][output], valid in phase 3
  link_set_t [LINKS-1:0] final_by_output;    // [output][input]

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      final_match[i] = first_accept[i] | accept[i];
      for (int j = 0; j < LINKS; j++) begin
        final_by_output[j][i] = final_match[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= '0;
      grant_valid <= '0;
      match_dest <= '0;
      grant_src <= '0;
    end else if (phase == 2'd3) begin
      for (int k = 0; k < LINKS; k++) begin
        match_valid[k] <= |final_match[k];
        match_dest[k] <= encode(final_match[k]);
        grant_valid[k] <= |final_by_output[k];
        grant_src[k] <= encode(final_by_output[k]);
      end
    end else begin
      match_valid <= '0;
      grant_valid <= '0;
    end
  end

  // IN-FLIGHT COUNTS
  // A credit that arrives while the count seen is 0 is dropped and reported, even when a match
  // to the same output raises the count at the same edge. A disabled output holds its count at
  // 0 and ignores credits without reporting them, because its far end is being emptied.
  link_set_t matched_output;
  link_set_t credit_taken;

  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      matched_output[j] = (phase == 2'd3) & |final_by_output[j];
      credit_taken[j] = credit_return[j] & (in_flight[j] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      ev_credit_error <= '0;
    end else begin
      for (int j = 0; j < LINKS; j++) begin
        if (out_enable[j]) begin
          in_flight[j] <= in_flight[j] + CREDIT_BITS'(matched_output[j]) - CREDIT_BITS'(credit_taken[j]);
        end else begin
          in_flight[j] <= '0;
        end
        ev_credit_error[j] <= out_enable[j] & credit_return[j] & ~credit_taken[j];
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   second_iteration == {LINKS{phase[1]}} && accept_high == {LINKS{phase[1]}}
                   && grant_load == {LINKS{~phase[0]}})
    else $error("phase copies differ from the phase");

  for (genvar k = 0; k < LINKS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) phase == 2'd3 |-> $onehot0(final_match[k]))
      else $error("input %0d matched twice", k);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) phase == 2'd3 |-> $onehot0(final_by_output[k]))
      else $error("output %0d matched twice", k);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) phase == 2'd3 |-> (final_match[k] & ~request[k]) == '0)
      else $error("input %0d matched without a request", k);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     !(matched_output[k] & !credit_taken[k] & (in_flight[k] == '1)))
      else $error("output %0d in-flight count above 63", k);
  end

endmodule
