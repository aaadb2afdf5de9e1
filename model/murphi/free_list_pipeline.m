const
  PAGES: 4;
  RESERVE: 2;

  -- rule left out, 0 for none: 1 forwarding, 2 port stall, 3 allocation stall,
  -- 4 free into an empty list
  FAULT: 0;

type
  page_t: 0..PAGES - 1;
  word_t: 0..PAGES / 2 - 1;
  slot_t: 0..1;
  desc_t: 0..1;
  lane_t: 0..1;
  source_t: 0..2;
  count_t: 0..PAGES;
  used_t: 0..RESERVE;

  state_t: enum { EMPTY, STORED };
  op_t: enum { NO_OP, OP_ACQUIRE, OP_RESERVE, OP_ALLOC, OP_LINK_READ, OP_LINK_WRITE, OP_RELEASE, OP_ACK };
  table_t: enum { DESC_TABLE, LINK_TABLE };
  purpose_t: enum { U_NONE, U_ACQUIRE, U_LINK_READ, U_ALLOC, U_LINK_WRITE, U_DESC_UPDATE,
                    U_TAIL_COUNT, U_CHAIN_COUNT, U_APPEND };
  phase_t: enum { P_IDLE, P_ACQUIRE, P_WALK, P_RESERVE, P_ALLOC, P_LINK, P_RELEASE };

  descriptor_t: record
    state: state_t;
    head: page_t;
    tail: page_t;
  end;

  link_t: record
    next: page_t;
    pages: used_t;
  end;

  desc_word_t: array [slot_t] of descriptor_t;
  link_word_t: array [slot_t] of link_t;

  request_t: record
    op: op_t;
    desc: desc_t;
    page: page_t;
    next: page_t;
    used: used_t;
  end;

  uop_t: record
    purpose: purpose_t;
    source: source_t;
    table: table_t;
    word: word_t;
    slot: slot_t;
    write: boolean;
    dword: desc_word_t;
    lword: link_word_t;
    desc_value: descriptor_t;
    link_value: link_t;
    page: page_t;
    last: boolean;
    expect_desc: descriptor_t;
    expect_link: link_t;
  end;

  sequencer_t: record
    req: request_t;
    source: source_t;
    step: 0..4;
    old: descriptor_t;
    old_ready: boolean;
    chain: used_t;
    chain_ready: boolean;
  end;

  lane_rec_t: record
    phase: phase_t;
    pending: boolean;
    waiting: boolean;
    req: request_t;
    granted: boolean;
    size: used_t;
    got: used_t;
    pages: array [0..RESERVE - 1] of page_t;
    view: descriptor_t;
  end;

var
  desc_table: desc_word_t;
  link_table: array [word_t] of link_word_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: count_t;
  reserved: count_t;
  seq: sequencer_t;
  stage_r: uop_t;
  stage_w: uop_t;
  lane: array [lane_t] of lane_rec_t;
  mac_pending: boolean;
  mac_desc: desc_t;

  -- reference state, updated in one step when a request is taken
  ref_desc: array [desc_t] of descriptor_t;
  ref_link: array [page_t] of link_t;
  ref_head: page_t;
  ref_tail: page_t;
  ref_count: count_t;
  ref_reserved: count_t;

function same_desc(a: descriptor_t; b: descriptor_t): boolean;
begin
  if isundefined(a.state) | isundefined(b.state) then
    return isundefined(a.state) & isundefined(b.state);
  end;
  if a.state != b.state then
    return false;
  end;
  if a.state = EMPTY then
    return true;
  end;
  return a.head = b.head & a.tail = b.tail;
end;

function same_link(a: link_t; b: link_t): boolean;
begin
  if isundefined(a.next) != isundefined(b.next) | isundefined(a.pages) != isundefined(b.pages) then
    return false;
  end;
  return (isundefined(a.next) | a.next = b.next) & (isundefined(a.pages) | a.pages = b.pages);
end;

function link_of(p: page_t): link_t;
begin
  return link_table[p / 2][p % 2];
end;

function pending(s: source_t): boolean;
begin
  if s = 2 then
    return mac_pending;
  end;
  return lane[s].pending;
end;

function request_of(s: source_t): request_t;
var
  r: request_t;
begin
  if s = 2 then
    undefine r;
    r.op := OP_ACK;
    r.desc := mac_desc;
    return r;
  end;
  return lane[s].req;
end;

-- stall rules
function port_free(t: table_t): boolean;
begin
  if FAULT = 2 then
    return true;
  end;
  return stage_w.purpose = U_NONE | !stage_w.write | stage_w.table != t;
end;

function first_table(r: request_t): table_t;
begin
  switch r.op
  case OP_ACQUIRE, OP_RELEASE, OP_ACK:
    return DESC_TABLE;
  else
    return LINK_TABLE;
  end;
end;

function can_take(s: source_t): boolean;
var
  r: request_t;
begin
  if seq.req.op != NO_OP | !pending(s) then
    return false;
  end;
  r := request_of(s);
  if r.op = OP_RESERVE then
    return true;
  end;
  if r.op = OP_ALLOC & FAULT != 3 & stage_r.purpose = U_ALLOC then
    return false;
  end;
  return port_free(first_table(r));
end;

-- reference free list
procedure ref_free(old: descriptor_t);
var
  n: used_t;
begin
  n := ref_link[old.tail].pages;
  if ref_count = 0 then
    ref_head := old.head;
  else
    ref_link[ref_tail].next := old.head;
    ref_link[ref_tail].pages := 0;
  end;
  ref_tail := old.tail;
  ref_count := ref_count + n;
end;

-- micro-operations
procedure make_uop(var u: uop_t; purpose: purpose_t; source: source_t; table: table_t; p: page_t;
                   slot: slot_t; write: boolean);
begin
  undefine u;
  u.purpose := purpose;
  u.source := source;
  u.table := table;
  u.slot := slot;
  u.write := write;
  if table = LINK_TABLE then
    u.word := p / 2;
    u.slot := p % 2;
    u.lword := link_table[p / 2];
  else
    u.word := 0;
    u.dword := desc_table;
  end;
end;

procedure take(s: source_t; var u: uop_t);
var
  r: request_t;
  old: descriptor_t;
begin
  r := request_of(s);
  if s = 2 then
    mac_pending := false;
    undefine mac_desc;
  else
    lane[s].pending := false;
    lane[s].waiting := true;
  end;
  undefine seq;
  seq.req := r;
  seq.source := s;
  seq.step := 1;
  seq.old_ready := false;
  seq.chain_ready := false;

  switch r.op
  case OP_ACQUIRE:
    make_uop(u, U_ACQUIRE, s, DESC_TABLE, 0, r.desc, false);
    u.expect_desc := ref_desc[r.desc];
    seq.req.op := NO_OP;

  case OP_LINK_READ:
    make_uop(u, U_LINK_READ, s, LINK_TABLE, r.page, 0, false);
    u.expect_link := ref_link[r.page];
    seq.req.op := NO_OP;

  case OP_LINK_WRITE:
    make_uop(u, U_LINK_WRITE, s, LINK_TABLE, r.page, 0, true);
    u.link_value.next := r.next;
    u.link_value.pages := 0;
    ref_link[r.page] := u.link_value;
    seq.req.op := NO_OP;

  case OP_RESERVE:
    assert (free_count - reserved >= RESERVE) = (ref_count - ref_reserved >= RESERVE)
      "reservation decided on a stale free count";
    lane[s].granted := free_count - reserved >= RESERVE;
    if lane[s].granted then
      reserved := reserved + RESERVE;
      ref_reserved := ref_reserved + RESERVE;
    end;
    lane[s].waiting := false;
    seq.req.op := NO_OP;

  case OP_ALLOC:
    assert reserved > 0 & free_count > 0 "allocation without a reserved page";
    assert !isundefined(free_head) & free_head = ref_head "allocation does not take the free-list head";
    make_uop(u, U_ALLOC, s, LINK_TABLE, free_head, 0, false);
    u.page := free_head;
    u.last := free_count = 1;
    u.expect_link := ref_link[free_head];
    free_count := free_count - 1;
    reserved := reserved - 1;
    if free_count = 0 & FAULT != 4 then
      undefine free_tail;
    end;
    if ref_count = 1 then
      undefine ref_head;
      undefine ref_tail;
    else
      ref_head := ref_link[ref_head].next;
    end;
    ref_count := ref_count - 1;
    ref_reserved := ref_reserved - 1;
    seq.req.op := NO_OP;

  case OP_RELEASE:
    make_uop(u, U_DESC_UPDATE, s, DESC_TABLE, 0, r.desc, true);
    u.desc_value.state := STORED;
    u.desc_value.head := r.page;
    u.desc_value.tail := r.next;
    u.expect_desc := ref_desc[r.desc];
    reserved := reserved - (RESERVE - r.used);
    ref_reserved := ref_reserved - (RESERVE - r.used);
    old := ref_desc[r.desc];
    ref_desc[r.desc] := u.desc_value;
    undefine ref_link[r.next].next;
    ref_link[r.next].pages := r.used;
    if old.state = STORED then
      ref_free(old);
    end;

  case OP_ACK:
    make_uop(u, U_DESC_UPDATE, s, DESC_TABLE, 0, r.desc, true);
    u.desc_value.state := EMPTY;
    u.expect_desc := ref_desc[r.desc];
    old := ref_desc[r.desc];
    undefine ref_desc[r.desc];
    ref_desc[r.desc].state := EMPTY;
    if old.state = STORED then
      ref_free(old);
    end;
    seq.step := 2;
  end;
end;

procedure finish();
var
  l: lane_t;
begin
  if seq.source != 2 then
    l := seq.source;
    lane[l].waiting := false;
    lane[l].got := 0;
    undefine lane[l].pages;
  end;
  undefine seq;
  seq.req.op := NO_OP;
end;

procedure continue_request(var u: uop_t; var issued: boolean);
begin
  issued := false;
  switch seq.step
  case 1:
    if port_free(LINK_TABLE) then
      make_uop(u, U_TAIL_COUNT, seq.source, LINK_TABLE, seq.req.next, 0, true);
      u.link_value.pages := seq.req.used;
      seq.step := 2;
      issued := true;
    end;
  case 2:
    if seq.old_ready then
      if seq.old.state = EMPTY then
        finish();
      elsif port_free(LINK_TABLE) then
        make_uop(u, U_CHAIN_COUNT, seq.source, LINK_TABLE, seq.old.tail, 0, false);
        u.expect_link := ref_link[seq.old.tail];
        seq.step := 3;
        issued := true;
      end;
    end;
  case 3:
    if seq.chain_ready then
      seq.step := 4;
    end;
  case 4:
  end;

  if seq.req.op != NO_OP & seq.step = 4 then
    if free_count = 0 & FAULT != 4 then
      free_head := seq.old.head;
      seq.step := 0;
    elsif port_free(LINK_TABLE) & !issued then
      make_uop(u, U_APPEND, seq.source, LINK_TABLE, free_tail, 0, true);
      u.link_value.next := seq.old.head;
      u.link_value.pages := 0;
      seq.step := 0;
      issued := true;
    end;
    if seq.step = 0 then
      free_tail := seq.old.tail;
      free_count := free_count + seq.chain;
      finish();
    end;
  end;
end;

-- read stage
procedure read_stage(var u: uop_t);
var
  l: lane_t;
begin
  if stage_w.purpose != U_NONE & stage_w.write & stage_w.table = u.table & stage_w.word = u.word
     & FAULT != 1 then
    u.dword := stage_w.dword;
    u.lword := stage_w.lword;
  end;

  switch u.purpose
  case U_ACQUIRE:
    assert same_desc(u.dword[u.slot], u.expect_desc) "ACQUIRE returns a stale descriptor";
    l := u.source;
    lane[l].view := u.dword[u.slot];
    lane[l].waiting := false;

  case U_LINK_READ:
    assert same_link(u.lword[u.slot], u.expect_link) "LINK_READ returns a stale link";
    l := u.source;
    lane[l].waiting := false;

  case U_ALLOC:
    assert same_link(u.lword[u.slot], u.expect_link) "allocation reads a stale link";
    if !u.last then
      free_head := u.lword[u.slot].next;
    else
      undefine free_head;
    end;
    l := u.source;
    lane[l].pages[lane[l].got] := u.page;
    lane[l].got := lane[l].got + 1;
    lane[l].waiting := false;

  case U_LINK_WRITE:
    u.lword[u.slot] := u.link_value;
    l := u.source;
    lane[l].waiting := false;

  case U_DESC_UPDATE:
    assert same_desc(u.dword[u.slot], u.expect_desc) "descriptor update reads a stale descriptor";
    seq.old := u.dword[u.slot];
    seq.old_ready := true;
    u.dword[u.slot] := u.desc_value;

  case U_TAIL_COUNT:
    u.lword[u.slot] := u.link_value;

  case U_CHAIN_COUNT:
    assert same_link(u.lword[u.slot], u.expect_link) "page count read from a stale link";
    seq.chain := u.lword[u.slot].pages;
    seq.chain_ready := true;

  case U_APPEND:
    u.lword[u.slot] := u.link_value;
  end;
end;

procedure cycle(s: source_t; taking: boolean);
var
  u: uop_t;
  issued: boolean;
begin
  undefine u;
  u.purpose := U_NONE;
  issued := false;

  -- issue
  if taking then
    take(s, u);
    issued := u.purpose != U_NONE;
  elsif seq.req.op != NO_OP then
    continue_request(u, issued);
  end;
  if !issued then
    undefine u;
    u.purpose := U_NONE;
  end;
  if issued & stage_w.purpose != U_NONE & stage_w.write then
    assert stage_w.table != u.table "read and write on one table port in one cycle";
  end;

  -- read and write
  if stage_r.purpose != U_NONE then
    read_stage(stage_r);
  end;
  if stage_w.purpose != U_NONE & stage_w.write then
    if stage_w.table = DESC_TABLE then
      desc_table := stage_w.dword;
    else
      link_table[stage_w.word] := stage_w.lword;
    end;
  end;

  stage_w := stage_r;
  if stage_w.purpose != U_NONE & !stage_w.write then
    undefine stage_w;
    stage_w.purpose := U_NONE;
  end;
  stage_r := u;
end;

function quiet(): boolean;
begin
  return seq.req.op = NO_OP & stage_r.purpose = U_NONE & stage_w.purpose = U_NONE;
end;

function tables_match(): boolean;
begin
  for d: desc_t do
    if !same_desc(desc_table[d], ref_desc[d]) then
      return false;
    end;
  end;
  for p: page_t do
    if !same_link(link_of(p), ref_link[p]) then
      return false;
    end;
  end;
  if free_count != ref_count | reserved != ref_reserved then
    return false;
  end;
  if free_count > 0 then
    return !isundefined(free_head) & free_head = ref_head & free_tail = ref_tail;
  end;
  return true;
end;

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
        p := link_table[p / 2][p % 2].next;
      end;
    end;
  end;
  if free_count > 0 & p != free_tail then
    return false;
  end;

  for d: desc_t do
    if desc_table[d].state = STORED then
      n := link_table[desc_table[d].tail / 2][desc_table[d].tail % 2].pages;
      if isundefined(n) then
        return false;
      end;
      p := desc_table[d].head;
      for i: 1..RESERVE do
        if i <= n then
          if isundefined(p) then
            return false;
          end;
          if seen[p] < 2 then
            seen[p] := seen[p] + 1;
          end;
          if i < n then
            p := link_table[p / 2][p % 2].next;
          end;
        end;
      end;
      if p != desc_table[d].tail then
        return false;
      end;
    end;
  end;

  for l: lane_t do
    for i: 0..RESERVE - 1 do
      if i < lane[l].got then
        if seen[lane[l].pages[i]] < 2 then
          seen[lane[l].pages[i]] := seen[lane[l].pages[i]] + 1;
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
begin
  undefine desc_table;
  undefine link_table;
  undefine ref_desc;
  undefine ref_link;
  undefine lane;
  undefine seq;
  undefine stage_r;
  undefine stage_w;
  undefine mac_desc;

  for d: desc_t do
    desc_table[d].state := EMPTY;
    ref_desc[d].state := EMPTY;
  end;
  for p: page_t do
    if p + 1 < PAGES then
      link_table[p / 2][p % 2].next := p + 1;
      link_table[p / 2][p % 2].pages := 0;
      ref_link[p].next := p + 1;
      ref_link[p].pages := 0;
    end;
  end;
  free_head := 0;
  free_tail := PAGES - 1;
  free_count := PAGES;
  reserved := 0;
  ref_head := 0;
  ref_tail := PAGES - 1;
  ref_count := PAGES;
  ref_reserved := 0;

  seq.req.op := NO_OP;
  stage_r.purpose := U_NONE;
  stage_w.purpose := U_NONE;
  for l: lane_t do
    lane[l].phase := P_IDLE;
    lane[l].pending := false;
    lane[l].waiting := false;
    lane[l].got := 0;
  end;
  mac_pending := false;
end;

-- clock
ruleset s: source_t do
  rule "cycle, taking a request"
    can_take(s)
  ==>
  begin
    cycle(s, true);
  end;
end;

rule "cycle"
  !exists s: source_t do can_take(s) end
==>
begin
  cycle(0, false);
end;

-- lanes, lane L working on descriptor L
ruleset l: lane_t do
  rule "lane starts a block"
    lane[l].phase = P_IDLE & !(mac_pending & mac_desc = l)
  ==>
  begin
    undefine lane[l].req;
    lane[l].req.op := OP_ACQUIRE;
    lane[l].req.desc := l;
    lane[l].phase := P_ACQUIRE;
    lane[l].pending := true;
  end;

  rule "lane goes on after ACQUIRE"
    lane[l].phase = P_ACQUIRE & !lane[l].pending & !lane[l].waiting
  ==>
  begin
    undefine lane[l].req;
    if lane[l].view.state = STORED & lane[l].view.head != lane[l].view.tail then
      lane[l].req.op := OP_LINK_READ;
      lane[l].req.page := lane[l].view.head;
      lane[l].phase := P_WALK;
    else
      lane[l].req.op := OP_RESERVE;
      lane[l].phase := P_RESERVE;
    end;
    lane[l].pending := true;
  end;

  rule "lane goes on after LINK_READ"
    lane[l].phase = P_WALK & !lane[l].pending & !lane[l].waiting
  ==>
  begin
    undefine lane[l].req;
    lane[l].req.op := OP_RESERVE;
    lane[l].phase := P_RESERVE;
    lane[l].pending := true;
  end;

  ruleset n: 1..RESERVE do
    rule "lane goes on after RESERVE"
      lane[l].phase = P_RESERVE & !lane[l].pending & !lane[l].waiting
      & (lane[l].granted | n = 1)
    ==>
    begin
      undefine lane[l].req;
      undefine lane[l].view;
      if !lane[l].granted then
        undefine lane[l].granted;
        lane[l].phase := P_IDLE;
      else
        undefine lane[l].granted;
        lane[l].size := n;
        lane[l].req.op := OP_ALLOC;
        lane[l].phase := P_ALLOC;
        lane[l].pending := true;
      end;
    end;
  end;

  rule "lane goes on after ALLOC"
    lane[l].phase = P_ALLOC & !lane[l].pending & !lane[l].waiting
  ==>
  begin
    undefine lane[l].req;
    if lane[l].got < lane[l].size then
      lane[l].req.op := OP_ALLOC;
    elsif lane[l].size = 2 then
      lane[l].req.op := OP_LINK_WRITE;
      lane[l].req.page := lane[l].pages[0];
      lane[l].req.next := lane[l].pages[1];
      lane[l].phase := P_LINK;
    else
      lane[l].req.op := OP_RELEASE;
      lane[l].req.desc := l;
      lane[l].req.page := lane[l].pages[0];
      lane[l].req.next := lane[l].pages[0];
      lane[l].req.used := 1;
      lane[l].phase := P_RELEASE;
    end;
    lane[l].pending := true;
  end;

  rule "lane goes on after LINK_WRITE"
    lane[l].phase = P_LINK & !lane[l].pending & !lane[l].waiting
  ==>
  begin
    undefine lane[l].req;
    lane[l].req.op := OP_RELEASE;
    lane[l].req.desc := l;
    lane[l].req.page := lane[l].pages[0];
    lane[l].req.next := lane[l].pages[1];
    lane[l].req.used := 2;
    lane[l].phase := P_RELEASE;
    lane[l].pending := true;
  end;

  rule "lane finishes its block"
    lane[l].phase = P_RELEASE & !lane[l].pending & !lane[l].waiting
  ==>
  begin
    undefine lane[l];
    lane[l].phase := P_IDLE;
    lane[l].pending := false;
    lane[l].waiting := false;
    lane[l].got := 0;
  end;
end;

-- MAC
ruleset d: desc_t do
  rule "MAC sends ACK"
    !mac_pending & lane[d].phase = P_IDLE & ref_desc[d].state = STORED
    & !(seq.req.op = OP_ACK & seq.req.desc = d)
  ==>
  begin
    mac_pending := true;
    mac_desc := d;
  end;
end;

invariant "tables match the reference when the pipeline is empty"
  quiet() -> tables_match();

invariant "every page in exactly one chain, a lane or the free list"
  quiet() -> ownership();

liveness "lane 0 completes its blocks"
  lane[0].phase = P_IDLE;

liveness "lane 1 completes its blocks"
  lane[1].phase = P_IDLE;
