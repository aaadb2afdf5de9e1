const
  DESCS: 2;
  LANES: 2;
  RECORDS: 2;
  QUEUE: 1;
  BLOCKS: 4;
  MESSAGES: 2;
  HELD: MESSAGES + LANES * RECORDS;

  -- rule left out, 0 for none: 1 claim (a new-data block acquires its descriptor after its last beat),
  -- 2 order of a claim among the held messages (a claim is a flag that counts as busy),
  -- 3 claim taken before the last beat leaves
  FAULT: 0;

type
  desc_t: scalarset(DESCS);
  lane_t: scalarset(LANES);
  record_index_t: 0..RECORDS - 1;
  record_count_t: 0..RECORDS;
  queue_index_t: 0..QUEUE - 1;
  queue_count_t: 0..QUEUE;
  held_index_t: 0..HELD - 1;
  held_count_t: 0..HELD;
  block_count_t: 0..BLOCKS + MESSAGES;
  message_count_t: 0..MESSAGES;
  version_t: 0..2;

  kind_t: enum { ACK, NACK, PREPARE, CLAIM };
  own_t: enum { O_CLAIM, O_WAIT, O_OWNED };
  entry_state_t: enum { WAITING, READY };

  message_t: record
    kind: kind_t;
    desc: desc_t;
    lane: lane_t;
    index: message_count_t;
    started: block_count_t;
  end;

  record_t: record
    desc: desc_t;
    fresh: boolean;
    delivered: boolean;
    own: own_t;
    expect: version_t;
    index: block_count_t;
    messages_before: message_count_t;
  end;

  entry_t: record
    desc: desc_t;
    state: entry_state_t;
    data: version_t;
    started: block_count_t;
  end;

var
  stored: array [desc_t] of version_t;
  busy: array [desc_t] of lane_t;
  claims: array [desc_t] of array [lane_t] of record_count_t;
  held: array [held_index_t] of message_t;
  held_count: held_count_t;
  station: message_t;
  records: array [lane_t] of array [record_index_t] of record_t;
  record_count: array [lane_t] of record_count_t;
  queue: array [lane_t] of array [queue_index_t] of entry_t;
  queue_count: array [lane_t] of queue_count_t;

  -- environment and ghost state
  blocks_left: 0..BLOCKS;
  messages_left: message_count_t;
  promise: array [desc_t] of lane_t;
  generation: array [desc_t] of version_t;
  started: array [desc_t] of block_count_t;
  released: array [desc_t] of block_count_t;
  sent: array [desc_t] of message_count_t;
  applied: array [desc_t] of message_count_t;

function is_busy(d: desc_t): boolean;
begin
  return !isundefined(busy[d]);
end;

function held_for(d: desc_t): boolean;
begin
  for i: held_index_t do
    if i < held_count & held[i].desc = d then
      return true;
    end;
  end;
  return false;
end;

function claimed(d: desc_t): boolean;
begin
  return exists l: lane_t do claims[d][l] > 0 end;
end;

function claimed_by_other(d: desc_t; l: lane_t): boolean;
begin
  return exists k: lane_t do k != l & claims[d][k] > 0 end;
end;

function takes_message(d: desc_t): boolean;
begin
  return is_busy(d) | held_for(d) | claimed(d);
end;

function in_datapath(d: desc_t): boolean;
begin
  return exists l: lane_t do
    exists r: record_index_t do
      r < record_count[l] & records[l][r].desc = d & !records[l][r].delivered
    end
  end;
end;

function lane_open(l: lane_t): boolean;
begin
  return record_count[l] < RECORDS
    & forall r: record_index_t do r < record_count[l] -> records[l][r].delivered end;
end;

function next_version(v: version_t): version_t;
begin
  return v % 2 + 1;
end;

-- a block owns its descriptor only after every earlier block of it and every message sent ahead of it
procedure own_record(l: lane_t; r: record_index_t; data: version_t);
var
  d: desc_t;
begin
  d := records[l][r].desc;
  assert released[d] = records[l][r].index
    "a block takes its descriptor before an earlier block has released it";
  assert applied[d] >= records[l][r].messages_before
    "a block takes its descriptor before a message sent ahead of it";
  if !records[l][r].fresh then
    assert data = 0 | data = records[l][r].expect "retransmission combines a stale chain";
  end;
  records[l][r].own := O_OWNED;
end;

function oldest_waiting(l: lane_t; r: record_index_t): boolean;
begin
  return r < record_count[l] & records[l][r].own = O_WAIT
    & forall s: record_index_t do s < r -> records[l][s].own = O_OWNED end;
end;

-- messages
procedure apply_message(m: message_t; var done: boolean);
var
  l: lane_t;
  found: boolean;
begin
  done := true;
  switch m.kind
  case CLAIM:
    l := m.lane;
    busy[m.desc] := l;
    found := false;
    for r: record_index_t do
      if !found & r < record_count[l] & records[l][r].desc = m.desc & records[l][r].fresh
         & records[l][r].own = O_WAIT then
        found := true;
        own_record(l, r, stored[m.desc]);
      end;
    end;
    assert found "claim without its block";
    return;
  case ACK:
    stored[m.desc] := 0;
  case NACK:
  case PREPARE:
    l := m.lane;
    if queue_count[l] = QUEUE then
      done := false;
      return;
    end;
    queue[l][queue_count[l]].desc := m.desc;
    queue[l][queue_count[l]].state := WAITING;
    queue[l][queue_count[l]].started := m.started;
    queue_count[l] := queue_count[l] + 1;
  end;

  assert m.index = applied[m.desc] "messages for one descriptor applied out of order";
  assert m.kind = PREPARE | released[m.desc] >= m.started
    "ACK or NACK takes effect before a block sent ahead of it has released its descriptor";
  applied[m.desc] := applied[m.desc] + 1;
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

procedure serve_held(d: desc_t);
var
  done: boolean;
  found: boolean;
begin
  found := true;
  while found & !is_busy(d) & !claimed(d) do
    found := false;
    for i: held_index_t do
      if !found & i < held_count & held[i].desc = d then
        found := true;
        apply_message(held[i], done);
        if done then
          remove_held(i);
        else
          return;
        end;
      end;
    end;
  end;
end;

procedure release(l: lane_t; d: desc_t);
begin
  assert busy[d] = l "release of a descriptor that the lane does not hold";
  undefine busy[d];
  serve_held(d);
end;

procedure cancel_head(l: lane_t);
begin
  if queue[l][0].state = READY then
    release(l, queue[l][0].desc);
  end;
  for i: queue_index_t do
    if i + 1 < queue_count[l] then
      queue[l][i] := queue[l][i + 1];
    end;
  end;
  queue_count[l] := queue_count[l] - 1;
  undefine queue[l][queue_count[l]];
end;

function servable(i: held_index_t): boolean;
begin
  return i < held_count & !is_busy(held[i].desc)
    & !claimed(held[i].desc)
    & !(exists j: held_index_t do j < i & held[j].desc = held[i].desc end)
    & (held[i].kind = PREPARE -> queue_count[held[i].lane] < QUEUE);
end;

function quiescent(): boolean;
begin
  for l: lane_t do
    if record_count[l] != 0 | queue_count[l] != 0 then
      return false;
    end;
  end;
  for d: desc_t do
    if !isundefined(promise[d]) | is_busy(d) | claimed(d) then
      return false;
    end;
  end;
  return isundefined(station.kind) & held_count = 0;
end;

startstate "reset"
begin
  undefine busy;
  undefine held;
  undefine station;
  undefine records;
  undefine queue;
  undefine promise;

  for d: desc_t do
    for l: lane_t do
      claims[d][l] := 0;
    end;
    stored[d] := 0;
    generation[d] := 0;
    started[d] := 0;
    released[d] := 0;
    sent[d] := 0;
    applied[d] := 0;
  end;
  for l: lane_t do
    record_count[l] := 0;
    queue_count[l] := 0;
  end;
  held_count := 0;
  blocks_left := BLOCKS;
  messages_left := MESSAGES;
end;

-- MAC
-- feedback for D follows the decoder, so it is sent only while no block of D is in a lane's datapath, and a
-- block of D starts only after the messages for D sent ahead of it have left the feedback station; nothing
-- is sent for a prepared descriptor before its retransmission, because the message model checks the cancel
procedure send(kind: kind_t; d: desc_t);
begin
  station.kind := kind;
  station.desc := d;
  station.index := sent[d];
  station.started := started[d];
  sent[d] := sent[d] + 1;
  messages_left := messages_left - 1;
end;

ruleset d: desc_t do
  rule "MAC sends ACK"
    isundefined(station.kind) & messages_left > 0 & !in_datapath(d) & isundefined(promise[d])
  ==>
  begin
    send(ACK, d);
  end;

  rule "MAC sends NACK"
    isundefined(station.kind) & messages_left > 0 & !in_datapath(d) & isundefined(promise[d])
  ==>
  begin
    send(NACK, d);
  end;

  ruleset l: lane_t do
    rule "MAC sends PREPARE"
      isundefined(station.kind) & messages_left > 0 & !in_datapath(d) & isundefined(promise[d])
    ==>
    begin
      send(PREPARE, d);
      station.lane := l;
      promise[d] := l;
    end;
  end;
end;

rule "page manager takes a message"
  !isundefined(station.kind) & held_count < HELD
==>
var
  done: boolean;
begin
  if takes_message(station.desc)
     | station.kind = PREPARE & queue_count[station.lane] = QUEUE then
    held[held_count] := station;
    held_count := held_count + 1;
  else
    apply_message(station, done);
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
ruleset l: lane_t; d: desc_t; fresh: boolean do
  rule "first beat arrives"
    lane_open(l) & !in_datapath(d)
    & (isundefined(station.kind) | station.desc != d)
    & (isundefined(promise[d]) & blocks_left > 0
       | !isundefined(promise[d]) & promise[d] = l & !fresh)
  ==>
  var
    r: record_index_t;
  begin
    if !isundefined(promise[d]) then
      undefine promise[d];
    else
      blocks_left := blocks_left - 1;
    end;
    if fresh then
      generation[d] := next_version(generation[d]);
    end;

    r := record_count[l];
    record_count[l] := record_count[l] + 1;
    records[l][r].desc := d;
    records[l][r].fresh := fresh;
    records[l][r].delivered := false;
    records[l][r].expect := generation[d];
    records[l][r].index := started[d];
    records[l][r].messages_before := sent[d];
    started[d] := started[d] + 1;
    if fresh & FAULT != 1 then
      records[l][r].own := O_CLAIM;
    else
      records[l][r].own := O_WAIT;
    end;

    -- a retransmission cancels prepared blocks ahead of its own
    if !fresh then
      while queue_count[l] > 0 & queue[l][0].desc != d do
        cancel_head(l);
      end;
    end;
  end;
end;

-- claim port
ruleset l: lane_t; r: record_index_t do
  rule "page manager takes a claim"
    r < record_count[l] & records[l][r].own = O_CLAIM
  ==>
  var
    d: desc_t;
    done: boolean;
    claim: message_t;
  begin
    d := records[l][r].desc;
    records[l][r].own := O_WAIT;
    if FAULT = 2 then
      claims[d][l] := claims[d][l] + 1;
    else
      claim.kind := CLAIM;
      claim.desc := d;
      claim.lane := l;
      if takes_message(d) then
        held[held_count] := claim;
        held_count := held_count + 1;
      else
        apply_message(claim, done);
      end;
    end;
  end;
end;

-- lane
ruleset l: lane_t; r: record_index_t do
  -- the claim path is shorter than the way of the last beat to the decoder port, so the claim is in first
  rule "last beat leaves on the decoder port"
    r < record_count[l] & !records[l][r].delivered
    & (records[l][r].fresh & (records[l][r].own != O_CLAIM | FAULT = 1 | FAULT = 3)
       | !records[l][r].fresh & records[l][r].own = O_OWNED)
  ==>
  begin
    records[l][r].delivered := true;
  end;

  rule "lane cancels a prepared block ahead of its own"
    oldest_waiting(l, r) & !records[l][r].fresh
    & queue_count[l] > 0 & queue[l][0].desc != records[l][r].desc
  ==>
  begin
    cancel_head(l);
  end;

  rule "lane takes its prepared block"
    oldest_waiting(l, r) & !records[l][r].fresh
    & queue_count[l] > 0 & queue[l][0].desc = records[l][r].desc & queue[l][0].state = READY
  ==>
  var
    data: version_t;
  begin
    data := queue[l][0].data;
    for i: queue_index_t do
      if i + 1 < queue_count[l] then
        queue[l][i] := queue[l][i + 1];
      end;
    end;
    queue_count[l] := queue_count[l] - 1;
    undefine queue[l][queue_count[l]];
    own_record(l, r, data);
  end;

  -- without an ordered claim the new-data block acquires its descriptor like a retransmission
  rule "lane acquires its descriptor"
    oldest_waiting(l, r) & (!records[l][r].fresh | FAULT = 1 | FAULT = 2)
    & !is_busy(records[l][r].desc)
    & (!held_for(records[l][r].desc) | FAULT = 2 & records[l][r].fresh)
    & !claimed_by_other(records[l][r].desc, l)
    & !(queue_count[l] > 0 & queue[l][0].desc = records[l][r].desc)
  ==>
  var
    d: desc_t;
  begin
    d := records[l][r].desc;
    busy[d] := l;
    if FAULT = 2 & records[l][r].fresh then
      claims[d][l] := claims[d][l] - 1;
    end;
    own_record(l, r, stored[d]);
  end;
end;

-- write-back, oldest block first; a block whose reservation was refused is released unstored
ruleset l: lane_t; kept: boolean do
  rule "lane releases its oldest block"
    record_count[l] > 0 & records[l][0].delivered & records[l][0].own = O_OWNED
  ==>
  var
    d: desc_t;
  begin
    d := records[l][0].desc;
    if kept then
      stored[d] := records[l][0].expect;
    elsif records[l][0].fresh then
      stored[d] := 0;
    end;
    released[d] := released[d] + 1;
    for i: record_index_t do
      if i + 1 < record_count[l] then
        records[l][i] := records[l][i + 1];
      end;
    end;
    record_count[l] := record_count[l] - 1;
    undefine records[l][record_count[l]];
    release(l, d);
  end;
end;

-- prefetcher
ruleset l: lane_t; i: queue_index_t do
  rule "prefetcher acquires a prepared descriptor and reads its chain"
    i < queue_count[l] & queue[l][i].state = WAITING
    & !is_busy(queue[l][i].desc) & !held_for(queue[l][i].desc)
    & !claimed(queue[l][i].desc)
  ==>
  var
    d: desc_t;
  begin
    d := queue[l][i].desc;
    assert released[d] >= queue[l][i].started
      "prefetch reads a chain before a block sent ahead of its PREPARE has stored";
    busy[d] := l;
    queue[l][i].data := stored[d];
    queue[l][i].state := READY;
  end;
end;

-- bounded traffic between idle points
rule "traffic starts again"
  quiescent() & (blocks_left < BLOCKS | messages_left < MESSAGES)
==>
begin
  blocks_left := BLOCKS;
  messages_left := MESSAGES;
  for d: desc_t do
    started[d] := 0;
    released[d] := 0;
    sent[d] := 0;
    applied[d] := 0;
  end;
end;

invariant "a busy descriptor belongs to a block or a prepared entry of its lane"
  forall d: desc_t do
    is_busy(d) ->
      (exists r: record_index_t do
         r < record_count[busy[d]] & records[busy[d]][r].desc = d & records[busy[d]][r].own = O_OWNED
       end
       | exists i: queue_index_t do
           i < queue_count[busy[d]] & queue[busy[d]][i].desc = d & queue[busy[d]][i].state = READY
         end)
  end;

cover "new-data block leaves before its descriptor is acquired"
  exists l: lane_t do
    exists r: record_index_t do
      r < record_count[l] & records[l][r].fresh & records[l][r].delivered & records[l][r].own = O_WAIT
    end
  end;

cover "two new-data blocks of one lane delivered and waiting"
  exists l: lane_t do
    record_count[l] = 2 & records[l][0].fresh & records[l][1].fresh
    & records[l][1].delivered & records[l][1].own != O_OWNED
  end;

cover "claim held behind a message"
  exists i: held_index_t do
    i < held_count & held[i].kind = CLAIM
    & exists j: held_index_t do j < i & held[j].desc = held[i].desc & held[j].kind != CLAIM end
  end;

cover "PREPARE held behind a claim"
  exists i: held_index_t do
    i < held_count & held[i].kind = PREPARE
    & exists j: held_index_t do j < i & held[j].desc = held[i].desc & held[j].kind = CLAIM end
  end;

cover "two new-data blocks of one descriptor delivered before the first is stored"
  exists l: lane_t do
    exists k: lane_t do
      exists r: record_index_t do
        exists s: record_index_t do
          r < record_count[l] & s < record_count[k] & !(l = k & r = s)
          & records[l][r].desc = records[k][s].desc & records[l][r].fresh & records[k][s].fresh
          & records[l][r].delivered & records[k][s].delivered
          & records[l][r].index < records[k][s].index & records[k][s].own != O_OWNED
        end
      end
    end
  end;
