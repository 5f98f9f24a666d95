-- Line cache lookup pipeline C0 to C5, one rule firing per core cycle

-- One cache set of two ways. Every line maps to it, and every line's group
-- competes for one index entry, so requests collide as often as they can.

const
  REQUESTS: 4;
  LINES: 3;
  WAYS: 2;
  SLOTS: 2;
  TICKETS: 2;
  REPLAY_ENTRIES: 3;

  -- extra cycles a slot keeps matching after the cycle that follows its tag write
  DRAIN_CYCLES: 0;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  ticket_index_t: 0..TICKETS-1;
  ticket_count_t: 0..TICKETS;
  slot_count_t: 0..SLOTS;
  drain_t: 0..DRAIN_CYCLES;

  tag_word_t: record
    tag: array[way_t] of line_t;
    valid: array[way_t] of boolean;
    lru: way_t;
  end;

  -- C1 and C2 carry the words read in C0
  lookup_stage_t: record
    full: boolean;
    request: request_t;
    word: tag_word_t;
    index_hit: boolean;
  end;

  work_t: enum { WORK_NONE, WORK_HIT, WORK_RECORD, WORK_LINE };

  back_stage_t: record
    work: work_t;
    slot: slot_t;
    lru_write: boolean;
    lru_way: way_t;
  end;

  slot_state_t: enum {
    SLOT_FREE,
    RECORD_PIPE, RECORD_WAIT, INDEX_WRITE, LINE_READY,
    LINE_PIPE, LINE_WAIT, ARRIVED,
    CRITICAL_HOLD, DECODE_REST, LINE_COMPLETE,
    BANK_WRITE, TAG_WRITE, DRAIN
  };

  slot_rec_t: record
    state: slot_state_t;
    line: line_t;
    victim: way_t;
    drain: drain_t;
  end;

  ticket_kind_t: enum { TICKET_HIT, TICKET_MISS, TICKET_ERROR };

  ticket_t: record
    kind: ticket_kind_t;
    request: request_t;
    way: way_t;
    slot: slot_t;
    critical_sent: boolean;
  end;

var
  request_line: array[request_t] of line_t;
  arrived: count_t;
  next_issue: count_t;
  popped: count_t;
  resolved: count_t;
  answered: count_t;

  tag_array: tag_word_t;
  bank: array[way_t] of line_t;
  index_valid: boolean;
  index_group: line_t;

  c1: lookup_stage_t;
  c2: lookup_stage_t;
  c3: back_stage_t;
  c4: back_stage_t;
  c5: back_stage_t;

  slots: array[slot_t] of slot_rec_t;
  decode_order: array[slot_t] of slot_t;
  decode_count: slot_count_t;
  flash_queue: array[slot_t] of slot_t;
  flash_count: slot_count_t;

  tickets: array[ticket_index_t] of ticket_t;
  ticket_count: ticket_count_t;

-- helpers

procedure clear_lookup(var stage: lookup_stage_t);
begin
  undefine stage;
  stage.full := false;
end;

procedure clear_back(var stage: back_stage_t);
begin
  undefine stage;
  stage.work := WORK_NONE;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

function slot_active(s: slot_t): boolean;
begin
  return slots[s].state != SLOT_FREE;
end;

-- victim way of a slot that has chosen one and not yet been released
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

function fill_busy(): boolean;
begin
  return exists s: slot_t do
    slots[s].state = BANK_WRITE | slots[s].state = TAG_WRITE
  endexists;
end;

function slot_has_line(s: slot_t): boolean;
begin
  return slots[s].state = LINE_COMPLETE | slots[s].state = BANK_WRITE
       | slots[s].state = TAG_WRITE | slots[s].state = DRAIN;
end;

function way_usable(w: way_t): boolean;
begin
  return !way_is_pinned(w) & !way_is_victim(w);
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

procedure pop_decode();
begin
  for i: slot_t do
    if i + 1 < decode_count then
      decode_order[i] := decode_order[i + 1];
    endif;
  endfor;
  undefine decode_order[decode_count - 1];
  decode_count := decode_count - 1;
end;

procedure pop_flash();
begin
  for i: slot_t do
    if i + 1 < flash_count then
      flash_queue[i] := flash_queue[i + 1];
    endif;
  endfor;
  undefine flash_queue[flash_count - 1];
  flash_count := flash_count - 1;
end;

-- a corrupt line frees its slot at once; its ticket answers with errors
procedure corrupt_slot(s: slot_t);
begin
  for i: ticket_index_t do
    if i < ticket_count & tickets[i].kind = TICKET_MISS & tickets[i].slot = s then
      tickets[i].kind := TICKET_ERROR;
      undefine tickets[i].slot;
    endif;
  endfor;
  free_slot(s);
end;

-- release after the drain; an unserved ticket takes over (set, way) as a pin
procedure release_slot(s: slot_t);
begin
  for i: ticket_index_t do
    if i < ticket_count & tickets[i].kind = TICKET_MISS & tickets[i].slot = s then
      assert i = 0 & tickets[i].critical_sent "pin hand-over of a ticket that is not at the head";
      cover "pin hand-over" true;
      tickets[i].kind := TICKET_HIT;
      tickets[i].way := slots[s].victim;
      undefine tickets[i].slot;
    endif;
  endfor;
  free_slot(s);
end;

-- one core cycle

ruleset arrive: boolean; flash: boolean; decode: boolean; room: boolean; corrupt: boolean do
rule "cycle"
  arrive -> arrived < REQUESTS
==>
var
  stall: boolean;
  flush: boolean;
  fill_slot: slot_t;
  fill_tag_write: boolean;
  index_write: boolean;
  resolve: back_stage_t;
  hit: boolean;
  hit_way: way_t;
  victim: way_t;
  victim_found: boolean;
  new_slot: slot_t;
  slot_found: boolean;
  new_c1: lookup_stage_t;
  new_c2: lookup_stage_t;
  new_ticket: ticket_t;
  ticket_taken: boolean;
  head_slot: slot_t;
  line_issue: boolean;
  r: request_t;
begin
  -- host requests enter the crossing
  if arrive then
    arrived := arrived + 1;
  endif;

  -- tag and index array writes; each blocks lookup issue this cycle
  fill_tag_write := false;
  for s: slot_t do
    if slots[s].state = TAG_WRITE then
      fill_tag_write := true;
      fill_slot := s;
    endif;
  endfor;
  index_write := exists s: slot_t do slots[s].state = INDEX_WRITE endexists;
  stall := fill_tag_write | index_write | (c3.work = WORK_HIT & c3.lru_write);

  if fill_tag_write then
    tag_array.tag[slots[fill_slot].victim] := slots[fill_slot].line;
    tag_array.valid[slots[fill_slot].victim] := true;
    tag_array.lru := 1 - slots[fill_slot].victim;
  elsif c3.work = WORK_HIT & c3.lru_write then
    -- a hit writes the LRU bit alone; a fill in the same cycle drops it
    tag_array.lru := 1 - c3.lru_way;
  endif;

  -- C2: compare, hazard checks, victim choice, ticket
  flush := false;
  ticket_taken := false;
  undefine new_ticket;
  clear_back(resolve);
  if c2.full then
    r := c2.request;
    hit := false;
    for w: way_t do
      if c2.word.valid[w] & c2.word.tag[w] = request_line[r] then
        hit := true;
        hit_way := w;
      endif;
    endfor;

    slot_found := false;
    for s: slot_t do
      if !slot_found & slots[s].state = SLOT_FREE then
        slot_found := true;
        new_slot := s;
      endif;
    endfor;

    victim_found := false;
    if !hit then
      if !c2.word.valid[0] & way_usable(0) then
        victim := 0;
        victim_found := true;
      elsif !c2.word.valid[1] & way_usable(1) then
        victim := 1;
        victim_found := true;
      elsif way_usable(c2.word.lru) then
        victim := c2.word.lru;
        victim_found := true;
      elsif way_usable(1 - c2.word.lru) then
        victim := 1 - c2.word.lru;
        victim_found := true;
      endif;
    endif;

    if ticket_count = TICKETS | line_in_slot(request_line[r]) then
      flush := true;
    elsif hit then
      if way_is_victim(hit_way) then
        flush := true;
      endif;
    elsif !slot_found | !victim_found then
      flush := true;
    endif;

    if !flush then
      assert r = resolved "request resolved out of order";
      resolved := resolved + 1;
      ticket_taken := true;
      new_ticket.request := r;
      new_ticket.critical_sent := false;
      if hit then
        new_ticket.kind := TICKET_HIT;
        new_ticket.way := hit_way;
        resolve.work := WORK_HIT;
        resolve.lru_write := c2.word.lru = hit_way;
        resolve.lru_way := hit_way;
      else
        new_ticket.kind := TICKET_MISS;
        new_ticket.slot := new_slot;
        slots[new_slot].line := request_line[r];
        slots[new_slot].victim := victim;
        decode_order[decode_count] := new_slot;
        decode_count := decode_count + 1;
        resolve.slot := new_slot;
        if c2.index_hit then
          slots[new_slot].state := LINE_PIPE;
          resolve.work := WORK_LINE;
        else
          slots[new_slot].state := RECORD_PIPE;
          resolve.work := WORK_RECORD;
        endif;
      endif;
    endif;
  endif;

  -- C5: flash command
  if c5.work = WORK_RECORD | c5.work = WORK_LINE then
    flash_queue[flash_count] := c5.slot;
    flash_count := flash_count + 1;
    if c5.work = WORK_RECORD then
      slots[c5.slot].state := RECORD_WAIT;
    else
      slots[c5.slot].state := LINE_WAIT;
    endif;
  endif;
  c5 := c4;
  c4 := c3;
  undefine c4.lru_write;
  undefine c4.lru_way;
  if c4.work = WORK_HIT then
    clear_back(c4);
  endif;

  -- C3 takes the resolved request, or else a slot whose index record is written
  line_issue := false;
  if resolve.work = WORK_NONE then
    for s: slot_t do
      if !line_issue & slots[s].state = LINE_READY then
        line_issue := true;
        slots[s].state := LINE_PIPE;
        resolve.work := WORK_LINE;
        resolve.slot := s;
      endif;
    endfor;
  endif;
  c3 := resolve;

  -- C0 and C1, with the flush and replay
  clear_lookup(new_c1);
  if flush then
    next_issue := c2.request;
    clear_lookup(new_c2);
  else
    new_c2 := c1;
    if !stall & next_issue < arrived then
      new_c1.full := true;
      new_c1.request := next_issue;
      new_c1.word := tag_array;
      new_c1.index_hit := index_valid & index_group = request_line[next_issue];
      if next_issue = popped then
        popped := popped + 1;
      endif;
      next_issue := next_issue + 1;
    endif;
  endif;

  -- index write from the record just received
  for s: slot_t do
    if slots[s].state = INDEX_WRITE then
      index_valid := true;
      index_group := slots[s].line;
      slots[s].state := LINE_READY;
    endif;
  endfor;

  -- flash data, in command order
  if flash & flash_count > 0 then
    head_slot := flash_queue[0];
    pop_flash();
    if slots[head_slot].state = RECORD_WAIT then
      slots[head_slot].state := INDEX_WRITE;
    elsif slots[head_slot].state = LINE_WAIT then
      slots[head_slot].state := ARRIVED;
    else
      error "flash data for a slot that does not wait for it";
    endif;
  endif;

  -- fill: banks first, tag word next, then the drain
  for s: slot_t do
    switch slots[s].state
    case TAG_WRITE:
      slots[s].state := DRAIN;
      slots[s].drain := DRAIN_CYCLES;
    case DRAIN:
      if slots[s].drain = 0 then
        release_slot(s);
      else
        slots[s].drain := slots[s].drain - 1;
      endif;
    case BANK_WRITE:
      bank[slots[s].victim] := slots[s].line;
      slots[s].state := TAG_WRITE;
    endswitch;
  endfor;
  for s: slot_t do
    if slots[s].state = LINE_COMPLETE & !fill_busy() then
      slots[s].state := BANK_WRITE;
    endif;
  endfor;

  -- decoder on the oldest slot, holding before the critical token
  if decode & decode_count > 0 then
    head_slot := decode_order[0];
    switch slots[head_slot].state
    case ARRIVED:
      if corrupt then
        corrupt_slot(head_slot);
        pop_decode();
      else
        slots[head_slot].state := CRITICAL_HOLD;
      endif;
    case CRITICAL_HOLD:
      if ticket_count > 0 & tickets[0].kind = TICKET_MISS & tickets[0].slot = head_slot
         & !tickets[0].critical_sent & room then
        assert slots[head_slot].line = request_line[tickets[0].request] "critical word of another line";
        tickets[0].critical_sent := true;
        slots[head_slot].state := DECODE_REST;
      endif;
    case DECODE_REST:
      if corrupt then
        corrupt_slot(head_slot);
      else
        slots[head_slot].state := LINE_COMPLETE;
      endif;
      pop_decode();
    endswitch;
  endif;

  -- response sequencer, head ticket only
  if room & ticket_count > 0 then
    switch tickets[0].kind
    case TICKET_HIT:
      assert bank[tickets[0].way] = request_line[tickets[0].request] "hit answered with another line";
      if tickets[0].critical_sent then
        assert tickets[0].request = answered "response out of order";
        answered := answered + 1;
        pop_ticket();
      else
        tickets[0].critical_sent := true;
      endif;
    case TICKET_MISS:
      if tickets[0].critical_sent & slot_has_line(tickets[0].slot) then
        assert slots[tickets[0].slot].line = request_line[tickets[0].request] "miss answered with another line";
        assert tickets[0].request = answered "response out of order";
        answered := answered + 1;
        pop_ticket();
      endif;
    case TICKET_ERROR:
      assert tickets[0].request = answered "response out of order";
      answered := answered + 1;
      pop_ticket();
    endswitch;
  endif;

  -- the ticket taken at C2 joins the queue behind this cycle's changes
  if ticket_taken then
    tickets[ticket_count] := new_ticket;
    ticket_count := ticket_count + 1;
  endif;

  c1 := new_c1;
  c2 := new_c2;
end;
end;

-- reset state, with any tags, index entry and request lines

ruleset l0: line_t; l1: line_t; l2: line_t; l3: line_t; t0: line_t; t1: line_t;
        v0: boolean; v1: boolean; lru: way_t; index_line: line_t; iv: boolean do
startstate "reset"
begin
  request_line[0] := l0;
  request_line[1] := l1;
  request_line[2] := l2;
  request_line[3] := l3;
  arrived := 0;
  next_issue := 0;
  popped := 0;
  resolved := 0;
  answered := 0;

  undefine tag_array;
  undefine bank;
  tag_array.valid[0] := v0;
  tag_array.valid[1] := v1 & !(v0 & t0 = t1);
  tag_array.lru := lru;
  if tag_array.valid[0] then
    tag_array.tag[0] := t0;
    bank[0] := t0;
  endif;
  if tag_array.valid[1] then
    tag_array.tag[1] := t1;
    bank[1] := t1;
  endif;

  index_valid := iv;
  undefine index_group;
  if iv then
    index_group := index_line;
  endif;

  clear_lookup(c1);
  clear_lookup(c2);
  clear_back(c3);
  clear_back(c4);
  clear_back(c5);
  for s: slot_t do
    free_slot(s);
  endfor;
  undefine decode_order;
  decode_count := 0;
  undefine flash_queue;
  flash_count := 0;
  undefine tickets;
  ticket_count := 0;
end;
end;

-- ownership
invariant "one line in one way at most"
  !(tag_array.valid[0] & tag_array.valid[1] & tag_array.tag[0] = tag_array.tag[1]);

invariant "a valid tag names the line in its bank, except in a victim way"
  forall w: way_t do
    tag_array.valid[w] & !way_is_victim(w) -> bank[w] = tag_array.tag[w]
  endforall;

invariant "a pinned way is never a victim"
  forall w: way_t do !(way_is_pinned(w) & way_is_victim(w)) endforall;

invariant "replay buffer size"
  popped - resolved <= REPLAY_ENTRIES;

-- order and completion
invariant "one ticket per request"
  resolved - answered = ticket_count;

liveness "every request answered"
  answered = REQUESTS;
