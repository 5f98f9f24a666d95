-- Messages between lookup, order queue, miss slots, decoder, fill and response sequencer

-- Every message waits in its receiver's queue for any number of steps. A
-- receiver that gets a message its state does not expect stops the check.
-- The lookup resolves a request in one step and reads the slot and pin
-- tables directly, as C2 does.

const
  REQUESTS: 4;
  LINES: 3;
  WAYS: 2;
  SLOTS: 2;
  TICKETS: 2;
  LINE_BUFFERS: 1;
  QUEUE_DEPTH: 3;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  ticket_index_t: 0..TICKETS-1;
  ticket_count_t: 0..TICKETS;
  slot_count_t: 0..SLOTS;
  depth_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  buffer_count_t: 0..LINE_BUFFERS;

  message_type_t: enum {
    RECORD_DATA, LINE_DATA,
    INDEX_RECORD, TAG_WRITE,
    LINE_ARRIVED, GRANT,
    GRANT_REQUEST, CRITICAL_WORD, LINE_DONE, LINE_CORRUPT,
    FILL, DRAINED, RELEASE, RELEASE_ACK, BUFFER_FREE
  };

  message_t: record
    kind: message_type_t;
    slot: slot_t;
  end;

  queue_t: record
    entry: array[queue_index_t] of message_t;
    count: depth_t;
  end;

  unit_t: enum { TO_LOOKUP, TO_SLOTS, TO_DECODER, TO_ORDER, TO_FILL };

  slot_state_t: enum {
    SLOT_FREE, RECORD_WAIT, INDEX_PENDING, LINE_WAIT, DECODE, RELEASING
  };

  slot_rec_t: record
    state: slot_state_t;
    line: line_t;
    victim: way_t;
  end;

  decoder_phase_t: enum { DECODER_IDLE, PARSE, GRANT_WAIT, DECODE_REST };

  ticket_kind_t: enum { TICKET_HIT, TICKET_MISS, TICKET_ERROR };

  ticket_t: record
    kind: ticket_kind_t;
    request: request_t;
    way: way_t;
    slot: slot_t;
    critical_sent: boolean;
    line_done: boolean;
  end;

  command_t: record
    slot: slot_t;
    record_read: boolean;
  end;

var
  request_line: array[request_t] of line_t;
  next_request: count_t;
  answered: count_t;

  tag: array[way_t] of line_t;
  valid: array[way_t] of boolean;
  bank: array[way_t] of line_t;
  index_valid: boolean;
  index_group: line_t;

  slots: array[slot_t] of slot_rec_t;

  flash_queue: array[slot_t] of command_t;
  flash_count: slot_count_t;

  decode_order: array[slot_t] of slot_t;
  decode_count: slot_count_t;
  decoder_phase: decoder_phase_t;
  line_arrived: array[slot_t] of boolean;
  free_buffers: buffer_count_t;

  tickets: array[ticket_index_t] of ticket_t;
  ticket_count: ticket_count_t;
  grant_pending: boolean;
  grant_slot: slot_t;

  queues: array[unit_t] of queue_t;

-- queues

procedure send(target: unit_t; kind: message_type_t; s: slot_t);
begin
  assert queues[target].count < QUEUE_DEPTH "message queue overflow";
  queues[target].entry[queues[target].count].kind := kind;
  queues[target].entry[queues[target].count].slot := s;
  queues[target].count := queues[target].count + 1;
end;

procedure receive(from: unit_t);
begin
  for i: queue_index_t do
    if i + 1 < queues[from].count then
      queues[from].entry[i] := queues[from].entry[i + 1];
    endif;
  endfor;
  undefine queues[from].entry[queues[from].count - 1];
  queues[from].count := queues[from].count - 1;
end;

-- tables read by the lookup

function slot_active(s: slot_t): boolean;
begin
  return slots[s].state != SLOT_FREE;
end;

function way_is_victim(w: way_t): boolean;
begin
  return exists s: slot_t do slot_active(s) & slots[s].victim = w endexists;
end;

function way_is_pinned(w: way_t): boolean;
begin
  return exists i: ticket_index_t do
    i < ticket_count & tickets[i].kind = TICKET_HIT & tickets[i].way = w
  endexists;
end;

function line_in_slot(l: line_t): boolean;
begin
  return exists s: slot_t do slot_active(s) & slots[s].line = l endexists;
end;

function hit_way_of(l: line_t): way_t;
begin
  for w: way_t do
    if valid[w] & tag[w] = l then
      return w;
    endif;
  endfor;
  return 0;
end;

function is_hit(l: line_t): boolean;
begin
  return exists w: way_t do valid[w] & tag[w] = l endexists;
end;

function miss_ticket(s: slot_t): ticket_count_t;
begin
  for i: ticket_index_t do
    if i < ticket_count & tickets[i].kind = TICKET_MISS & tickets[i].slot = s then
      return i;
    endif;
  endfor;
  return TICKETS;
end;

procedure push_command(s: slot_t; record_read: boolean);
begin
  flash_queue[flash_count].slot := s;
  flash_queue[flash_count].record_read := record_read;
  flash_count := flash_count + 1;
end;

procedure pop_ticket();
begin
  for i: ticket_index_t do
    if i + 1 < ticket_count then
      tickets[i] := tickets[i + 1];
    endif;
  endfor;
  undefine tickets[ticket_count - 1];
  ticket_count := ticket_count - 1;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

-- lookup: one request resolved at C2, or it waits

rule "lookup hit"
  next_request < REQUESTS
  & ticket_count < TICKETS
  & !line_in_slot(request_line[next_request])
  & is_hit(request_line[next_request])
  & !way_is_victim(hit_way_of(request_line[next_request]))
==>
begin
  tickets[ticket_count].kind := TICKET_HIT;
  tickets[ticket_count].request := next_request;
  tickets[ticket_count].way := hit_way_of(request_line[next_request]);
  tickets[ticket_count].critical_sent := false;
  tickets[ticket_count].line_done := true;
  ticket_count := ticket_count + 1;
  next_request := next_request + 1;
end;

ruleset s: slot_t; v: way_t do
rule "lookup miss"
  next_request < REQUESTS
  & ticket_count < TICKETS
  & !line_in_slot(request_line[next_request])
  & !is_hit(request_line[next_request])
  & slots[s].state = SLOT_FREE
  & !way_is_pinned(v) & !way_is_victim(v)
==>
var
  l: line_t;
begin
  l := request_line[next_request];
  slots[s].line := l;
  slots[s].victim := v;
  decode_order[decode_count] := s;
  decode_count := decode_count + 1;

  tickets[ticket_count].kind := TICKET_MISS;
  tickets[ticket_count].request := next_request;
  tickets[ticket_count].slot := s;
  tickets[ticket_count].critical_sent := false;
  tickets[ticket_count].line_done := false;
  ticket_count := ticket_count + 1;
  next_request := next_request + 1;

  if index_valid & index_group = l then
    slots[s].state := LINE_WAIT;
    push_command(s, false);
  else
    slots[s].state := RECORD_WAIT;
    push_command(s, true);
  endif;
end;
end;

rule "lookup receives"
  queues[TO_LOOKUP].count > 0
==>
var
  m: message_t;
begin
  m := queues[TO_LOOKUP].entry[0];
  receive(TO_LOOKUP);
  switch m.kind
  case INDEX_RECORD:
    if slots[m.slot].state != INDEX_PENDING then
      error "lookup: index record for a slot that did not ask";
    endif;
    index_valid := true;
    index_group := slots[m.slot].line;
    push_command(m.slot, false);
  case TAG_WRITE:
    if slots[m.slot].state != DECODE then
      error "lookup: tag write for a slot that is not filling";
    endif;
    tag[slots[m.slot].victim] := slots[m.slot].line;
    valid[slots[m.slot].victim] := true;
    send(TO_SLOTS, DRAINED, m.slot);
  else
    error "lookup: unexpected message";
  endswitch;
end;

-- flash: data in command order

rule "flash returns data"
  flash_count > 0
==>
var
  c: command_t;
begin
  c := flash_queue[0];
  for i: slot_t do
    if i + 1 < flash_count then
      flash_queue[i] := flash_queue[i + 1];
    endif;
  endfor;
  undefine flash_queue[flash_count - 1];
  flash_count := flash_count - 1;
  if c.record_read then
    send(TO_SLOTS, RECORD_DATA, c.slot);
  else
    send(TO_SLOTS, LINE_DATA, c.slot);
  endif;
end;

-- miss slots

rule "slot receives"
  queues[TO_SLOTS].count > 0
==>
var
  m: message_t;
begin
  m := queues[TO_SLOTS].entry[0];
  receive(TO_SLOTS);
  switch m.kind
  case RECORD_DATA:
    if slots[m.slot].state != RECORD_WAIT then
      error "slot: index record not expected";
    endif;
    slots[m.slot].state := INDEX_PENDING;
    send(TO_LOOKUP, INDEX_RECORD, m.slot);
  case LINE_DATA:
    if slots[m.slot].state != LINE_WAIT & slots[m.slot].state != INDEX_PENDING then
      error "slot: line data not expected";
    endif;
    slots[m.slot].state := DECODE;
    send(TO_DECODER, LINE_ARRIVED, m.slot);
  case DRAINED:
    if slots[m.slot].state != DECODE then
      error "slot: drain not expected";
    endif;
    slots[m.slot].state := RELEASING;
    send(TO_ORDER, RELEASE, m.slot);
  case RELEASE_ACK:
    if slots[m.slot].state != RELEASING & slots[m.slot].state != DECODE then
      error "slot: release acknowledge not expected";
    endif;
    free_slot(m.slot);
  else
    error "slot: unexpected message";
  endswitch;
end;

-- decoder, one slot at a time in ticket order

rule "decoder starts a line"
  decoder_phase = DECODER_IDLE & decode_count > 0
  & line_arrived[decode_order[0]] & free_buffers > 0
==>
begin
  free_buffers := free_buffers - 1;
  decoder_phase := PARSE;
end;

ruleset corrupt: boolean do
rule "decoder reaches the critical token"
  decoder_phase = PARSE
==>
var
  s: slot_t;
begin
  s := decode_order[0];
  if corrupt then
    send(TO_ORDER, LINE_CORRUPT, s);
    line_arrived[s] := false;
    for i: slot_t do
      if i + 1 < decode_count then
        decode_order[i] := decode_order[i + 1];
      endif;
    endfor;
    undefine decode_order[decode_count - 1];
    decode_count := decode_count - 1;
    decoder_phase := DECODER_IDLE;
  else
    send(TO_ORDER, GRANT_REQUEST, s);
    decoder_phase := GRANT_WAIT;
  endif;
end;

rule "decoder finishes the line"
  decoder_phase = DECODE_REST
==>
var
  s: slot_t;
begin
  s := decode_order[0];
  if corrupt then
    send(TO_ORDER, LINE_CORRUPT, s);
  else
    send(TO_ORDER, LINE_DONE, s);
    send(TO_FILL, FILL, s);
  endif;
  line_arrived[s] := false;
  for i: slot_t do
    if i + 1 < decode_count then
      decode_order[i] := decode_order[i + 1];
    endif;
  endfor;
  undefine decode_order[decode_count - 1];
  decode_count := decode_count - 1;
  decoder_phase := DECODER_IDLE;
end;
end;

rule "decoder receives"
  queues[TO_DECODER].count > 0
==>
var
  m: message_t;
begin
  m := queues[TO_DECODER].entry[0];
  receive(TO_DECODER);
  switch m.kind
  case LINE_ARRIVED:
    if line_arrived[m.slot] then
      error "decoder: line arrived twice";
    endif;
    line_arrived[m.slot] := true;
  case GRANT:
    if decoder_phase != GRANT_WAIT | decode_order[0] != m.slot then
      error "decoder: grant not expected";
    endif;
    send(TO_ORDER, CRITICAL_WORD, m.slot);
    decoder_phase := DECODE_REST;
  case BUFFER_FREE:
    if free_buffers = LINE_BUFFERS then
      error "decoder: buffer freed twice";
    endif;
    free_buffers := free_buffers + 1;
  else
    error "decoder: unexpected message";
  endswitch;
end;

-- fill: banks, then the tag write through the lookup

rule "fill receives"
  queues[TO_FILL].count > 0
==>
var
  m: message_t;
begin
  m := queues[TO_FILL].entry[0];
  receive(TO_FILL);
  if m.kind != FILL | slots[m.slot].state != DECODE then
    error "fill: unexpected message";
  endif;
  bank[slots[m.slot].victim] := slots[m.slot].line;
  send(TO_LOOKUP, TAG_WRITE, m.slot);
end;

-- order queue and response sequencer

rule "order queue receives"
  queues[TO_ORDER].count > 0
==>
var
  m: message_t;
  i: ticket_count_t;
begin
  m := queues[TO_ORDER].entry[0];
  receive(TO_ORDER);
  i := miss_ticket(m.slot);
  switch m.kind
  case GRANT_REQUEST:
    if grant_pending | i = TICKETS then
      error "order queue: grant request not expected";
    endif;
    grant_pending := true;
    grant_slot := m.slot;
  case CRITICAL_WORD:
    if i != 0 | tickets[0].critical_sent then
      error "order queue: critical word not at the head";
    endif;
    assert slots[m.slot].line = request_line[tickets[0].request] "critical word of another line";
    tickets[0].critical_sent := true;
  case LINE_DONE:
    if i = TICKETS then
      error "order queue: line done without a ticket";
    endif;
    tickets[i].line_done := true;
  case LINE_CORRUPT:
    if i = TICKETS then
      error "order queue: corrupt mark without a ticket";
    endif;
    tickets[i].kind := TICKET_ERROR;
    undefine tickets[i].slot;
    send(TO_SLOTS, RELEASE_ACK, m.slot);
    send(TO_DECODER, BUFFER_FREE, m.slot);
  case RELEASE:
    -- an unserved ticket takes over (set, way) as a pin
    if i != TICKETS then
      tickets[i].kind := TICKET_HIT;
      tickets[i].way := slots[m.slot].victim;
      undefine tickets[i].slot;
    endif;
    send(TO_SLOTS, RELEASE_ACK, m.slot);
    send(TO_DECODER, BUFFER_FREE, m.slot);
  else
    error "order queue: unexpected message";
  endswitch;
end;

rule "order queue grants the head"
  grant_pending & ticket_count > 0
  & tickets[0].kind = TICKET_MISS & tickets[0].slot = grant_slot
==>
begin
  send(TO_DECODER, GRANT, grant_slot);
  grant_pending := false;
  undefine grant_slot;
end;

rule "response sequencer serves the head"
  ticket_count > 0
  & (tickets[0].kind != TICKET_MISS | (tickets[0].critical_sent & tickets[0].line_done))
==>
begin
  assert tickets[0].request = answered "response out of order";
  switch tickets[0].kind
  case TICKET_HIT:
    assert bank[tickets[0].way] = request_line[tickets[0].request] "hit answered with another line";
  case TICKET_MISS:
    assert slots[tickets[0].slot].line = request_line[tickets[0].request] "miss answered with another line";
  endswitch;
  answered := answered + 1;
  pop_ticket();
end;

-- reset, with any tags, index entry and request lines

ruleset l0: line_t; l1: line_t; l2: line_t; l3: line_t; t0: line_t; t1: line_t;
        v0: boolean; v1: boolean; index_line: line_t; iv: boolean do
startstate "reset"
begin
  request_line[0] := l0;
  request_line[1] := l1;
  request_line[2] := l2;
  request_line[3] := l3;
  next_request := 0;
  answered := 0;

  undefine tag;
  undefine bank;
  valid[0] := v0;
  valid[1] := v1 & !(v0 & t0 = t1);
  if valid[0] then
    tag[0] := t0;
    bank[0] := t0;
  endif;
  if valid[1] then
    tag[1] := t1;
    bank[1] := t1;
  endif;
  index_valid := iv;
  undefine index_group;
  if iv then
    index_group := index_line;
  endif;

  for s: slot_t do
    free_slot(s);
    line_arrived[s] := false;
  endfor;
  undefine flash_queue;
  flash_count := 0;
  undefine decode_order;
  decode_count := 0;
  decoder_phase := DECODER_IDLE;
  free_buffers := LINE_BUFFERS;
  undefine tickets;
  ticket_count := 0;
  grant_pending := false;
  undefine grant_slot;
  undefine queues;
  for u: unit_t do
    queues[u].count := 0;
  endfor;
end;
end;

invariant "one line in one way at most"
  !(valid[0] & valid[1] & tag[0] = tag[1]);

-- a released slot's own ticket pins its way until the slot is freed
invariant "a pinned way is never a victim"
  forall w: way_t do forall s: slot_t do
    !(way_is_pinned(w) & slot_active(s) & slots[s].state != RELEASING & slots[s].victim = w)
  endforall endforall;

invariant "no two tickets name one slot"
  forall i: ticket_index_t do forall j: ticket_index_t do
    i < j & j < ticket_count & tickets[i].kind = TICKET_MISS & tickets[j].kind = TICKET_MISS
    -> tickets[i].slot != tickets[j].slot
  endforall endforall;

invariant "one ticket per request"
  next_request - answered = ticket_count;

liveness "every request answered"
  answered = REQUESTS;
