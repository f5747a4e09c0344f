// Queue manager of one input link: free list, linked virtual output queues and pending credits.
module fe_qm
  import yapok_fe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              link_enable,
  output logic                              alloc_valid,
  output logic [BUF_BITS-1:0]               alloc_buf,
  input  logic                              alloc_take,
  input  logic                              enq_valid,
  input  logic [LINK_BITS-1:0]              enq_dest,
  input  logic [BUF_BITS-1:0]               enq_buf,
  input  logic                              release_valid,
  input  logic [BUF_BITS-1:0]               release_buf,
  output logic                              credit,
  output logic [LINKS-1:0][STATUS_BITS-1:0] voq_status,     // [output]
  input  logic                              match_valid,
  input  logic [LINK_BITS-1:0]              match_dest,
  output logic                              deq_valid,
  output logic [BUF_BITS-1:0]               deq_buf,
  input  logic                              free_valid,
  input  logic [BUF_BITS-1:0]               free_buf,
  output logic [COUNT_BITS-1:0]             held
);

  localparam logic [COUNT_BITS-1:0] ALL_CELLS = COUNT_BITS'(CELLS_PER_LINK);
  localparam logic [COUNT_BITS-1:0] STATUS_MAX = COUNT_BITS'(HIGH_PRIORITY + 1);

  // FREE LIST
  // The offer is the lowest buffer of the registered free map, less the one taken this
  // cycle. Both candidates are searched from registers and the take only picks one, so
  // neither the take nor the release decode reaches the search. A buffer freed in cycle c
  // joins the map at c+1 and is offered from c+2, before its credit can bring a cell.
  logic [CELLS_PER_LINK-1:0] free_map;
  logic [CELLS_PER_LINK-1:0] free_map_next;
  logic [CELLS_PER_LINK-1:0] offered;
  logic [CELLS_PER_LINK-1:0] free_after_take;
  logic [BUF_BITS-1:0]       offer_stay;
  logic [BUF_BITS-1:0]       offer_take;
  logic [COUNT_BITS-1:0]     held_next;

  always_comb begin
    for (int b = 0; b < CELLS_PER_LINK; b++) begin
      offered[b] = alloc_buf == BUF_BITS'(b);
    end
    free_after_take = free_map & ~offered;

    offer_stay = '0;
    offer_take = '0;
    for (int b = CELLS_PER_LINK - 1; b >= 0; b--) begin
      if (free_map[b]) begin
        offer_stay = BUF_BITS'(b);
      end
      if (free_after_take[b]) begin
        offer_take = BUF_BITS'(b);
      end
    end

    free_map_next = free_map;
    for (int b = 0; b < CELLS_PER_LINK; b++) begin
      if (alloc_take && offered[b]) begin
        free_map_next[b] = 1'b0;
      end
      if ((release_valid && release_buf == BUF_BITS'(b)) || (free_valid && free_buf == BUF_BITS'(b))) begin
        free_map_next[b] = 1'b1;
      end
    end

    held_next = held + COUNT_BITS'(alloc_take) - COUNT_BITS'(release_valid) - COUNT_BITS'(free_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      alloc_valid <= 1'b1;
      alloc_buf <= '0;
      held <= '0;
    end else begin
      free_map <= free_map_next;
      alloc_valid <= alloc_take ? |free_after_take : |free_map;
      alloc_buf <= alloc_take ? offer_take : offer_stay;
      held <= held_next;
    end
  end

  // MATCH COPY
  logic                 match_copy_valid;
  logic [LINK_BITS-1:0] match_copy_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_copy_valid <= 1'b0;
    end else begin
      match_copy_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      match_copy_dest <= match_dest;
    end
  end

  // QUEUES
  logic [LINKS-1:0][BUF_BITS-1:0]          head;
  logic [LINKS-1:0][BUF_BITS-1:0]          tail;
  logic [LINKS-1:0][COUNT_BITS-1:0]        count;
  logic [CELLS_PER_LINK-1:0][BUF_BITS-1:0] next_buf;
  logic [LINKS-1:0]                        enq_here;
  logic [LINKS-1:0]                        deq_here;
  logic [BUF_BITS-1:0]                     deq_head;
  logic [BUF_BITS-1:0]                     after_head;
  logic [BUF_BITS-1:0]                     enq_tail;
  logic                                    enq_append;

  always_comb begin
    deq_head = '0;
    enq_tail = '0;
    enq_append = 1'b0;
    for (int q = 0; q < LINKS; q++) begin
      enq_here[q] = enq_valid & (enq_dest == LINK_BITS'(q));
      deq_here[q] = match_copy_valid & (match_copy_dest == LINK_BITS'(q));
      deq_head = deq_head | ({BUF_BITS{deq_here[q]}} & head[q]);
      enq_tail = enq_tail | ({BUF_BITS{enq_here[q]}} & tail[q]);
      enq_append = enq_append | (enq_here[q] & (count[q] != '0));
    end

    after_head = '0;
    for (int b = 0; b < CELLS_PER_LINK; b++) begin
      after_head = after_head | ({BUF_BITS{deq_head == BUF_BITS'(b)}} & next_buf[b]);
    end
  end

  // An enqueue on an empty queue, or on a queue of one cell that is dequeued in the same
  // cycle, makes the new cell the head. The head of a queue that empties is left as it was.
  always_ff @(posedge clk) begin
    for (int q = 0; q < LINKS; q++) begin
      if (rst) begin
        count[q] <= '0;
      end else begin
        count[q] <= count[q] + COUNT_BITS'(enq_here[q]) - COUNT_BITS'(deq_here[q]);
      end

      if (enq_here[q] && (count[q] == '0 || (deq_here[q] && count[q] == COUNT_BITS'(1)))) begin
        head[q] <= enq_buf;
      end else if (deq_here[q] && count[q] != COUNT_BITS'(1)) begin
        head[q] <= after_head;
      end

      if (enq_here[q]) begin
        tail[q] <= enq_buf;
      end
    end
  end

  // NEXT-POINTER ARRAY
  // Written at most once a cell, so the array is clocked only in cycles with an enqueue.
  logic next_clk;

  fe_clkgate u_next_gate (
    .clk         (clk),
    .enable      (enq_valid),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int b = 0; b < CELLS_PER_LINK; b++) begin
      if (enq_append && enq_tail == BUF_BITS'(b)) begin
        next_buf[b] <= enq_buf;
      end
    end
  end

  // STATUS AND DEQUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      voq_status <= '0;
      deq_valid <= 1'b0;
    end else begin
      for (int q = 0; q < LINKS; q++) begin
        voq_status[q] <= count[q] >= STATUS_MAX ? STATUS_BITS'(STATUS_MAX) : count[q][STATUS_BITS-1:0];
      end
      deq_valid <= match_copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (match_copy_valid) begin
      deq_buf <= deq_head;
    end
  end

  // PENDING CREDITS
  // On the enable edge the count restarts from the buffers that will be free next cycle,
  // which already counts any buffer freed in this cycle.
  // The restart value is formed without this cycle's take, which then picks one of two.
  logic                  enable_seen;
  logic [COUNT_BITS-1:0] pending;
  logic                  credit_next;
  logic [COUNT_BITS-1:0] free_after_frees;

  assign credit_next = link_enable & enable_seen & ((pending != '0) | release_valid | free_valid);
  assign free_after_frees = ALL_CELLS - held + COUNT_BITS'(release_valid) + COUNT_BITS'(free_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      pending <= '0;
      credit <= 1'b0;
    end else begin
      enable_seen <= link_enable;
      credit <= credit_next;
      if (!link_enable) begin
        pending <= '0;
      end else if (!enable_seen) begin
        pending <= alloc_take ? free_after_frees - 1'b1 : free_after_frees;
      end else begin
        pending <= pending + COUNT_BITS'(release_valid) + COUNT_BITS'(free_valid) - COUNT_BITS'(credit_next);
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) match_copy_valid |-> count[match_copy_dest] != '0)
    else $error("dequeue of empty queue %0d", match_copy_dest);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) match_valid |-> match_dest < LINK_BITS'(LINKS))
    else $error("match to output %0d", match_dest);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) enq_valid |-> enq_dest < LINK_BITS'(LINKS) && !free_map[enq_buf])
    else $error("enqueue of buffer %0d that is not held", enq_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_take |-> alloc_valid && free_map[alloc_buf])
    else $error("allocation of buffer %0d outside the free list", alloc_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_valid |-> !free_map[release_buf])
    else $error("release of free buffer %0d", release_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) free_valid |-> !free_map[free_buf])
    else $error("free of free buffer %0d", free_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) release_valid && free_valid |-> release_buf != free_buf)
    else $error("buffer %0d freed twice in one cycle", free_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> free_map[alloc_buf])
    else $error("offered buffer %0d is not free", alloc_buf);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) 32'(held) + $countones(free_map) == CELLS_PER_LINK)
    else $error("held %0d and free list disagree", held);

endmodule
