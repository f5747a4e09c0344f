const
  INPUTS: 2;
  OUTPUTS: 2;
  BUFFERS: 3;          -- CELLS_PER_LINK
  STATUS_MAX: 5;
  HIGH_PRIORITY: 2;    -- 4 in the design, lowered so that two buffers reach it
  CELLS: 3;            -- most cells a flow
  LIMIT_0: 1;          -- OUT_CREDIT_LIMIT of output 0
  LIMIT_1: 2;          -- OUT_CREDIT_LIMIT of output 1
  SUBTRACT: true;      -- effective length is the status less the last match
  BYPASS: true;        -- a one-cell queue takes the enqueued cell as its head

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  buffer_t: 0..BUFFERS-1;
  count_t: 0..BUFFERS;
  seq_t: 0..CELLS;
  choice_t: 0..OUTPUTS;       -- an output, or OUTPUTS for none
  source_t: 0..INPUTS;        -- an input, or INPUTS for none
  owner_t: enum { FREE, QUEUED, READING };

  memory_t: record
    owner: owner_t;
    dest: output_t;
    seq: seq_t;
    next: buffer_t;
  end;

  queue_t: record
    count: count_t;
    head: buffer_t;
    tail: buffer_t;
    status: count_t;          -- registered length, saturated at STATUS_MAX
  end;

var
  phase: 0..3;

  -- queue managers and buffers
  memory: array [input_t] of array [buffer_t] of memory_t;
  queue: array [input_t] of array [output_t] of queue_t;
  sent: array [input_t] of array [output_t] of seq_t;

  -- arbiter
  decided: array [input_t] of choice_t;     -- grant and accept registers, as one
  match_valid: array [input_t] of choice_t; -- match register, one cycle at 4S+4
  qm_match: array [input_t] of choice_t;    -- queue manager copy, at 4S+5
  grant_pointer: array [output_t] of input_t;
  accept_pointer: array [input_t] of output_t;
  in_flight: array [output_t] of 0..BUFFERS * INPUTS;
  credit_return: array [output_t] of boolean;

  -- read control
  reading: array [input_t] of boolean;
  read_buffer: array [input_t] of buffer_t;

  -- far end
  far_held: array [output_t] of 0..BUFFERS * INPUTS;
  far_next: array [output_t] of array [input_t] of seq_t;
  outstanding: array [output_t] of 0..BUFFERS * INPUTS;

-- HELPERS

function limit(j: output_t): 1..2;
begin
  return (j = 0 ? LIMIT_0 : LIMIT_1);
end;

function flow_cells(i: input_t; j: output_t): seq_t;
begin
  -- both inputs load output 0, input 0 also output 1
  if j = 0 then return CELLS; endif;
  if i = 0 then return 1; endif;
  return 0;
end;

function first_free(i: input_t): 0..BUFFERS;
var b: 0..BUFFERS;
begin
  b := BUFFERS;
  for k: buffer_t do
    if b = BUFFERS & memory[i][k].owner = FREE then b := k; endif;
  endfor;
  return b;
end;

function queued(i: input_t; j: output_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: buffer_t do
    if memory[i][b].owner = QUEUED & memory[i][b].dest = j then n := n + 1; endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  return (forall i: input_t do
            !reading[i] & decided[i] = OUTPUTS & match_valid[i] = OUTPUTS & qm_match[i] = OUTPUTS
            & (forall j: output_t do sent[i][j] = flow_cells(i, j) & queue[i][j].count = 0 endforall)
          endforall)
       & (forall j: output_t do
            in_flight[j] = 0 & far_held[j] = 0 & !credit_return[j]
          endforall);
end;

-- ARBITER

procedure arbitrate(capture: array [input_t] of array [output_t] of count_t);
var effective: array [input_t] of array [output_t] of 0..BUFFERS;
    request: array [input_t] of array [output_t] of boolean;
    high: array [input_t] of array [output_t] of boolean;
    grant: array [output_t] of source_t;
    pick: choice_t;
    take: source_t;
    k: 0..INPUTS;
    i: input_t;
    j: output_t;
begin
  for a: input_t do
    for o: output_t do
      if SUBTRACT & match_valid[a] = o then
        if capture[a][o] = 0 then
          error "queue status below the match in flight";
        endif;
        effective[a][o] := capture[a][o] - 1;
      else
        effective[a][o] := capture[a][o];
      endif;
      request[a][o] := effective[a][o] >= 1 & in_flight[o] < limit(o);
      high[a][o] := effective[a][o] >= HIGH_PRIORITY;
    endfor;
    decided[a] := OUTPUTS;
  endfor;

  for iteration := 1 to 2 do
    -- grants, high priority first in the second iteration
    for o: output_t do
      grant[o] := INPUTS;
      if !(exists a: input_t do decided[a] = o endexists) then
        take := INPUTS;
        if iteration = 2 then
          for n := 0 to INPUTS - 1 do
            i := (grant_pointer[o] + n) % INPUTS;
            if take = INPUTS & decided[i] = OUTPUTS & request[i][o] & high[i][o] then take := i; endif;
          endfor;
        endif;
        for n := 0 to INPUTS - 1 do
          i := (grant_pointer[o] + n) % INPUTS;
          if take = INPUTS & decided[i] = OUTPUTS & request[i][o] then take := i; endif;
        endfor;
        grant[o] := take;
      endif;
    endfor;

    -- accepts, high priority first in both iterations
    for a: input_t do
      if decided[a] = OUTPUTS then
        pick := OUTPUTS;
        for n := 0 to OUTPUTS - 1 do
          j := (accept_pointer[a] + n) % OUTPUTS;
          if pick = OUTPUTS & grant[j] = a & high[a][j] then pick := j; endif;
        endfor;
        for n := 0 to OUTPUTS - 1 do
          j := (accept_pointer[a] + n) % OUTPUTS;
          if pick = OUTPUTS & grant[j] = a then pick := j; endif;
        endfor;
        if pick != OUTPUTS then
          decided[a] := pick;
          if iteration = 1 then
            grant_pointer[pick] := (a + 1) % INPUTS;
            accept_pointer[a] := (pick + 1) % OUTPUTS;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

startstate "after reset, links enabled"
begin
  phase := 0;
  for i: input_t do
    for b: buffer_t do
      memory[i][b].owner := FREE;
      undefine memory[i][b].dest;
      undefine memory[i][b].seq;
      undefine memory[i][b].next;
    endfor;
    for j: output_t do
      queue[i][j].count := 0;
      undefine queue[i][j].head;
      undefine queue[i][j].tail;
      queue[i][j].status := 0;
      sent[i][j] := 0;
    endfor;
    decided[i] := OUTPUTS;
    match_valid[i] := OUTPUTS;
    qm_match[i] := OUTPUTS;
    accept_pointer[i] := 0;
    reading[i] := false;
    undefine read_buffer[i];
  endfor;
  for j: output_t do
    grant_pointer[j] := 0;
    in_flight[j] := 0;
    credit_return[j] := false;
    far_held[j] := 0;
    outstanding[j] := 0;
    for i: input_t do far_next[j][i] := 0; endfor;
  endfor;
end;

-- ONE CYCLE
-- enqueue[i] is the enqueue decision of input i in this cycle (OUTPUTS for none), and
-- pulse[j] an om_credit pulse on the pins of output j.

ruleset e0: choice_t; e1: choice_t; p0: boolean; p1: boolean do
  rule "clock"
    (e0 = OUTPUTS | (sent[0][e0] < flow_cells(0, e0) & first_free(0) < BUFFERS))
    & (e1 = OUTPUTS | (sent[1][e1] < flow_cells(1, e1) & first_free(1) < BUFFERS))
    & (!p0 | far_held[0] > 0) & (!p1 | far_held[1] > 0)
  ==>
  var enqueue: array [input_t] of choice_t;
      pulse: array [output_t] of boolean;
      capture: array [input_t] of array [output_t] of count_t;
      alloc: array [input_t] of 0..BUFFERS;
      dequeued: choice_t;
      b: buffer_t;
      j: output_t;
      rise: boolean;
  begin
    enqueue[0] := e0;
    enqueue[1] := e1;
    pulse[0] := p0;
    pulse[1] := p1;

    -- the offered buffer is registered, so a buffer freed in this cycle is not offered
    for a: input_t do
      alloc[a] := first_free(a);
    endfor;

    -- far end: om_credit pulses, registered by the transmitter
    for o: output_t do
      if pulse[o] then
        far_held[o] := far_held[o] - 1;
        outstanding[o] := outstanding[o] - 1;
      endif;
    endfor;

    -- in-flight counts, seen from the next cycle
    for o: output_t do
      rise := phase = 3 & (exists a: input_t do decided[a] = o endexists);
      if credit_return[o] & in_flight[o] = 0 then
        error "om_credit with nothing in flight";
      endif;
      if rise then in_flight[o] := in_flight[o] + 1; outstanding[o] := outstanding[o] + 1; endif;
      if credit_return[o] then in_flight[o] := in_flight[o] - 1; endif;
      credit_return[o] := pulse[o];
    endfor;

    -- registered status follows the counts of this cycle
    for a: input_t do
      for o: output_t do
        capture[a][o] := queue[a][o].status;
        queue[a][o].status := (queue[a][o].count > STATUS_MAX ? STATUS_MAX : queue[a][o].count);
      endfor;
    endfor;

    for a: input_t do
      -- read control: second word at 4S+8, release and first beat out at 4S+9
      if reading[a] & (phase = 0 | phase = 2) then
        if memory[a][read_buffer[a]].owner != READING then
          error "read of a buffer that read control does not own";
        endif;
      endif;
      if reading[a] & phase = 1 then
        j := memory[a][read_buffer[a]].dest;
        if memory[a][read_buffer[a]].seq != far_next[j][a] then
          error "cell out of order within its flow";
        endif;
        far_next[j][a] := far_next[j][a] + 1;
        far_held[j] := far_held[j] + 1;
        memory[a][read_buffer[a]].owner := FREE;
        undefine memory[a][read_buffer[a]].dest;
        undefine memory[a][read_buffer[a]].seq;
        undefine memory[a][read_buffer[a]].next;
        reading[a] := false;
        undefine read_buffer[a];
      endif;

      -- dequeue at 4S+5, before the enqueue of the same cycle
      dequeued := OUTPUTS;
      if phase = 1 & qm_match[a] != OUTPUTS then
        j := qm_match[a];
        if queue[a][j].count = 0 then
          error "queue dequeued empty";
        endif;
        b := queue[a][j].head;
        if memory[a][b].owner != QUEUED | memory[a][b].dest != j then
          error "queue head does not own its buffer";
        endif;
        memory[a][b].owner := READING;
        reading[a] := true;
        read_buffer[a] := b;
        dequeued := j;
      endif;

      -- enqueue decision
      if enqueue[a] != OUTPUTS then
        j := enqueue[a];
        b := alloc[a];
        memory[a][b].owner := QUEUED;
        memory[a][b].dest := j;
        memory[a][b].seq := sent[a][j];
        undefine memory[a][b].next;
        sent[a][j] := sent[a][j] + 1;
      endif;

      -- list update
      for o: output_t do
        if dequeued = o & enqueue[a] = o then
          if queue[a][o].count = 1 then
            if BYPASS then
              queue[a][o].head := b;
            else
              queue[a][o].head := memory[a][queue[a][o].head].next;
            endif;
          else
            memory[a][queue[a][o].tail].next := b;
            queue[a][o].head := memory[a][queue[a][o].head].next;
          endif;
          queue[a][o].tail := b;
        elsif dequeued = o then
          if queue[a][o].count = 1 then
            undefine queue[a][o].head;
            undefine queue[a][o].tail;
          else
            queue[a][o].head := memory[a][queue[a][o].head].next;
          endif;
        elsif enqueue[a] = o then
          if queue[a][o].count = 0 then
            queue[a][o].head := b;
          else
            memory[a][queue[a][o].tail].next := b;
          endif;
          queue[a][o].tail := b;
        endif;
        if dequeued = o then
          queue[a][o].count := queue[a][o].count - 1;
        endif;
        if enqueue[a] = o then
          queue[a][o].count := queue[a][o].count + 1;
        endif;
      endfor;
      if dequeued != OUTPUTS & (reading[a] & !isundefined(memory[a][read_buffer[a]].next)) then
        undefine memory[a][read_buffer[a]].next;
      endif;
    endfor;

    -- match pipeline
    for a: input_t do
      if phase = 0 then
        qm_match[a] := match_valid[a];
        match_valid[a] := OUTPUTS;
      elsif phase = 1 then
        qm_match[a] := OUTPUTS;
      endif;
    endfor;
    if phase = 3 then
      for a: input_t do
        match_valid[a] := decided[a];
      endfor;
      arbitrate(capture);
    endif;

    phase := (phase + 1) % 4;
  end;
end;

-- PROPERTIES

invariant "no output over its limit"
  forall j: output_t do
    outstanding[j] <= limit(j) & outstanding[j] <= in_flight[j]
  endforall;

invariant "a buffer has one owner"
  forall i: input_t do
    forall b: buffer_t do
      (memory[i][b].owner = READING) = (reading[i] & read_buffer[i] = b)
    endforall
  endforall;

invariant "queue counts match queued buffers"
  forall i: input_t do
    forall j: output_t do
      queue[i][j].count = queued(i, j)
    endforall
  endforall;

liveness "every state can drain"
  drained();
