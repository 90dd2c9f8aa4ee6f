-- Doorbell, map, unmap and return messages of Rotondo-HQS

const
  NUM_QUEUES: 2;
  NUM_SLOTS: 2;

  -- Indices are 3 bits here instead of 32, and a ring holds three packets, so
  -- every live pair of indices of one queue stays within the modulo compare.
  INDEX_RANGE: 8;
  RING_SIZE: 3;

type
  queue_t: scalarset(NUM_QUEUES);
  slot_t: scalarset(NUM_SLOTS);
  index_t: 0..INDEX_RANGE - 1;
  count_t: 0..RING_SIZE;
  position_t: 0..RING_SIZE - 1;
  request_count_t: 0..2 * RING_SIZE;
  request_position_t: 0..2 * RING_SIZE - 1;

  slot_state_t: enum { SLOT_FREE, SLOT_LOADING, SLOT_ACTIVE };
  pick_stop_t: enum { STOP_NONE, STOP_SEEN, STOP_ACKED };
  engine_state_t: enum { ENGINE_IDLE, MAP_FETCH, MAP_TABLE, SAVE_STOP, SAVE_CLEAR,
                         SAVE_DRAIN, SAVE_RETURNS, SAVE_MERGE };
  table_op_t: enum { TABLE_MAP, TABLE_CLEAR, TABLE_MERGE };

  table_word_t: record
    mapped: boolean;
    slot: slot_t;
    write: index_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    queue: queue_t;
    write: index_t;
    dispatch: index_t;
    read: index_t;
    stop: boolean;
  end;

  update_t: record
    slot: slot_t;
    write: index_t;
  end;

  request_t: record
    old_epoch: boolean;
    slot: slot_t;
    dispatch: index_t;
  end;

  slot_message_t: record
    valid: boolean;
    slot: slot_t;
  end;

  table_request_t: record
    valid: boolean;
    op: table_op_t;
    queue: queue_t;
    slot: slot_t;
    write: index_t;
    read: index_t;
  end;

  save_write_t: record
    valid: boolean;
    read: index_t;
  end;

  engine_t: record
    state: engine_state_t;
    queue: queue_t;
    slot: slot_t;
  end;

var
  -- host rings and what it has seen come back
  host_write: array [queue_t] of index_t;
  returned: array [queue_t] of index_t;
  next_dispatch: array [queue_t] of index_t;
  quiet: boolean;

  -- each queue sits in its own bank here, so its doorbells keep their order
  doorbell_count: array [queue_t] of count_t;
  doorbell_fifo: array [queue_t] of array [position_t] of index_t;

  table: array [queue_t] of table_word_t;
  unmapped_work: array [queue_t] of boolean;

  update_count: array [queue_t] of count_t;
  update_fifo: array [queue_t] of array [position_t] of update_t;

  slots: array [slot_t] of slot_record_t;

  grants_in_flight: array [slot_t] of count_t;
  pick_stop: array [slot_t] of pick_stop_t;
  stop_message: slot_message_t;
  ack_message: slot_message_t;

  -- dispatcher, in order per queue, with requests from before the last core
  -- reset marked old
  request_count: array [queue_t] of request_count_t;
  request_fifo: array [queue_t] of array [request_position_t] of request_t;

  engine: engine_t;
  table_request: table_request_t;
  table_response: boolean;
  fetch_valid: boolean;
  memory: array [queue_t] of index_t;
  save_write: array [queue_t] of save_write_t;

-- index arithmetic
function distance(later_index: index_t; earlier_index: index_t): index_t;
begin
  return (later_index + INDEX_RANGE - earlier_index) % INDEX_RANGE;
end;

function increment(index: index_t): index_t;
begin
  return (index + 1) % INDEX_RANGE;
end;

function is_later(first: index_t; second: index_t): boolean;
var difference: index_t;
begin
  difference := distance(first, second);
  return difference >= 1 & difference < INDEX_RANGE / 2;
end;

function later_of(kept: index_t; incoming: index_t): index_t;
begin
  if is_later(incoming, kept) then
    return incoming;
  endif;
  return kept;
end;

-- queries
function queue_in_slot(q: queue_t): boolean;
begin
  return exists s: slot_t do slots[s].state != SLOT_FREE & slots[s].queue = q endexists;
end;

function active_slot_of(q: queue_t): boolean;
begin
  return exists s: slot_t do slots[s].state = SLOT_ACTIVE & slots[s].queue = q endexists;
end;

function doorbells_in_flight(q: queue_t): boolean;
begin
  return doorbell_count[q] > 0 | update_count[q] > 0;
end;

function saved_read(q: queue_t): index_t;
begin
  if save_write[q].valid then
    return save_write[q].read;
  endif;
  return memory[q];
end;

-- Every step is unchanged by adding one constant to all indices of a queue,
-- so each state is stored with the queue's returned index moved to zero.
function shifted(index: index_t; offset: index_t): index_t;
begin
  return (index + INDEX_RANGE - offset) % INDEX_RANGE;
end;

procedure rebase(q: queue_t);
var offset: index_t;
begin
  offset := returned[q];
  host_write[q] := shifted(host_write[q], offset);
  returned[q] := 0;
  next_dispatch[q] := shifted(next_dispatch[q], offset);
  if !isundefined(table[q].write) then
    table[q].write := shifted(table[q].write, offset);
  endif;
  if !isundefined(memory[q]) then
    memory[q] := shifted(memory[q], offset);
  endif;
  if save_write[q].valid then
    save_write[q].read := shifted(save_write[q].read, offset);
  endif;
  for i: position_t do
    if i < doorbell_count[q] then
      doorbell_fifo[q][i] := shifted(doorbell_fifo[q][i], offset);
    endif;
    if i < update_count[q] then
      update_fifo[q][i].write := shifted(update_fifo[q][i].write, offset);
    endif;
  endfor;
  for i: request_position_t do
    if i < request_count[q] & !request_fifo[q][i].old_epoch then
      request_fifo[q][i].dispatch := shifted(request_fifo[q][i].dispatch, offset);
    endif;
  endfor;
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].queue = q then
      if !isundefined(slots[s].write) then
        slots[s].write := shifted(slots[s].write, offset);
      endif;
      if !isundefined(slots[s].dispatch) then
        slots[s].dispatch := shifted(slots[s].dispatch, offset);
        slots[s].read := shifted(slots[s].read, offset);
      endif;
    endif;
  endfor;
  if table_request.valid & table_request.queue = q then
    if !isundefined(table_request.write) then
      table_request.write := shifted(table_request.write, offset);
    endif;
    if !isundefined(table_request.read) then
      table_request.read := shifted(table_request.read, offset);
    endif;
  endif;
end;

-- slot release
procedure free_slot(s: slot_t);
begin
  slots[s].state := SLOT_FREE;
  slots[s].stop := false;
  undefine slots[s].queue;
  undefine slots[s].write;
  undefine slots[s].dispatch;
  undefine slots[s].read;
  pick_stop[s] := STOP_NONE;
end;

procedure send_table_request(op: table_op_t; q: queue_t; s: slot_t);
begin
  assert !table_request.valid "second table request while one is open";
  table_request.valid := true;
  table_request.op := op;
  table_request.queue := q;
  table_request.slot := s;
  undefine table_request.write;
  undefine table_request.read;
end;

-- Core reset: the AXI port finishes the descriptor writes it owes before the
-- driver sets the queues up again, and requests still in the dispatcher turn
-- to the old epoch.
procedure reset_core();
begin
  for q: queue_t do
    host_write[q] := 0;
    returned[q] := 0;
    next_dispatch[q] := 0;
    doorbell_count[q] := 0;
    undefine doorbell_fifo[q];
    table[q].mapped := false;
    undefine table[q].slot;
    table[q].write := 0;
    unmapped_work[q] := false;
    update_count[q] := 0;
    undefine update_fifo[q];
    for i: request_position_t do
      if i < request_count[q] then
        request_fifo[q][i].old_epoch := true;
      endif;
    endfor;
    memory[q] := 0;
    save_write[q].valid := false;
    undefine save_write[q].read;
  endfor;
  for s: slot_t do
    free_slot(s);
    grants_in_flight[s] := 0;
  endfor;
  stop_message.valid := false;
  undefine stop_message.slot;
  ack_message.valid := false;
  undefine ack_message.slot;
  engine.state := ENGINE_IDLE;
  undefine engine.queue;
  undefine engine.slot;
  table_request.valid := false;
  undefine table_request.op;
  undefine table_request.queue;
  undefine table_request.slot;
  undefine table_request.write;
  undefine table_request.read;
  table_response := false;
  fetch_valid := false;
end;

startstate "reset"
begin
  for q: queue_t do
    request_count[q] := 0;
    undefine request_fifo[q];
  endfor;
  reset_core();
  quiet := false;
end;

-- A core reset waits here until the previous epoch's requests are answered,
-- so the 2-bit epoch never comes round to one still in the dispatcher.
rule "core reset"
  !quiet
  & forall q: queue_t do
      forall i: request_position_t do
        i >= request_count[q] | !request_fifo[q][i].old_epoch
      endforall
    endforall
==>
begin
  reset_core();
end;

-- host doorbell
ruleset q: queue_t do
  rule "host rings doorbell"
    !quiet & distance(host_write[q], returned[q]) < RING_SIZE
  ==>
  begin
    host_write[q] := increment(host_write[q]);
    assert doorbell_count[q] < RING_SIZE "doorbell intake overflow";
    doorbell_fifo[q][doorbell_count[q]] := host_write[q];
    doorbell_count[q] := doorbell_count[q] + 1;
  end;
endruleset;

-- the host stops ringing for good, so work must drain
rule "host goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- drained and quiet, the one state that may stand still
rule "quiet and drained"
  quiet & engine.state = ENGINE_IDLE
  & forall q: queue_t do returned[q] = host_write[q] & !doorbells_in_flight(q) endforall
==>
begin
end;

-- bank: doorbell at the head of the FIFO reads the table word
ruleset q: queue_t do
  rule "bank takes doorbell"
    doorbell_count[q] > 0
  ==>
  var write: index_t;
  begin
    write := doorbell_fifo[q][0];
    for i: position_t do
      if i + 1 < doorbell_count[q] then
        doorbell_fifo[q][i] := doorbell_fifo[q][i + 1];
      else
        undefine doorbell_fifo[q][i];
      endif;
    endfor;
    doorbell_count[q] := doorbell_count[q] - 1;

    if table[q].mapped then
      assert update_count[q] < RING_SIZE "update bus overflow";
      update_fifo[q][update_count[q]].slot := table[q].slot;
      update_fifo[q][update_count[q]].write := write;
      update_count[q] := update_count[q] + 1;
    else
      table[q].write := write;
      unmapped_work[q] := true;
    endif;
  end;
endruleset;

-- bank: engine access to the table word
rule "bank takes engine request"
  table_request.valid
==>
var q: queue_t;
var s: slot_t;
begin
  q := table_request.queue;
  s := table_request.slot;
  switch table_request.op
  case TABLE_MAP:
    -- The engine loads the slot's write index in the cycle that marks the
    -- word mapped, so the first update to reach the slot finds it active.
    table[q].mapped := true;
    table[q].slot := s;
    unmapped_work[q] := false;
    slots[s].write := table[q].write;
    slots[s].state := SLOT_ACTIVE;
    -- unused until the save
    undefine table[q].write;
  case TABLE_CLEAR:
    -- Refresh the write index too, because the word has not followed the
    -- doorbells while the queue was mapped.
    table[q].mapped := false;
    undefine table[q].slot;
    table[q].write := table_request.write;
  case TABLE_MERGE:
    -- a queue saved with packets left is unmapped work as well
    table[q].write := later_of(table[q].write, table_request.write);
    if table[q].write != table_request.read then
      unmapped_work[q] := true;
    endif;
  endswitch;
  table_request.valid := false;
  undefine table_request.op;
  undefine table_request.queue;
  undefine table_request.slot;
  undefine table_request.write;
  undefine table_request.read;
  assert !table_response "second table response";
  table_response := true;
end;

-- update bus to the slot
ruleset q: queue_t do
  rule "slot takes update"
    update_count[q] > 0
  ==>
  var update: update_t;
  var s: slot_t;
  begin
    update := update_fifo[q][0];
    for i: position_t do
      if i + 1 < update_count[q] then
        update_fifo[q][i] := update_fifo[q][i + 1];
      else
        undefine update_fifo[q][i];
      endif;
    endfor;
    update_count[q] := update_count[q] - 1;

    s := update.slot;
    assert slots[s].state = SLOT_ACTIVE & slots[s].queue = q "update reaches a slot that does not hold its queue";
    slots[s].write := later_of(slots[s].write, update.write);
  end;
endruleset;

-- pick
ruleset s: slot_t do
  rule "pick grants slot"
    slots[s].state = SLOT_ACTIVE & pick_stop[s] = STOP_NONE
    & distance(slots[s].write, slots[s].dispatch) > grants_in_flight[s]
  ==>
  begin
    grants_in_flight[s] := grants_in_flight[s] + 1;
  end;

  rule "slot takes grant"
    grants_in_flight[s] > 0
  ==>
  var q: queue_t;
  begin
    assert slots[s].state = SLOT_ACTIVE "grant reaches a slot without a queue";
    q := slots[s].queue;
    assert slots[s].dispatch != slots[s].write "grant past the write index";
    assert slots[s].dispatch = next_dispatch[q] "packet dispatched twice or skipped";
    assert distance(host_write[q], slots[s].dispatch) >= 1
           & distance(host_write[q], slots[s].dispatch) <= RING_SIZE "packet dispatched before its doorbell";
    grants_in_flight[s] := grants_in_flight[s] - 1;

    assert request_count[q] < 2 * RING_SIZE "dispatcher overflow";
    request_fifo[q][request_count[q]].old_epoch := false;
    request_fifo[q][request_count[q]].slot := s;
    request_fifo[q][request_count[q]].dispatch := slots[s].dispatch;
    request_count[q] := request_count[q] + 1;

    slots[s].dispatch := increment(slots[s].dispatch);
    next_dispatch[q] := increment(next_dispatch[q]);
  end;

  rule "pick acknowledges stop"
    pick_stop[s] = STOP_SEEN & grants_in_flight[s] = 0
  ==>
  begin
    assert !ack_message.valid "second stop acknowledge";
    pick_stop[s] := STOP_ACKED;
    ack_message.valid := true;
    ack_message.slot := s;
  end;
endruleset;

rule "pick takes stop"
  stop_message.valid
==>
var s: slot_t;
begin
  s := stop_message.slot;
  assert pick_stop[s] = STOP_NONE & slots[s].state = SLOT_ACTIVE & slots[s].stop "stop for a slot that is not running";
  pick_stop[s] := STOP_SEEN;
  stop_message.valid := false;
  undefine stop_message.slot;
end;

-- dispatcher returns, in order per queue
ruleset q: queue_t do
  rule "dispatcher returns"
    request_count[q] > 0
  ==>
  var request: request_t;
  var s: slot_t;
  begin
    request := request_fifo[q][0];
    for i: request_position_t do
      if i + 1 < request_count[q] then
        request_fifo[q][i] := request_fifo[q][i + 1];
      else
        undefine request_fifo[q][i];
      endif;
    endfor;
    request_count[q] := request_count[q] - 1;

    -- the slot drops a return from before the last core reset
    if !request.old_epoch then
      s := request.slot;
      assert slots[s].state = SLOT_ACTIVE & slots[s].queue = q "return finds no slot";
      assert slots[s].read != slots[s].dispatch & slots[s].read = request.dispatch "return out of order";
      slots[s].read := increment(request.dispatch);
      returned[q] := slots[s].read;
      rebase(q);
    endif;
  end;
endruleset;

-- engine: map a queue with unmapped work, once its last save is in memory
ruleset q: queue_t; s: slot_t do
  rule "engine starts map"
    engine.state = ENGINE_IDLE & slots[s].state = SLOT_FREE & unmapped_work[q]
    & !queue_in_slot(q) & !table[q].mapped & !save_write[q].valid
  ==>
  begin
    slots[s].state := SLOT_LOADING;
    slots[s].queue := q;
    engine.state := MAP_FETCH;
    engine.queue := q;
    engine.slot := s;
    fetch_valid := true;
  end;
endruleset;

rule "memory returns descriptor"
  fetch_valid
==>
var s: slot_t;
begin
  assert engine.state = MAP_FETCH "descriptor data while no fetch is open";
  s := engine.slot;
  fetch_valid := false;
  slots[s].read := memory[engine.queue];
  slots[s].dispatch := memory[engine.queue];
  -- unused until the save
  undefine memory[engine.queue];
  send_table_request(TABLE_MAP, engine.queue, s);
  engine.state := MAP_TABLE;
end;

-- engine: unmap or preempt
ruleset s: slot_t do
  rule "engine starts save"
    engine.state = ENGINE_IDLE & slots[s].state = SLOT_ACTIVE & !slots[s].stop
  ==>
  begin
    slots[s].stop := true;
    assert !stop_message.valid "second stop message";
    stop_message.valid := true;
    stop_message.slot := s;
    engine.state := SAVE_STOP;
    engine.queue := slots[s].queue;
    engine.slot := s;
  end;
endruleset;

rule "engine takes stop acknowledge"
  ack_message.valid
==>
begin
  assert engine.state = SAVE_STOP & engine.slot = ack_message.slot "unexpected stop acknowledge";
  ack_message.valid := false;
  undefine ack_message.slot;
  send_table_request(TABLE_CLEAR, engine.queue, engine.slot);
  table_request.write := slots[engine.slot].write;
  engine.state := SAVE_CLEAR;
end;

rule "engine takes table response"
  table_response
==>
begin
  table_response := false;
  switch engine.state
  case MAP_TABLE:
    engine.state := ENGINE_IDLE;
    undefine engine.queue;
    undefine engine.slot;
  case SAVE_CLEAR:
    engine.state := SAVE_DRAIN;
  case SAVE_MERGE:
    save_write[engine.queue].valid := true;
    save_write[engine.queue].read := slots[engine.slot].read;
    free_slot(engine.slot);
    engine.state := ENGINE_IDLE;
    undefine engine.queue;
    undefine engine.slot;
  else
    error "unexpected table response";
  endswitch;
end;

rule "engine sees victim drained"
  engine.state = SAVE_DRAIN & !doorbells_in_flight(engine.queue)
==>
begin
  engine.state := SAVE_RETURNS;
end;

rule "engine sees returns complete"
  engine.state = SAVE_RETURNS & slots[engine.slot].read = slots[engine.slot].dispatch
==>
begin
  send_table_request(TABLE_MERGE, engine.queue, engine.slot);
  table_request.write := slots[engine.slot].write;
  table_request.read := slots[engine.slot].read;
  engine.state := SAVE_MERGE;
end;

ruleset q: queue_t do
  rule "memory takes saved descriptor"
    save_write[q].valid
  ==>
  begin
    memory[q] := save_write[q].read;
    save_write[q].valid := false;
    undefine save_write[q].read;
  end;
endruleset;

-- properties
invariant "latest write index is in the slot or the table"
  forall q: queue_t do
    doorbells_in_flight(q)
    | (table[q].mapped
       & slots[table[q].slot].state = SLOT_ACTIVE
       & slots[table[q].slot].queue = q
       & slots[table[q].slot].write = host_write[q])
    | (!table[q].mapped & !active_slot_of(q) & table[q].write = host_write[q])
    | (!table[q].mapped & active_slot_of(q)
       & exists s: slot_t do
           slots[s].state = SLOT_ACTIVE & slots[s].queue = q
           & later_of(table[q].write, slots[s].write) = host_write[q]
         endexists)
  endforall;

invariant "unmapped work is flagged"
  forall q: queue_t do
    queue_in_slot(q) | doorbells_in_flight(q) | table[q].mapped
    | table[q].write = saved_read(q) | unmapped_work[q]
  endforall;

invariant "mapped word names a slot holding its queue"
  forall q: queue_t do
    !table[q].mapped
    | (slots[table[q].slot].state = SLOT_ACTIVE & slots[table[q].slot].queue = q)
  endforall;

liveness "work drains once the host is quiet"
  !quiet
  | (engine.state = ENGINE_IDLE
     & forall q: queue_t do returned[q] = host_write[q] endforall);
