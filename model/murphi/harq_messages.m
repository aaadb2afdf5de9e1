const
  DESCS: 2;
  LANES: 2;
  PAGES: 4;
  RESERVE: 2;
  QUEUE: 2;
  HELD: 2;
  VERSIONS: 2;
  BLOCKS: 2;
  MESSAGES: 2;

  -- rule left out, 0 for none: 1 ACK is held, 2 a cancel returns no reservation,
  -- 3 free into an empty list, 4 lane looks up its queue at every attempt,
  -- 5 retransmission comes on the prepared lane, 6 PREPARE leaves the station before
  -- its block, 7 PREPARE only after delivery, 8 cancel while waiting, 9 cancel from ACK,
  -- 10 ACK drops a held PREPARE, 11 cancel waits for an outstanding ACQUIRE, 12 as 10 with
  -- a second cancel when the held ACK is served, 13 NACK is served on arrival, 14 credits at
  -- the port, 15 PREPAREs for one lane keep their order, 16 a late PREPARE is dropped, 17 a late
  -- PREPARE is dropped for a block in write-back, 18 a block releases only after a PREPARE for its
  -- descriptor has reached the lane, 19 a block queued behind a cancelled entry waits for its own
  -- entry, 20 a new-data block cancels its prepared descriptor instead of taking its acquisition
  FAULT: 0;

type
  desc_t: scalarset(DESCS);
  lane_t: scalarset(LANES);
  page_t: scalarset(PAGES);
  count_t: 0..PAGES;
  used_t: 0..RESERVE;
  version_t: 0..VERSIONS;
  seq_t: 0..2;
  queue_index_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;
  held_index_t: 0..HELD - 1;
  held_count_t: 0..HELD;

  state_t: enum { EMPTY, STORED };
  kind_t: enum { ACK, NACK, PREPARE, VOID };
  action_t: enum { DO_STORE, DO_KEEP, DO_CLEAR };
  entry_state_t: enum { WAITING, ASKING, WALKING, READY, ABANDONED, DRAINING };
  front_state_t: enum { F_IDLE, F_ACQUIRE, F_PREPARED, F_COMBINE };
  back_state_t: enum { B_IDLE, B_WRITE };

  descriptor_t: record
    state: state_t;
    head: page_t;
    tail: page_t;
  end;

  link_t: record
    next: page_t;
    pages: used_t;
  end;

  data_t: record
    desc: desc_t;
    version: version_t;
  end;

  message_t: record
    kind: kind_t;
    desc: desc_t;
    lane: lane_t;
    seq: seq_t;
  end;

  entry_t: record
    desc: desc_t;
    state: entry_state_t;
    page: page_t;
    tail: page_t;
    version: version_t;
  end;

  front_t: record
    state: front_state_t;
    desc: desc_t;
    fresh: boolean;
    reserved: boolean;
    version: version_t;
  end;

  back_t: record
    state: back_state_t;
    desc: desc_t;
    fresh: boolean;
    reserved: boolean;
    target: used_t;
    used: used_t;
    pages: array [0..RESERVE - 1] of page_t;
    version: version_t;
  end;

var
  desc: array [desc_t] of descriptor_t;
  link: array [page_t] of link_t;
  data: array [page_t] of data_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: count_t;
  reserved: count_t;
  busy: array [desc_t] of lane_t;
  held: array [held_index_t] of message_t;
  held_count: held_count_t;
  station: message_t;
  queue: array [lane_t] of array [queue_index_t] of entry_t;
  queue_count: array [lane_t] of queue_count_t;
  front: array [lane_t] of front_t;
  back: array [lane_t] of back_t;
  orphan: array [lane_t] of desc_t;
  forwarded: array [lane_t] of desc_t;

  -- environment and ghost state
  blocks_left: 0..BLOCKS;
  messages_left: 0..MESSAGES;
  promise: array [desc_t] of lane_t;
  stored_version: array [desc_t] of version_t;
  in_flight: array [desc_t] of 0..3;
  next_seq: array [desc_t] of seq_t;

function held_for(d: desc_t): boolean;
begin
  for i: held_index_t do
    if i < held_count & held[i].desc = d then
      return true;
    end;
  end;
  return false;
end;

function prepare_held_for(l: lane_t; before: 0..HELD): boolean;
begin
  for i: held_index_t do
    if i < before & i < held_count & held[i].kind = PREPARE & held[i].lane = l then
      return true;
    end;
  end;
  return false;
end;

function is_busy(d: desc_t): boolean;
begin
  return !isundefined(busy[d]);
end;

-- prepared queues
function live(l: lane_t; i: queue_index_t): boolean;
begin
  return i < queue_count[l]
    & (queue[l][i].state = WAITING | queue[l][i].state = ASKING
       | queue[l][i].state = WALKING | queue[l][i].state = READY);
end;

function prepared(l: lane_t; d: desc_t): boolean;
begin
  return live(l, 0) & queue[l][0].desc = d;
end;

function queued(l: lane_t; d: desc_t): boolean;
begin
  return exists i: queue_index_t do live(l, i) & queue[l][i].desc = d end;
end;

procedure drop_entry(l: lane_t; i: queue_index_t);
begin
  for j: queue_index_t do
    if j >= i & j + 1 < queue_count[l] then
      queue[l][j] := queue[l][j + 1];
    end;
  end;
  queue_count[l] := queue_count[l] - 1;
  undefine queue[l][queue_count[l]];
end;

-- an entry whose ACQUIRE is outstanding stays until the answer, since a grant leaves the descriptor
-- busy and only the entry can release it
procedure cancel_prepared(d: desc_t);
var
  i: 0..QUEUE;
begin
  for l: lane_t do
    cover "ACK after the first beat of a prepared block"
      front[l].state = F_PREPARED & front[l].desc = d;
    if front[l].state = F_IDLE | front[l].desc != d then
      if !isundefined(forwarded[l]) & forwarded[l] = d then
        undefine forwarded[l];
      end;
      i := 0;
      while i < queue_count[l] do
        if queue[l][i].desc != d then
          i := i + 1;
        else
          cover "ACK for a block prepared on one lane while another lane holds a block of it"
            exists k: lane_t do
              k != l & (front[k].state != F_IDLE & front[k].desc = d
                        | back[k].state = B_WRITE & back[k].desc = d)
            end;
          switch queue[l][i].state
          case WAITING:
            drop_entry(l, i);
          case ASKING:
            cover "ACK while the prefetcher's ACQUIRE is outstanding" true;
            if FAULT = 11 then
              orphan[l] := d;
              drop_entry(l, i);
            else
              queue[l][i].state := ABANDONED;
              i := i + 1;
            end;
          case WALKING, READY:
            cover "ACK for a prepared block whose descriptor the prefetcher holds" true;
            queue[l][i].state := DRAINING;
            undefine queue[l][i].page;
            undefine queue[l][i].tail;
            undefine queue[l][i].version;
            i := i + 1;
          else
            i := i + 1;
          end;
        end;
      end;
    end;
  end;
end;

function next_version(v: version_t): version_t;
begin
  return v % VERSIONS + 1;
end;

function room(l: lane_t): boolean;
begin
  return queue_count[l] < QUEUE & isundefined(forwarded[l]);
end;

function must_hold(m: message_t): boolean;
begin
  switch m.kind
  case ACK:
    if FAULT = 1 then
      return held_for(m.desc);
    end;
  case NACK:
    if FAULT != 13 then
      return false;
    end;
  case PREPARE:
    if !room(m.lane) | FAULT != 15 & prepare_held_for(m.lane, HELD) then
      return true;
    end;
  end;
  return is_busy(m.desc) | held_for(m.desc);
end;

procedure check_page(d: desc_t; p: page_t);
begin
  assert !isundefined(data[p].desc) & data[p].desc = d & data[p].version = stored_version[d]
    "chain walk reads data that is not the chain last stored";
end;

-- free list
procedure free_chain(d: desc_t);
var
  p: page_t;
  n: used_t;
begin
  n := link[desc[d].tail].pages;
  p := desc[d].head;
  for i: 1..RESERVE do
    if i <= n then
      undefine data[p];
      if i < n then
        p := link[p].next;
      end;
    end;
  end;
  assert p = desc[d].tail "chain does not end at its tail";

  if free_count = 0 & FAULT != 3 then
    free_head := desc[d].head;
  else
    link[free_tail].next := desc[d].head;
  end;
  free_tail := desc[d].tail;
  free_count := free_count + n;
  undefine link[desc[d].tail].pages;
end;

procedure clear_descriptor(d: desc_t);
begin
  desc[d].state := EMPTY;
  undefine desc[d].head;
  undefine desc[d].tail;
  stored_version[d] := 0;
end;

-- messages
procedure apply_message(m: message_t; var done: boolean);
var
  l: lane_t;
begin
  done := true;
  switch m.kind
  case ACK:
    if desc[m.desc].state != EMPTY then
      free_chain(m.desc);
      clear_descriptor(m.desc);
    end;
  case NACK, VOID:
  case PREPARE:
    l := m.lane;
    if !room(l) then
      done := false;
    else
      forwarded[l] := m.desc;
    end;
  end;

  if done & (m.kind != NACK | FAULT = 13) then
    assert m.seq = next_seq[m.desc] "messages for one descriptor applied out of order";
    in_flight[m.desc] := in_flight[m.desc] - 1;
    if in_flight[m.desc] = 0 then
      next_seq[m.desc] := 0;
    else
      next_seq[m.desc] := (next_seq[m.desc] + 1) % 3;
    end;
  end;
end;

procedure remove_held(i: held_index_t);
begin
  for j: held_index_t do
    if j >= i & j + 1 < held_count then
      held[j] := held[j + 1];
    end;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

-- a PREPARE still held when its ACK arrives is never forwarded, and keeps its place as a void entry
procedure void_prepare(d: desc_t);
begin
  for i: held_index_t do
    if i < held_count & held[i].desc = d & held[i].kind = PREPARE then
      held[i].kind := VOID;
      undefine held[i].lane;
    end;
  end;
end;

function servable(i: held_index_t): boolean;
begin
  return i < held_count & !is_busy(held[i].desc)
    & !(exists j: held_index_t do j < i & held[j].desc = held[i].desc end)
    & (held[i].kind = PREPARE -> room(held[i].lane) & (FAULT = 15 | !prepare_held_for(held[i].lane, i)));
end;

procedure serve_held(d: desc_t);
var
  done: boolean;
  found: boolean;
  kind: kind_t;
begin
  found := true;
  while found & !is_busy(d) do
    found := false;
    for i: held_index_t do
      if !found & i < held_count & held[i].desc = d then
        found := true;
        if !servable(i) then
          return;
        end;
        assert held[i].kind != PREPARE | !prepare_held_for(held[i].lane, i)
          "PREPARE passes an older one for its lane";
        kind := held[i].kind;
        apply_message(held[i], done);
        assert done "held message served but not applied";
        remove_held(i);
        if kind = ACK & FAULT = 12 then
          cancel_prepared(d);
        end;
      end;
    end;
  end;
end;

-- lane requests
procedure take_reservation(var granted: boolean);
begin
  granted := free_count - reserved >= RESERVE;
  if granted then
    reserved := reserved + RESERVE;
  end;
end;

procedure release(l: lane_t; d: desc_t; action: action_t; used: used_t);
var
  returned: used_t;
begin
  assert busy[d] = l "release of a descriptor that the lane does not hold";
  returned := RESERVE - used;
  assert reserved >= returned "release returns pages that were never reserved";
  reserved := reserved - returned;

  switch action
  case DO_STORE:
    if desc[d].state != EMPTY then
      free_chain(d);
    end;
    desc[d].state := STORED;
    desc[d].head := back[l].pages[0];
    desc[d].tail := back[l].pages[used - 1];
    link[back[l].pages[used - 1]].pages := used;
    undefine link[back[l].pages[used - 1]].next;
    stored_version[d] := back[l].version;
  case DO_CLEAR:
    if desc[d].state != EMPTY then
      free_chain(d);
      clear_descriptor(d);
    end;
  case DO_KEEP:
  end;

  undefine busy[d];
  serve_held(d);
end;

procedure release_cancelled(l: lane_t; d: desc_t);
begin
  if FAULT = 2 then
    release(l, d, DO_KEEP, 0);
  else
    release(l, d, DO_KEEP, RESERVE);
  end;
end;

procedure cancel_entry(l: lane_t);
var
  d: desc_t;
begin
  switch queue[l][0].state
  case WAITING:
    drop_entry(l, 0);
  case ASKING:
    queue[l][0].state := ABANDONED;
  case ABANDONED:
  else
    d := queue[l][0].desc;
    drop_entry(l, 0);
    release_cancelled(l, d);
  end;
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if front[l].state != F_IDLE | back[l].state != B_IDLE | queue_count[l] != 0
       | !isundefined(orphan[l]) | !isundefined(forwarded[l]) then
      return false;
    end;
  end;
  for d: desc_t do
    if !isundefined(promise[d]) then
      return false;
    end;
  end;
  return isundefined(station.kind) & held_count = 0;
end;

function settled(): boolean;
begin
  for i: held_index_t do
    if servable(i) then
      return false;
    end;
  end;
  for l: lane_t do
    if front[l].state != F_IDLE | back[l].state != B_IDLE | !isundefined(orphan[l])
       | !isundefined(forwarded[l]) then
      return false;
    end;
    for i: queue_index_t do
      if i < queue_count[l] & queue[l][i].state != WAITING & queue[l][i].state != READY then
        return false;
      end;
    end;
  end;
  for d: desc_t do
    if !isundefined(promise[d]) then
      return false;
    end;
  end;
  return isundefined(station.kind);
end;

-- ownership
function ownership(): boolean;
var
  seen: array [page_t] of 0..2;
  p: page_t;
  n: used_t;
begin
  for q: page_t do
    seen[q] := 0;
  end;

  if free_count > 0 then
    if isundefined(free_head) then
      return false;
    end;
    p := free_head;
  end;
  for i: 1..PAGES do
    if i <= free_count then
      if isundefined(p) then
        return false;
      end;
      if seen[p] < 2 then
        seen[p] := seen[p] + 1;
      end;
      if i < free_count then
        p := link[p].next;
      end;
    end;
  end;
  if free_count > 0 & p != free_tail then
    return false;
  end;

  for d: desc_t do
    if desc[d].state != EMPTY then
      n := link[desc[d].tail].pages;
      if isundefined(n) then
        return false;
      end;
      p := desc[d].head;
      for i: 1..RESERVE do
        if i <= n then
          if isundefined(p) then
            return false;
          end;
          if seen[p] < 2 then
            seen[p] := seen[p] + 1;
          end;
          if i < n then
            p := link[p].next;
          end;
        end;
      end;
      if p != desc[d].tail then
        return false;
      end;
    end;
  end;

  for l: lane_t do
    if back[l].state = B_WRITE then
      for i: 0..RESERVE - 1 do
        if i < back[l].used then
          if seen[back[l].pages[i]] < 2 then
            seen[back[l].pages[i]] := seen[back[l].pages[i]] + 1;
          end;
        end;
      end;
    end;
  end;

  for q: page_t do
    if seen[q] != 1 then
      return false;
    end;
  end;
  return reserved <= free_count;
end;

startstate "reset"
var
  first: boolean;
  previous: page_t;
begin
  undefine desc;
  undefine link;
  undefine data;
  undefine busy;
  undefine held;
  undefine station;
  undefine queue;
  undefine front;
  undefine back;
  undefine orphan;
  undefine forwarded;
  undefine promise;

  for d: desc_t do
    desc[d].state := EMPTY;
    stored_version[d] := 0;
    in_flight[d] := 0;
    next_seq[d] := 0;
  end;

  first := true;
  for p: page_t do
    if first then
      free_head := p;
      first := false;
    else
      link[previous].next := p;
    end;
    previous := p;
  end;
  free_tail := previous;
  free_count := PAGES;
  reserved := 0;
  held_count := 0;

  for l: lane_t do
    queue_count[l] := 0;
    front[l].state := F_IDLE;
    back[l].state := B_IDLE;
  end;
  blocks_left := BLOCKS;
  messages_left := MESSAGES;
end;

-- MAC
procedure send(kind: kind_t; d: desc_t);
begin
  station.kind := kind;
  station.desc := d;
  if kind != NACK | FAULT = 13 then
    station.seq := (next_seq[d] + in_flight[d]) % 3;
    in_flight[d] := in_flight[d] + 1;
  end;
  if kind != NACK then
    messages_left := messages_left - 1;
  end;
end;

ruleset d: desc_t do
  -- a prepared retransmission that is acknowledged instead never arrives
  rule "MAC sends ACK"
    isundefined(station.kind) & messages_left > 0
  ==>
  begin
    send(ACK, d);
    undefine promise[d];
  end;

  -- NACKs are not counted against the budget, so that they can fill the queue
  rule "MAC sends NACK"
    isundefined(station.kind)
  ==>
  begin
    send(NACK, d);
  end;

  -- the decoder NACKs a block before its retransmission is prepared
  ruleset l: lane_t do
    rule "MAC sends PREPARE"
      isundefined(station.kind) & messages_left > 0 & isundefined(promise[d])
      & (FAULT = 7 | forall k: lane_t do front[k].state = F_IDLE | front[k].desc != d end)
    ==>
    begin
      send(PREPARE, d);
      station.lane := l;
      promise[d] := l;
    end;
  end;
end;

-- the port takes a message only while the queue has a free entry
rule "page manager takes a message"
  !isundefined(station.kind)
  & (held_count < HELD | FAULT = 14 & !must_hold(station))
==>
var
  done: boolean;
begin
  if station.kind = ACK & FAULT != 9 then
    cover "duplicate ACK" desc[station.desc].state = EMPTY
      | exists i: held_index_t do i < held_count & held[i].desc = station.desc & held[i].kind = ACK end;
    cancel_prepared(station.desc);
    if FAULT != 10 & FAULT != 12 then
      void_prepare(station.desc);
    end;
  end;
  cover "NACK for a busy descriptor" station.kind = NACK & is_busy(station.desc);
  cover "PREPARE held behind an older PREPARE for its lane"
    station.kind = PREPARE & !is_busy(station.desc) & !held_for(station.desc) & room(station.lane)
    & prepare_held_for(station.lane, HELD);
  if must_hold(station) then
    held[held_count] := station;
    held_count := held_count + 1;
  else
    assert station.kind != PREPARE | !prepare_held_for(station.lane, HELD)
      "PREPARE passes an older one for its lane";
    apply_message(station, done);
    assert done "message taken but not applied";
  end;
  undefine station;
end;

ruleset i: held_index_t do
  rule "page manager serves a held message"
    servable(i)
  ==>
  begin
    serve_held(held[i].desc);
  end;
end;

-- demapper
-- A prepared descriptor gets its retransmission on the lane named in PREPARE, after the
-- PREPARE has left the feedback station, and never new data. Such blocks do not count
-- against the budget, so that every promise is kept.
ruleset l: lane_t; d: desc_t; fresh: boolean do
  rule "block arrives"
    front[l].state = F_IDLE
    & (isundefined(promise[d]) & blocks_left > 0
       | !isundefined(promise[d]) & promise[d] = l & !fresh
         & (FAULT = 6 | isundefined(station.kind) | station.desc != d | station.kind != PREPARE)
       | FAULT = 5 & !isundefined(promise[d]) & promise[d] != l & !fresh)
  ==>
  begin
    if !isundefined(promise[d]) then
      undefine promise[d];
    else
      blocks_left := blocks_left - 1;
    end;
    front[l].desc := d;
    front[l].fresh := fresh;
    if !fresh then
      while queue_count[l] > 0 & !prepared(l, d) & queue[l][0].state != ABANDONED do
        cover "retransmission cancels an entry ahead of its own" queued(l, d);
        cancel_entry(l);
      end;
    end;
    if prepared(l, d) & (!fresh | FAULT = 20) then
      front[l].state := F_PREPARED;
    else
      front[l].state := F_ACQUIRE;
    end;
  end;
end;

-- lane front end
ruleset l: lane_t do
  rule "lane finds its block prepared"
    FAULT != 4 & front[l].state = F_ACQUIRE & prepared(l, front[l].desc) & (!front[l].fresh | FAULT = 20)
  ==>
  begin
    front[l].state := F_PREPARED;
  end;

  -- new data never takes a prepared acquisition, so that its own ACQUIRE waits behind an earlier ACK
  rule "lane cancels the prepared block of its new data"
    FAULT != 4 & FAULT != 20 & front[l].state = F_ACQUIRE & front[l].fresh & prepared(l, front[l].desc)
  ==>
  begin
    cancel_entry(l);
  end;

  rule "lane cancels a prepared block ahead of its own"
    FAULT != 4 & FAULT != 8 & front[l].state = F_ACQUIRE & !front[l].fresh
    & queue_count[l] > 0 & !prepared(l, front[l].desc) & queue[l][0].state != ABANDONED
  ==>
  begin
    cancel_entry(l);
  end;

  -- a block queued behind a cancelled entry waits for the answer to that entry's ACQUIRE, and
  -- then takes its own entry
  rule "lane acquires its descriptor and reads its chain"
    front[l].state = F_ACQUIRE
    & !is_busy(front[l].desc) & !held_for(front[l].desc)
    & (FAULT = 4 | !prepared(l, front[l].desc) & (FAULT = 19 | !queued(l, front[l].desc)))
  ==>
  var
    d: desc_t;
    p: page_t;
    granted: boolean;
  begin
    d := front[l].desc;
    busy[d] := l;
    take_reservation(granted);
    front[l].reserved := granted;
    front[l].version := 0;
    if !front[l].fresh & desc[d].state != EMPTY then
      p := desc[d].head;
      for i: 1..RESERVE do
        if !isundefined(p) then
          check_page(d, p);
          front[l].version := data[p].version;
          if p = desc[d].tail then
            undefine p;
          else
            p := link[p].next;
          end;
        end;
      end;
      assert isundefined(p) "chain longer than a reservation";
    end;
    front[l].state := F_COMBINE;
  end;

  rule "lane takes its prepared block"
    front[l].state = F_PREPARED & queue[l][0].state = READY
  ==>
  var
    granted: boolean;
  begin
    assert queue[l][0].desc = front[l].desc & busy[front[l].desc] = l "prepared block not held by its lane";
    if front[l].fresh then
      front[l].version := 0;
    else
      front[l].version := queue[l][0].version;
    end;
    for i: queue_index_t do
      if i + 1 < queue_count[l] then
        queue[l][i] := queue[l][i + 1];
      end;
    end;
    queue_count[l] := queue_count[l] - 1;
    undefine queue[l][queue_count[l]];
    take_reservation(granted);
    front[l].reserved := granted;
    front[l].state := F_COMBINE;
  end;

  ruleset n: 1..RESERVE do
    rule "lane combines the block"
      front[l].state = F_COMBINE & back[l].state = B_IDLE
      & (front[l].reserved | n = 1)
    ==>
    begin
      assert front[l].fresh | front[l].version = stored_version[front[l].desc]
        "retransmission combines data other than the chain last stored";
      back[l].state := B_WRITE;
      back[l].desc := front[l].desc;
      back[l].fresh := front[l].fresh;
      back[l].reserved := front[l].reserved;
      back[l].used := 0;
      if front[l].reserved then
        back[l].target := n;
      end;
      if front[l].fresh then
        back[l].version := 1;
      else
        back[l].version := next_version(front[l].version);
      end;
      undefine front[l];
      front[l].state := F_IDLE;
    end;
  end;
end;

-- lane write-back
ruleset l: lane_t do
  rule "lane allocates a page"
    back[l].state = B_WRITE & back[l].reserved & back[l].used < back[l].target
  ==>
  var
    p: page_t;
  begin
    assert reserved > 0 & free_count > 0 "allocation without a reserved page";
    p := free_head;
    if free_count = 1 then
      undefine free_head;
      if FAULT != 3 then
        undefine free_tail;
      end;
    else
      free_head := link[p].next;
    end;
    free_count := free_count - 1;
    reserved := reserved - 1;
    undefine link[p];
    data[p].desc := back[l].desc;
    data[p].version := back[l].version;
    if back[l].used > 0 then
      link[back[l].pages[back[l].used - 1]].next := p;
    end;
    back[l].pages[back[l].used] := p;
    back[l].used := back[l].used + 1;
  end;

  -- the forward path is shorter than any block, so a PREPARE passed on before the block's
  -- ACQUIRE reaches the lane before the release
  rule "lane releases its block"
    back[l].state = B_WRITE & (!back[l].reserved | back[l].used = back[l].target)
    & (FAULT = 18 | isundefined(forwarded[l]) | forwarded[l] != back[l].desc)
  ==>
  begin
    if back[l].reserved then
      release(l, back[l].desc, DO_STORE, back[l].used);
    elsif back[l].fresh then
      release(l, back[l].desc, DO_CLEAR, RESERVE);
    else
      release(l, back[l].desc, DO_KEEP, RESERVE);
    end;
    undefine back[l];
    back[l].state := B_IDLE;
  end;
end;

-- prefetcher
ruleset l: lane_t; i: queue_index_t do
  rule "prefetcher asks for a prepared descriptor"
    i < queue_count[l] & queue[l][i].state = WAITING
    & (i = 0 | queue[l][i - 1].state = READY | queue[l][i - 1].state = DRAINING)
  ==>
  begin
    queue[l][i].state := ASKING;
  end;

  rule "page manager answers the prefetcher"
    i < queue_count[l] & (queue[l][i].state = ASKING | queue[l][i].state = ABANDONED)
  ==>
  var
    d: desc_t;
  begin
    d := queue[l][i].desc;
    cover "block waits for the answer to a cancelled entry ahead of its own"
      queue[l][i].state = ABANDONED & front[l].state = F_ACQUIRE & queued(l, front[l].desc);
    if is_busy(d) | held_for(d) then
      if queue[l][i].state = ABANDONED then
        cover "cancelled ACQUIRE refused" true;
        drop_entry(l, i);
      else
        queue[l][i].state := WAITING;
      end;
    else
      busy[d] := l;
      if queue[l][i].state = ABANDONED then
        cover "cancelled ACQUIRE granted" true;
        queue[l][i].state := DRAINING;
      elsif desc[d].state != EMPTY then
        queue[l][i].page := desc[d].head;
        queue[l][i].tail := desc[d].tail;
        queue[l][i].state := WALKING;
      else
        queue[l][i].version := 0;
        queue[l][i].state := READY;
      end;
    end;
  end;

  -- the bursts of a cancelled block drain before the release
  rule "prefetcher releases a cancelled block"
    i < queue_count[l] & queue[l][i].state = DRAINING
  ==>
  var
    d: desc_t;
  begin
    d := queue[l][i].desc;
    drop_entry(l, i);
    release_cancelled(l, d);
  end;

  rule "prefetcher walks the chain"
    i < queue_count[l] & queue[l][i].state = WALKING
  ==>
  begin
    check_page(queue[l][i].desc, queue[l][i].page);
    queue[l][i].version := data[queue[l][i].page].version;
    if queue[l][i].page = queue[l][i].tail then
      undefine queue[l][i].page;
      undefine queue[l][i].tail;
      queue[l][i].state := READY;
    else
      queue[l][i].page := link[queue[l][i].page].next;
    end;
  end;
end;

-- a PREPARE that finds its own block at the lane is late, and the block keeps the descriptor
ruleset l: lane_t do
  rule "lane takes a forwarded PREPARE"
    !isundefined(forwarded[l])
  ==>
  var
    d: desc_t;
  begin
    d := forwarded[l];
    undefine forwarded[l];
    if FAULT != 16
       & (front[l].state = F_COMBINE & front[l].desc = d
          | FAULT != 17 & back[l].state = B_WRITE & back[l].desc = d) then
      cover "late PREPARE dropped at the front end" front[l].state = F_COMBINE & front[l].desc = d;
      cover "late PREPARE dropped at the write-back" back[l].state = B_WRITE & back[l].desc = d;
      assert busy[d] = l "late PREPARE for a block that does not hold its descriptor";
    else
      queue[l][queue_count[l]].desc := d;
      queue[l][queue_count[l]].state := WAITING;
      queue_count[l] := queue_count[l] + 1;
    end;
  end;
end;

ruleset l: lane_t do
  rule "page manager answers an ACQUIRE whose entry is gone"
    !isundefined(orphan[l])
  ==>
  begin
    if !is_busy(orphan[l]) & !held_for(orphan[l]) then
      busy[orphan[l]] := l;
    end;
    undefine orphan[l];
  end;
end;

-- bounded traffic between idle points, so that a stuck state has no rule left
rule "traffic starts again"
  quiescent() & (blocks_left < BLOCKS | messages_left < MESSAGES)
==>
begin
  blocks_left := BLOCKS;
  messages_left := MESSAGES;
end;

invariant "every page in exactly one chain or the free list"
  ownership();

invariant "a busy descriptor belongs to a block or a prepared entry of its lane"
  forall d: desc_t do
    is_busy(d) ->
      (front[busy[d]].state != F_IDLE & front[busy[d]].desc = d
       | back[busy[d]].state = B_WRITE & back[busy[d]].desc = d
       | exists i: queue_index_t do
           i < queue_count[busy[d]] & queue[busy[d]][i].desc = d
           & (queue[busy[d]][i].state = WALKING | queue[busy[d]][i].state = READY
              | queue[busy[d]][i].state = DRAINING)
         end)
  end;

invariant "nothing stays busy or held once every block, message and promised retransmission is done"
  settled() -> quiescent();

liveness "traffic can always return to idle"
  quiescent();
