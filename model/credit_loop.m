const
  INPUTS: 2;
  OUTPUTS: 2;
  BUFFERS: 2;          -- CELLS_PER_LINK
  FAR_SLOTS: 2;        -- far-end buffers an output, the largest limit
  CELLS: 2;            -- most good cells a flow
  RESETS: 1;           -- link resets of input 0
  BAD_CELLS: 1;        -- cells with a bad destination, whole run
  LIMIT_WRITES: 1;     -- credit limit writes, whole run
  CANCEL_WIRE: true;   -- a disable also stops credits already on their way to the pins

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  buffer_t: 0..BUFFERS-1;
  seq_t: 0..CELLS;
  credit_t: 0..BUFFERS;
  far_t: 0..FAR_SLOTS;
  limit_t: 1..FAR_SLOTS;

  -- a cell on an input link
  link_cell_t: record
    bad: boolean;
    dest: output_t;
    seq: seq_t;
  end;

  -- a cell on an output link
  out_cell_t: record
    source: input_t;
    dest: output_t;
    seq: seq_t;
  end;

  buffer_state_t: enum { FREE, QUEUED, READING };

  buffer_rec_t: record
    state: buffer_state_t;
    dest: output_t;
    seq: seq_t;
  end;

  queue_t: record
    count: 0..BUFFERS;
    entry: array [buffer_t] of buffer_t;
  end;

  input_module_t: record
    credits: credit_t;
    next_seq: array [output_t] of seq_t;
    wire: array [0..BUFFERS-1] of link_cell_t;   -- cells in transit, oldest first
    wire_count: 0..BUFFERS;
    credit_wire: credit_t;                        -- im_credit pulses in transit
    resets_left: 0..RESETS;
  end;

  receive_side_t: record
    enabled: boolean;
    pending: credit_t;
    buffers: array [buffer_t] of buffer_rec_t;
    queues: array [output_t] of queue_t;
  end;

  output_side_t: record
    in_flight: far_t;
    limit: limit_t;
    wire: array [0..FAR_SLOTS-1] of out_cell_t;
    wire_count: 0..FAR_SLOTS;
    far_held: far_t;
    far_last: array [input_t] of seq_t;   -- one more than the last sequence number seen
    credit_wire: far_t;                     -- om_credit pulses in transit
  end;

var
  flow_cells: array [input_t] of array [output_t] of seq_t;   -- constant, set at the start
  im: array [input_t] of input_module_t;
  rx: array [input_t] of receive_side_t;
  tx: array [output_t] of output_side_t;
  bad_left: 0..BAD_CELLS;
  limit_writes_left: 0..LIMIT_WRITES;
  delivered: array [input_t] of array [output_t] of seq_t;
  dropped: array [input_t] of array [output_t] of seq_t;

-- HELPERS

function held(i: input_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for b: buffer_t do
    if rx[i].buffers[b].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function reading(i: input_t): boolean;
begin
  return exists b: buffer_t do rx[i].buffers[b].state = READING endexists;
end;

function to_output(j: output_t): 0..INPUTS * BUFFERS + 3 * FAR_SLOTS;
var n: 0..INPUTS * BUFFERS + 3 * FAR_SLOTS;
begin
  n := tx[j].wire_count + tx[j].far_held + tx[j].credit_wire;
  for i: input_t do
    for b: buffer_t do
      if rx[i].buffers[b].state = READING & rx[i].buffers[b].dest = j then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function placed(i: input_t; b: buffer_t): 0..INPUTS * BUFFERS;
var n: 0..INPUTS * BUFFERS;
begin
  n := 0;
  for j: output_t do
    for k: buffer_t do
      if k < rx[i].queues[j].count & rx[i].queues[j].entry[k] = b then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

procedure free_buffer(i: input_t; b: buffer_t);
begin
  rx[i].buffers[b].state := FREE;
  undefine rx[i].buffers[b].dest;
  undefine rx[i].buffers[b].seq;
  if rx[i].enabled then
    rx[i].pending := rx[i].pending + 1;
  endif;
end;

procedure pop_link(i: input_t);
begin
  for k := 0 to BUFFERS - 2 do
    if k + 1 < im[i].wire_count then
      im[i].wire[k] := im[i].wire[k + 1];
    endif;
  endfor;
  im[i].wire_count := im[i].wire_count - 1;
  undefine im[i].wire[im[i].wire_count];
end;

function done(): boolean;
begin
  return (forall i: input_t do
            rx[i].enabled & im[i].credits = BUFFERS & im[i].wire_count = 0 & held(i) = 0
            & (forall j: output_t do
                 im[i].next_seq[j] = flow_cells[i][j] & delivered[i][j] + dropped[i][j] = flow_cells[i][j]
               endforall)
          endforall)
       & (forall j: output_t do
            tx[j].in_flight = 0 & tx[j].far_held = 0 & tx[j].wire_count = 0 & tx[j].credit_wire = 0
          endforall);
end;

startstate "enabled and idle"
begin
  for i: input_t do
    im[i].credits := BUFFERS;
    for j: output_t do
      im[i].next_seq[j] := 0;
      delivered[i][j] := 0;
      dropped[i][j] := 0;
    endfor;
    undefine im[i].wire;
    im[i].wire_count := 0;
    im[i].credit_wire := 0;
    im[i].resets_left := (i = 0 ? RESETS : 0);
    rx[i].enabled := true;
    rx[i].pending := 0;
    for b: buffer_t do
      rx[i].buffers[b].state := FREE;
      undefine rx[i].buffers[b].dest;
      undefine rx[i].buffers[b].seq;
    endfor;
    for j: output_t do
      rx[i].queues[j].count := 0;
      undefine rx[i].queues[j].entry;
    endfor;
  endfor;
  for j: output_t do
    tx[j].in_flight := 0;
    tx[j].limit := FAR_SLOTS;
    undefine tx[j].wire;
    tx[j].wire_count := 0;
    tx[j].far_held := 0;
    for i: input_t do tx[j].far_last[i] := 0; endfor;
    tx[j].credit_wire := 0;
  endfor;
  -- Both inputs load output 0, so their requests collide there, and input 0 also has a
  -- cell for output 1 that can pass its older cells for output 0.
  flow_cells[0][0] := CELLS;
  flow_cells[0][1] := 1;
  flow_cells[1][0] := CELLS;
  flow_cells[1][1] := 0;
  bad_left := BAD_CELLS;
  limit_writes_left := LIMIT_WRITES;
end;

-- INPUT MODULES

ruleset i: input_t; j: output_t do
  rule "input module sends a cell"
    im[i].credits > 0 & im[i].next_seq[j] < flow_cells[i][j]
  ==>
  begin
    im[i].credits := im[i].credits - 1;
    im[i].wire[im[i].wire_count].bad := false;
    im[i].wire[im[i].wire_count].dest := j;
    im[i].wire[im[i].wire_count].seq := im[i].next_seq[j];
    im[i].wire_count := im[i].wire_count + 1;
    im[i].next_seq[j] := im[i].next_seq[j] + 1;
  end;
end;

ruleset i: input_t do
  rule "input module sends a cell with a bad destination"
    im[i].credits > 0 & bad_left > 0
  ==>
  begin
    bad_left := bad_left - 1;
    im[i].credits := im[i].credits - 1;
    im[i].wire[im[i].wire_count].bad := true;
    undefine im[i].wire[im[i].wire_count].dest;
    undefine im[i].wire[im[i].wire_count].seq;
    im[i].wire_count := im[i].wire_count + 1;
  end;

  rule "input module takes a credit"
    im[i].credit_wire > 0
  ==>
  begin
    im[i].credit_wire := im[i].credit_wire - 1;
    if im[i].credits = BUFFERS then
      error "input module given more credits than buffers";
    endif;
    im[i].credits := im[i].credits + 1;
  end;
end;

-- RECEIVER AND QUEUE MANAGER

ruleset i: input_t do
  rule "receiver takes a cell"
    im[i].wire_count > 0
  ==>
  var cell: link_cell_t;
      slot: 0..BUFFERS;
  begin
    cell := im[i].wire[0];
    pop_link(i);
    if !rx[i].enabled then
      if !cell.bad then
        dropped[i][cell.dest] := dropped[i][cell.dest] + 1;
      endif;
    else
      slot := BUFFERS;
      for b: buffer_t do
        if slot = BUFFERS & rx[i].buffers[b].state = FREE then slot := b; endif;
      endfor;
      if slot = BUFFERS then
        error "cell arrives with every buffer held";
      endif;
      if cell.bad then
        rx[i].pending := rx[i].pending + 1;
      else
        rx[i].buffers[slot].state := QUEUED;
        rx[i].buffers[slot].dest := cell.dest;
        rx[i].buffers[slot].seq := cell.seq;
        rx[i].queues[cell.dest].entry[rx[i].queues[cell.dest].count] := slot;
        rx[i].queues[cell.dest].count := rx[i].queues[cell.dest].count + 1;
      endif;
    endif;
  end;

  rule "receiver sends a credit"
    rx[i].enabled & rx[i].pending > 0
  ==>
  begin
    rx[i].pending := rx[i].pending - 1;
    im[i].credit_wire := im[i].credit_wire + 1;
  end;

  -- The enable is written by software long after the link went quiet, so no cell is on the wire.
  rule "link enabled"
    !rx[i].enabled & im[i].wire_count = 0
  ==>
  begin
    rx[i].enabled := true;
    rx[i].pending := BUFFERS - held(i);
  end;

  rule "link disabled, link reset"
    rx[i].enabled & im[i].resets_left > 0
  ==>
  begin
    im[i].resets_left := im[i].resets_left - 1;
    rx[i].enabled := false;
    rx[i].pending := 0;
    im[i].credits := 0;
    if CANCEL_WIRE then
      im[i].credit_wire := 0;
    endif;
  end;
end;

-- ARBITER AND READ CONTROL

ruleset i: input_t; j: output_t do
  rule "arbiter matches"
    rx[i].queues[j].count > 0 & tx[j].in_flight < tx[j].limit & !reading(i)
  ==>
  var b: buffer_t;
  begin
    b := rx[i].queues[j].entry[0];
    if rx[i].buffers[b].state != QUEUED | rx[i].buffers[b].dest != j then
      error "queue entry does not own its buffer";
    endif;
    for k := 0 to BUFFERS - 2 do
      if k + 1 < rx[i].queues[j].count then
        rx[i].queues[j].entry[k] := rx[i].queues[j].entry[k + 1];
      endif;
    endfor;
    rx[i].queues[j].count := rx[i].queues[j].count - 1;
    undefine rx[i].queues[j].entry[rx[i].queues[j].count];
    rx[i].buffers[b].state := READING;
    tx[j].in_flight := tx[j].in_flight + 1;
  end;
end;

ruleset i: input_t; b: buffer_t do
  rule "read control sends the cell"
    rx[i].buffers[b].state = READING
  ==>
  var j: output_t;
  begin
    j := rx[i].buffers[b].dest;
    tx[j].wire[tx[j].wire_count].source := i;
    tx[j].wire[tx[j].wire_count].dest := j;
    tx[j].wire[tx[j].wire_count].seq := rx[i].buffers[b].seq;
    tx[j].wire_count := tx[j].wire_count + 1;
    free_buffer(i, b);
  end;
end;

-- OUTPUTS AND FAR END

ruleset j: output_t do
  rule "far end takes a cell"
    tx[j].wire_count > 0
  ==>
  var cell: out_cell_t;
  begin
    cell := tx[j].wire[0];
    for k := 0 to FAR_SLOTS - 2 do
      if k + 1 < tx[j].wire_count then
        tx[j].wire[k] := tx[j].wire[k + 1];
      endif;
    endfor;
    tx[j].wire_count := tx[j].wire_count - 1;
    undefine tx[j].wire[tx[j].wire_count];
    if cell.dest != j then
      error "cell delivered to the wrong output";
    endif;
    if tx[j].far_held = FAR_SLOTS then
      error "far-end buffer overrun";
    endif;
    if cell.seq < tx[j].far_last[cell.source] then
      error "cell out of order within its flow";
    endif;
    tx[j].far_last[cell.source] := cell.seq + 1;
    tx[j].far_held := tx[j].far_held + 1;
    delivered[cell.source][j] := delivered[cell.source][j] + 1;
  end;

  rule "far end frees a buffer"
    tx[j].far_held > 0
  ==>
  begin
    tx[j].far_held := tx[j].far_held - 1;
    tx[j].credit_wire := tx[j].credit_wire + 1;
  end;

  rule "output takes a far-end credit"
    tx[j].credit_wire > 0
  ==>
  begin
    tx[j].credit_wire := tx[j].credit_wire - 1;
    if tx[j].in_flight = 0 then
      error "far-end credit with nothing in flight";
    endif;
    tx[j].in_flight := tx[j].in_flight - 1;
  end;
end;

ruleset j: output_t; v: limit_t do
  rule "credit limit written"
    limit_writes_left > 0 & tx[j].limit != v
  ==>
  begin
    limit_writes_left := limit_writes_left - 1;
    tx[j].limit := v;
  end;
end;

rule "drained"
  done()
==>
begin
end;

-- PROPERTIES

invariant "credits add up on an enabled link"
  forall i: input_t do
    rx[i].enabled ->
      held(i) + rx[i].pending + im[i].credit_wire + im[i].credits + im[i].wire_count = BUFFERS
  endforall;

invariant "no credits held across a link reset"
  forall i: input_t do
    !rx[i].enabled -> (im[i].credits = 0 & rx[i].pending = 0)
  endforall;

invariant "a buffer has one owner"
  forall i: input_t do
    forall b: buffer_t do
      (rx[i].buffers[b].state = QUEUED -> placed(i, b) = 1)
      & (rx[i].buffers[b].state != QUEUED -> placed(i, b) = 0)
    endforall
  endforall;

invariant "in-flight count covers every cell toward the far end"
  forall j: output_t do
    tx[j].in_flight = to_output(j) & tx[j].far_held + tx[j].wire_count <= FAR_SLOTS
  endforall;

invariant "no cell lost or repeated"
  forall i: input_t do
    forall j: output_t do
      delivered[i][j] + dropped[i][j] <= im[i].next_seq[j]
    endforall
  endforall;

liveness "every state can drain"
  done();
