-- Rotondo-HQS doorbell, table, pick and map engine pipeline, cycle by cycle

const
  NUM_QUEUES: 2;
  NUM_SLOTS: 2;
  NUM_BANKS: 2;
  NUM_BUSES: 2;
  FIFO_DEPTH: 4;

  -- Indices are 3 bits here instead of 32, and a ring holds three packets, so
  -- every live pair of indices of one queue stays within the modulo compare.
  INDEX_RANGE: 8;
  RING_SIZE: 3;

  -- grants in flight reach 2, so a report of 3 already means "eligible"
  REPORT_LIMIT: 3;

type
  queue_t: 0..NUM_QUEUES - 1;
  slot_t: scalarset(NUM_SLOTS);
  queue_choice_t: 0..NUM_QUEUES;
  bank_t: 0..NUM_BANKS - 1;
  bus_t: 0..NUM_BUSES - 1;
  index_t: 0..INDEX_RANGE - 1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_position_t: 0..FIFO_DEPTH - 1;
  report_t: 0..REPORT_LIMIT;
  grant_count_t: 0..2;
  request_count_t: 0..RING_SIZE;
  request_position_t: 0..RING_SIZE - 1;

  slot_state_t: enum { SLOT_FREE, SLOT_LOADING, SLOT_ACTIVE };
  access_t: enum { ACCESS_NONE, ACCESS_DOORBELL, ACCESS_ENGINE };
  engine_state_t: enum { ENGINE_IDLE, MAP_FETCH, MAP_READ, MAP_WRITE,
                         SAVE_STOP, SAVE_CLEAR_READ, SAVE_CLEAR_WRITE, SAVE_DRAIN,
                         SAVE_RETURNS, SAVE_MERGE_READ, SAVE_MERGE_WRITE };

  doorbell_t: record
    valid: boolean;
    queue: queue_t;
    write: index_t;
  end;

  fifo_entry_t: record
    queue: queue_t;
    write: index_t;
  end;

  sram_access_t: record
    access: access_t;
    queue: queue_t;
    write: index_t;
  end;

  update_t: record
    valid: boolean;
    slot: slot_t;
    queue: queue_t;
    write: index_t;
  end;

  bank_record_t: record
    count: fifo_count_t;
    fifo: array [fifo_position_t] of fifo_entry_t;
    sram: sram_access_t;
    result: update_t;
  end;

  table_word_t: record
    mapped: boolean;
    slot: slot_t;
    write: index_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    stop: boolean;
    queue: queue_t;
    write: index_t;
    dispatch: index_t;
    read: index_t;
  end;

  report_record_t: record
    running: boolean;
    stopped: boolean;
    pending: report_t;
  end;

  grant_t: record
    valid: boolean;
    slot: slot_t;
  end;

  request_t: record
    slot: slot_t;
    dispatch: index_t;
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

  bank_of: array [queue_t] of bank_t;

  -- intake
  db_ready: boolean;
  port: doorbell_t;

  -- banks, table, buses and the slot regions' copies of the buses
  banks: array [bank_t] of bank_record_t;
  table: array [queue_t] of table_word_t;
  unmapped_work: array [queue_t] of boolean;
  buses: array [bus_t] of update_t;
  relays: array [bus_t] of update_t;

  -- slots and pick
  slots: array [slot_t] of slot_record_t;
  reports: array [slot_t] of report_record_t;
  flags: array [slot_t] of report_record_t;
  grant: grant_t;
  previous_grant: grant_t;
  last_granted: slot_t;
  stop_ack: array [slot_t] of boolean;

  -- dispatcher, in order per queue
  request_count: array [queue_t] of request_count_t;
  requests: array [queue_t] of array [request_position_t] of request_t;

  engine: engine_t;
  memory: array [queue_t] of index_t;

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

function fifo_holds(q: queue_t): boolean;
begin
  return exists i: fifo_position_t do
    i < banks[bank_of[q]].count & banks[bank_of[q]].fifo[i].queue = q
  endexists;
end;

function drained(q: queue_t): boolean;
begin
  return !fifo_holds(q)
    & !(banks[bank_of[q]].result.valid & banks[bank_of[q]].result.queue = q)
    & forall k: bus_t do !(buses[k].valid & buses[k].queue = q) endforall
    & forall k: bus_t do !(relays[k].valid & relays[k].queue = q) endforall;
end;

function doorbells_in_flight(q: queue_t): boolean;
begin
  return !drained(q)
    | (port.valid & port.queue = q)
    | (banks[bank_of[q]].sram.access = ACCESS_DOORBELL & banks[bank_of[q]].sram.queue = q);
end;

function engine_reading(state: engine_state_t): boolean;
begin
  return state = MAP_READ | state = SAVE_CLEAR_READ | state = SAVE_MERGE_READ;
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
  if port.valid & port.queue = q then
    port.write := shifted(port.write, offset);
  endif;
  for b: bank_t do
    for i: fifo_position_t do
      if i < banks[b].count & banks[b].fifo[i].queue = q then
        banks[b].fifo[i].write := shifted(banks[b].fifo[i].write, offset);
      endif;
    endfor;
    if banks[b].sram.access = ACCESS_DOORBELL & banks[b].sram.queue = q then
      banks[b].sram.write := shifted(banks[b].sram.write, offset);
    endif;
    if banks[b].result.valid & banks[b].result.queue = q then
      banks[b].result.write := shifted(banks[b].result.write, offset);
    endif;
  endfor;
  for k: bus_t do
    if buses[k].valid & buses[k].queue = q then
      buses[k].write := shifted(buses[k].write, offset);
    endif;
    if relays[k].valid & relays[k].queue = q then
      relays[k].write := shifted(relays[k].write, offset);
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
  for i: request_position_t do
    if i < request_count[q] then
      requests[q][i].dispatch := shifted(requests[q][i].dispatch, offset);
    endif;
  endfor;
end;

-- idle fields
procedure clear_update(var update: update_t);
begin
  update.valid := false;
  undefine update.slot;
  undefine update.queue;
  undefine update.write;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := SLOT_FREE;
  slots[s].stop := false;
  undefine slots[s].queue;
  undefine slots[s].write;
  undefine slots[s].dispatch;
  undefine slots[s].read;
end;

procedure idle_engine();
begin
  engine.state := ENGINE_IDLE;
  undefine engine.queue;
  undefine engine.slot;
end;

procedure reset_core();
begin
  for q: queue_t do
    host_write[q] := 0;
    returned[q] := 0;
    next_dispatch[q] := 0;
    table[q].mapped := false;
    undefine table[q].slot;
    table[q].write := 0;
    unmapped_work[q] := false;
    memory[q] := 0;
    request_count[q] := 0;
    undefine requests[q];
  endfor;
  db_ready := true;
  port.valid := false;
  undefine port.queue;
  undefine port.write;
  for b: bank_t do
    banks[b].count := 0;
    undefine banks[b].fifo;
    banks[b].sram.access := ACCESS_NONE;
    undefine banks[b].sram.queue;
    undefine banks[b].sram.write;
    clear_update(banks[b].result);
  endfor;
  for k: bus_t do
    clear_update(buses[k]);
    clear_update(relays[k]);
  endfor;
  for s: slot_t do
    clear_slot(s);
    reports[s].running := false;
    reports[s].stopped := false;
    reports[s].pending := 0;
    flags[s] := reports[s];
    stop_ack[s] := false;
  endfor;
  grant.valid := false;
  undefine grant.slot;
  previous_grant.valid := false;
  undefine previous_grant.slot;
  undefine last_granted;
  idle_engine();
end;

-- slot reports, registered beside the slot
procedure update_reports();
var pending: index_t;
begin
  for s: slot_t do
    if slots[s].state = SLOT_ACTIVE then
      pending := distance(slots[s].write, slots[s].dispatch);
      if pending > REPORT_LIMIT then
        pending := REPORT_LIMIT;
      endif;
      reports[s].running := !slots[s].stop;
      reports[s].stopped := slots[s].stop;
      reports[s].pending := pending;
    else
      reports[s].running := false;
      reports[s].stopped := false;
      reports[s].pending := 0;
    endif;
  endfor;
end;

-- one clock edge
procedure clock(ring_choice: queue_choice_t; return_choice: queue_choice_t; fetch_done: boolean);
var pre_port: doorbell_t;
var pre_banks: array [bank_t] of bank_record_t;
var pre_table: array [queue_t] of table_word_t;
var pre_buses: array [bus_t] of update_t;
var pre_relays: array [bus_t] of update_t;
var pre_slots: array [slot_t] of slot_record_t;
var pre_flags: array [slot_t] of report_record_t;
var pre_grant: grant_t;
var pre_previous_grant: grant_t;
var pre_stop_ack: array [slot_t] of boolean;
var pre_engine: engine_t;
var pre_db_ready: boolean;
var touched: array [slot_t] of boolean;
var count: array [slot_t] of grant_count_t;
var eligible: array [slot_t] of boolean;
var chosen: grant_t;
var writeback: array [bank_t] of boolean;
var engine_write: array [bank_t] of boolean;
var engine_read: array [bank_t] of boolean;
var fresh: array [bank_t] of update_t;
var bus_used: 0..NUM_BUSES;
var port_taken: boolean;
var q: queue_t;
var s: slot_t;
var b: bank_t;
var request: request_t;
begin
  pre_port := port;
  pre_banks := banks;
  pre_table := table;
  pre_buses := buses;
  pre_relays := relays;
  pre_slots := slots;
  pre_flags := flags;
  pre_grant := grant;
  pre_previous_grant := previous_grant;
  pre_stop_ack := stop_ack;
  pre_engine := engine;
  pre_db_ready := db_ready;
  for t: slot_t do
    touched[t] := false;
  endfor;

  -- dispatcher returns the oldest request of one queue to its slot
  if return_choice > 0 then
    q := return_choice - 1;
    request := requests[q][0];
    for i: request_position_t do
      if i + 1 < request_count[q] then
        requests[q][i] := requests[q][i + 1];
      else
        undefine requests[q][i];
      endif;
    endfor;
    request_count[q] := request_count[q] - 1;
    s := request.slot;
    touched[s] := true;
    assert pre_slots[s].state = SLOT_ACTIVE & pre_slots[s].queue = q "return finds no slot";
    assert pre_slots[s].read = request.dispatch "return out of order";
    slots[s].read := increment(request.dispatch);
    returned[q] := slots[s].read;
  endif;

  -- slot takes the grant issued last cycle
  if pre_grant.valid then
    s := pre_grant.slot;
    touched[s] := true;
    assert pre_slots[s].state = SLOT_ACTIVE "grant reaches a slot without a queue";
    q := pre_slots[s].queue;
    assert pre_slots[s].dispatch != pre_slots[s].write "grant past the write index";
    assert pre_slots[s].dispatch = next_dispatch[q] "packet dispatched twice or skipped";
    assert distance(host_write[q], pre_slots[s].dispatch) >= 1
           & distance(host_write[q], pre_slots[s].dispatch) <= RING_SIZE "packet dispatched before its doorbell";
    assert request_count[q] < RING_SIZE "dispatcher overflow";
    requests[q][request_count[q]].slot := s;
    requests[q][request_count[q]].dispatch := pre_slots[s].dispatch;
    request_count[q] := request_count[q] + 1;
    slots[s].dispatch := increment(pre_slots[s].dispatch);
    next_dispatch[q] := increment(next_dispatch[q]);
  endif;

  -- slots take their region's copy of the update buses, which copies the
  -- buses on every edge
  for k: bus_t do
    if pre_relays[k].valid then
      s := pre_relays[k].slot;
      touched[s] := true;
      assert pre_slots[s].state = SLOT_ACTIVE & pre_slots[s].queue = pre_relays[k].queue
             "update reaches a slot that does not hold its queue";
      slots[s].write := later_of(slots[s].write, pre_relays[k].write);
    endif;
  endfor;
  relays := pre_buses;

  -- pick: flags and grants are each one cycle away from the slots
  for t: slot_t do
    count[t] := 0;
    if pre_grant.valid & pre_grant.slot = t then
      count[t] := count[t] + 1;
    endif;
    if pre_previous_grant.valid & pre_previous_grant.slot = t then
      count[t] := count[t] + 1;
    endif;
    eligible[t] := pre_flags[t].running & pre_flags[t].pending > count[t];
    stop_ack[t] := pre_flags[t].stopped & count[t] = 0;
  endfor;
  chosen.valid := false;
  undefine chosen.slot;
  for t: slot_t do
    if eligible[t] then
      if !chosen.valid | isundefined(last_granted) then
        chosen.valid := true;
        chosen.slot := t;
      elsif chosen.slot = last_granted then
        chosen.slot := t;
      endif;
    endif;
  endfor;
  previous_grant := pre_grant;
  grant := chosen;
  if chosen.valid then
    last_granted := chosen.slot;
  endif;
  flags := reports;

  -- bank ports: a write-back or the engine's write follows its own read
  for c: bank_t do
    writeback[c] := pre_banks[c].sram.access = ACCESS_DOORBELL
                    & !pre_table[pre_banks[c].sram.queue].mapped;
    engine_write[c] := pre_banks[c].sram.access = ACCESS_ENGINE;
    engine_read[c] := !writeback[c] & !engine_write[c] & engine_reading(pre_engine.state)
                      & bank_of[pre_engine.queue] = c;
    clear_update(fresh[c]);
    if pre_banks[c].sram.access = ACCESS_DOORBELL & pre_table[pre_banks[c].sram.queue].mapped then
      fresh[c].valid := true;
      fresh[c].slot := pre_table[pre_banks[c].sram.queue].slot;
      fresh[c].queue := pre_banks[c].sram.queue;
      fresh[c].write := pre_banks[c].sram.write;
    endif;
    if writeback[c] then
      q := pre_banks[c].sram.queue;
      table[q].write := pre_banks[c].sram.write;
      unmapped_work[q] := true;
    endif;
  endfor;

  -- update buses, oldest first
  bus_used := 0;
  for k: bus_t do
    clear_update(buses[k]);
  endfor;
  for c: bank_t do
    if pre_banks[c].result.valid & bus_used < NUM_BUSES then
      buses[bus_used] := pre_banks[c].result;
      bus_used := bus_used + 1;
      clear_update(banks[c].result);
    endif;
  endfor;
  for c: bank_t do
    if fresh[c].valid then
      if bus_used < NUM_BUSES then
        buses[bus_used] := fresh[c];
        bus_used := bus_used + 1;
      else
        assert !banks[c].result.valid "bank result register overflow";
        banks[c].result := fresh[c];
      endif;
    endif;
  endfor;

  -- bank reads: engine first, then the FIFO head, then the port register
  -- when the FIFO is empty
  port_taken := false;
  for c: bank_t do
    banks[c].sram.access := ACCESS_NONE;
    undefine banks[c].sram.queue;
    undefine banks[c].sram.write;
    if engine_read[c] then
      banks[c].sram.access := ACCESS_ENGINE;
      banks[c].sram.queue := pre_engine.queue;
    elsif !writeback[c] & !engine_write[c] & !banks[c].result.valid then
      if pre_banks[c].count > 0 then
        banks[c].sram.access := ACCESS_DOORBELL;
        banks[c].sram.queue := pre_banks[c].fifo[0].queue;
        banks[c].sram.write := pre_banks[c].fifo[0].write;
        for i: fifo_position_t do
          if i + 1 < pre_banks[c].count then
            banks[c].fifo[i] := pre_banks[c].fifo[i + 1];
          else
            undefine banks[c].fifo[i];
          endif;
        endfor;
        banks[c].count := pre_banks[c].count - 1;
      elsif pre_port.valid & bank_of[pre_port.queue] = c then
        banks[c].sram.access := ACCESS_DOORBELL;
        banks[c].sram.queue := pre_port.queue;
        banks[c].sram.write := pre_port.write;
        port_taken := true;
      endif;
    endif;

    -- The port register merges with the tail left after this edge's read,
    -- because a tail read on this edge has already gone with its index.
    if pre_port.valid & bank_of[pre_port.queue] = c & !port_taken then
      if banks[c].count > 0
         & banks[c].fifo[banks[c].count - 1].queue = pre_port.queue then
        banks[c].fifo[banks[c].count - 1].write := pre_port.write;
      else
        assert banks[c].count < FIFO_DEPTH "doorbell FIFO overflow";
        banks[c].fifo[banks[c].count].queue := pre_port.queue;
        banks[c].fifo[banks[c].count].write := pre_port.write;
        banks[c].count := banks[c].count + 1;
      endif;
      port_taken := true;
    endif;
  endfor;

  -- host doorbell into the port register
  port.valid := false;
  undefine port.queue;
  undefine port.write;
  if ring_choice > 0 then
    q := ring_choice - 1;
    assert pre_db_ready "doorbell while not ready";
    host_write[q] := increment(host_write[q]);
    port.valid := true;
    port.queue := q;
    port.write := host_write[q];
  endif;

  -- db_ready leaves room for the doorbell in the port register and one more
  db_ready := true;
  for c: bank_t do
    if port.valid & bank_of[port.queue] = c then
      if banks[c].count + 1 > FIFO_DEPTH - 1 then
        db_ready := false;
      endif;
    elsif banks[c].count > FIFO_DEPTH - 1 then
      db_ready := false;
    endif;
  endfor;

  -- map engine
  if pre_engine.state != ENGINE_IDLE then
    q := pre_engine.queue;
    s := pre_engine.slot;
    b := bank_of[q];
  endif;
  switch pre_engine.state
  case ENGINE_IDLE:

  case MAP_FETCH:
    if fetch_done then
      slots[s].read := memory[q];
      slots[s].dispatch := memory[q];
      engine.state := MAP_READ;
    endif;

  case MAP_READ, SAVE_CLEAR_READ, SAVE_MERGE_READ:
    if engine_read[b] then
      if pre_engine.state = MAP_READ then
        engine.state := MAP_WRITE;
      elsif pre_engine.state = SAVE_CLEAR_READ then
        engine.state := SAVE_CLEAR_WRITE;
      else
        engine.state := SAVE_MERGE_WRITE;
      endif;
    endif;

  case MAP_WRITE:
    assert engine_write[b] "engine write without its read";
    table[q].mapped := true;
    table[q].slot := s;
    unmapped_work[q] := false;
    slots[s].write := pre_table[q].write;
    slots[s].state := SLOT_ACTIVE;
    -- unused until the save
    undefine table[q].write;
    undefine memory[q];
    idle_engine();

  case SAVE_STOP:
    if pre_stop_ack[s] then
      engine.state := SAVE_CLEAR_READ;
    endif;

  case SAVE_CLEAR_WRITE:
    -- Refresh the write index too, because the word has not followed the
    -- doorbells while the queue was mapped.
    assert engine_write[b] "engine write without its read";
    table[q].mapped := false;
    undefine table[q].slot;
    table[q].write := pre_slots[s].write;
    engine.state := SAVE_DRAIN;

  case SAVE_DRAIN:
    if !(exists i: fifo_position_t do
           i < pre_banks[b].count & pre_banks[b].fifo[i].queue = q endexists)
       & !(pre_banks[b].result.valid & pre_banks[b].result.queue = q)
       & forall k: bus_t do !(pre_buses[k].valid & pre_buses[k].queue = q) endforall
       & forall k: bus_t do !(pre_relays[k].valid & pre_relays[k].queue = q) endforall then
      engine.state := SAVE_RETURNS;
    endif;

  case SAVE_RETURNS:
    if pre_slots[s].read = pre_slots[s].dispatch then
      engine.state := SAVE_MERGE_READ;
    endif;

  case SAVE_MERGE_WRITE:
    assert engine_write[b] "engine write without its read";
    assert !touched[s] "slot freed while a grant, update or return reaches it";
    -- a queue saved with packets left is unmapped work as well
    table[q].write := later_of(pre_table[q].write, pre_slots[s].write);
    if table[q].write != pre_slots[s].read then
      unmapped_work[q] := true;
    endif;
    memory[q] := pre_slots[s].read;
    clear_slot(s);
    idle_engine();
  endswitch;

  if return_choice > 0 then
    rebase(return_choice - 1);
  endif;
end;

-- the hash puts the second queue in the first queue's bank or in the other
ruleset split: boolean do
  startstate "reset"
  begin
    bank_of[0] := 0;
    bank_of[1] := split ? 1 : 0;
    reset_core();
    quiet := false;
  end;
endruleset;

-- environment inputs for one edge
-- Queue 1 keeps at most two packets outstanding, which holds the state
-- space to the time limit; queue 0 keeps the full ring.
function ring_limit(q: queue_t): index_t;
begin
  if q = 0 then
    return RING_SIZE;
  endif;
  return RING_SIZE - 1;
end;

function may_ring(ring_choice: queue_choice_t): boolean;
begin
  return ring_choice = 0
    | (!quiet & db_ready
       & distance(host_write[ring_choice - 1], returned[ring_choice - 1]) < ring_limit(ring_choice - 1));
end;

function may_return(return_choice: queue_choice_t): boolean;
begin
  return return_choice = 0 | request_count[return_choice - 1] > 0;
end;

ruleset ring_choice: queue_choice_t; return_choice: queue_choice_t; fetch_done: boolean do
  rule "clock"
    may_ring(ring_choice) & may_return(return_choice)
    & (!fetch_done | engine.state = MAP_FETCH)
  ==>
  begin
    clock(ring_choice, return_choice, fetch_done);
    update_reports();
  end;

  -- The engine maps a queue with unmapped work, and unmaps or preempts any
  -- running slot, whenever it is idle.
  ruleset map_queue: queue_t; map_slot: slot_t do
    rule "clock, engine starts map"
      may_ring(ring_choice) & may_return(return_choice) & !fetch_done
      & engine.state = ENGINE_IDLE & slots[map_slot].state = SLOT_FREE
      & unmapped_work[map_queue] & !queue_in_slot(map_queue) & !table[map_queue].mapped
    ==>
    begin
      clock(ring_choice, return_choice, fetch_done);
      slots[map_slot].state := SLOT_LOADING;
      slots[map_slot].queue := map_queue;
      engine.state := MAP_FETCH;
      engine.queue := map_queue;
      engine.slot := map_slot;
      update_reports();
    end;
  endruleset;

  ruleset save_slot: slot_t do
    rule "clock, engine starts save"
      may_ring(ring_choice) & may_return(return_choice) & !fetch_done
      & engine.state = ENGINE_IDLE & slots[save_slot].state = SLOT_ACTIVE
    ==>
    begin
      clock(ring_choice, return_choice, fetch_done);
      slots[save_slot].stop := true;
      engine.state := SAVE_STOP;
      engine.queue := slots[save_slot].queue;
      engine.slot := save_slot;
      update_reports();
    end;
  endruleset;
endruleset;

-- the host stops ringing for good, so work must drain
rule "host goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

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
    | table[q].write = memory[q] | unmapped_work[q]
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
