const
  DEMAND_ENTRIES: 1;
  PREFETCH_ENTRIES: 1;
  ENTRIES: 2;
  LINES: 2;
  WAYS: 2;
  CREDITS: 2;
  REFILL_WAIT: 2;
  OVERDUE_LIMIT: 6;              -- cycles a refill with priority may still wait
  REDIRECT_GAP: 2;               -- fewest cycles from one redirect to the next
  MASK_CHANGE_TO: 2;             -- way enable after the one change, 1 for 01, 2 for 00

type
  Entry: 0 .. ENTRIES - 1;
  EntryOrNone: 0 .. ENTRIES;
  QueueLength: 0 .. ENTRIES;
  Line: 0 .. LINES - 1;
  LineOrNone: 0 .. LINES;
  Half: 0 .. 1;
  Way: 0 .. WAYS - 1;
  Beats: 0 .. 2;
  CreditCount: 0 .. CREDITS;
  Age: 0 .. 6;
  MaskStep: 0 .. 2;              -- way enable 11, 01, 00
  Input: 0 .. 3 * LINES + 4 + 2 * ENTRIES;

  Datum: record
    line: Line;
    half: Half;
  end;

  -- A fetch asks for the half numbered like its line, so line 1 wants its
  -- second half first and a prefetch of it returns the halves the other way.
  Token: record
    line: Line;
    age: Age;                    -- ghost, older fetches not yet delivered
    stale: boolean;              -- ghost, squashed by a later redirect
  end;

  Kind: enum { FETCH, PREFETCH };

  Lookup: record
    valid: boolean;
    kind: Kind;
    line: Line;
    token: Token;
    credit: boolean;
    hit: boolean;
    hit_data: array [Half] of Line;
    fill_hit: boolean;           -- requested half read from the fill buffer in F1
    fill_early: boolean;         -- that read came before the refill had priority
    fill_data: Datum;
    fill_entry: Entry;
    waiting: boolean;            -- demand waiting in M for a free entry
  end;

  -- a half on its way from the fill-buffer read port or the grant bypass
  Transfer: record
    valid: boolean;
    token: Token;
    data: Datum;
    last: boolean;
    corrupt: boolean;
    truth_corrupt: boolean;      -- ghost
  end;

  Pending: record                -- second half of a fill-buffer hit
    valid: boolean;
    token: Token;
    entry: Entry;
    early: boolean;
  end;

  Waiter: record
    valid: boolean;
    token: Token;
    entry: Entry;
    sent: 0 .. 1;                -- halves taken
    read_before: boolean;        -- fill-buffer read issued in the cycle before
    credit: boolean;             -- credit of the first transfer
  end;

  Request: record
    valid: boolean;
    token: Token;
    first_after_redirect: boolean;
  end;

  EntryState: enum { FREE, PENDING, ISSUED };

  MissEntry: record
    state: EntryState;
    line: Line;
    first: Half;
    demand: boolean;
    accepted: boolean;
    beats: Beats;
    discard: boolean;
    corrupt: boolean;
    written: boolean;
    truth_corrupt: boolean;      -- ghost, from the L2 side
  end;

  BankWay: record
    valid: boolean;
    tag: Line;
    data: array [Half] of Line;
  end;

  L2Source: record
    busy: boolean;
    sent: 0 .. 1;
    line: Line;
    first: Half;
  end;

  RefillPhase: enum { IDLE, NEED_READ, HAVE_DATA };

  Refill: record
    phase: RefillPhase;
    entry: Entry;
    half: Half;
    way: Way;
    data: Datum;
  end;

  BankGrant: enum { NO_BANK, FIRST_LOOKUP, REPLAY_LOOKUP, NEW_LOOKUP, REFILL_WRITE };
  PortGrant: enum { NO_PORT, LOOKUP_HALF, SECOND_HALF, WAIT_HALF, REFILL_READ };
  RequestInput: enum { NO_REQUEST, PLAIN, REDIRECT };
  EventInput: enum { NO_EVENT, FLUSH, INVALIDATE, MASK_CHANGE };

  Machine: record
    entry: array [Entry] of MissEntry;
    fill: array [Entry] of array [Half] of Datum;
    demand_queue: array [Entry] of Entry;
    demand_count: QueueLength;
    prefetch_queue: array [Entry] of Entry;
    prefetch_count: QueueLength;
    a_valid: boolean;
    a_source: Entry;
    a_line: Line;
    a_first: Half;
    l2: array [Entry] of L2Source;
    bypass: Transfer;            -- grant bypass register (G2)
    bank: array [Way] of BankWay;
    mask: MaskStep;
    mask_changed: boolean;       -- one way enable change per run
    f0: Request;
    replay: Request;
    f2: Lookup;
    m: Lookup;
    second: Pending;
    fill_port: Transfer;         -- fill-buffer read port output
    fill_register: Transfer;     -- fill data register
    wait: Waiter;
    out_valid: boolean;
    out_stale: boolean;          -- ghost
    credits: CreditCount;
    credit_return: boolean;
    refill: Refill;
    refill_wait: 0 .. REFILL_WAIT;
    refill_start: Entry;         -- entry after the last one written
    overdue: 0 .. OVERDUE_LIMIT; -- ghost
    bank_grant: BankGrant;       -- schedule of the coming cycle, a function of the rest
    port_grant: PortGrant;
    redirect_gap: 0 .. REDIRECT_GAP - 1;
    redirect_act: boolean;
    inval_act: boolean;
    busy: boolean;
    drain: boolean;              -- ghost, no more west inputs
  end;

var
  ic: Machine;

-- SMALL HELPERS

function is_prefetch(e: Entry): boolean;
begin
  return e >= DEMAND_ENTRIES;
end;

function enabled(k: MaskStep; w: Way): boolean;
begin
  return k = 0 | (k = 1 & w = 0);
end;

function live(var x: Machine; e: Entry): boolean;
begin
  return x.entry[e].state != FREE;
end;

function matches(var x: Machine; e: Entry; l: Line): boolean;
begin
  return x.entry[e].state != FREE & !x.entry[e].discard & x.entry[e].line = l;
end;

function complete(var x: Machine; e: Entry): boolean;
begin
  return x.entry[e].state = ISSUED & x.entry[e].beats = 2;
end;

function has_half(var x: Machine; e: Entry; h: Half): boolean;
begin
  return x.entry[e].state = ISSUED
       & (x.entry[e].beats = 2 | (x.entry[e].beats = 1 & x.entry[e].first = h));
end;

-- F1 entry search: a complete line not yet written
function fill_hit_entry(var x: Machine; l: Line): EntryOrNone;
begin
  for e: Entry do
    if matches(x, e, l) & complete(x, e) & !x.entry[e].written then
      return e;
    end;
  end;
  return ENTRIES;
end;

function next_half(var x: Machine): Half;
begin
  if x.wait.sent = 0 then
    return x.wait.token.line;
  else
    return 1 - x.wait.token.line;
  end;
end;

function fetch_miss_in_m(var x: Machine): boolean;
begin
  return x.m.valid & x.m.kind = FETCH & (x.m.waiting | !x.m.hit & !x.m.fill_hit);
end;

function second_pending(var x: Machine): boolean;
begin
  return x.second.valid | (x.f2.valid & x.f2.kind = FETCH & x.f2.fill_hit);
end;

function second_early(var x: Machine): boolean;
begin
  if x.second.valid then
    return x.second.early;
  end;
  return x.f2.fill_early;
end;

function refill_priority(var x: Machine): boolean;
begin
  return x.refill.phase != IDLE & x.refill_wait = REFILL_WAIT;
end;

function refill_candidate(var x: Machine; e: Entry): boolean;
begin
  return complete(x, e) & !x.entry[e].discard & !x.entry[e].corrupt
       & !x.entry[e].written & x.mask != 2;
end;

function refill_ready(var x: Machine): boolean;
begin
  return x.refill.phase = IDLE & exists e: Entry do refill_candidate(x, e) end;
end;

function holds_fill_of(var x: Machine; e: Entry): boolean;
begin
  return x.second.valid & x.second.entry = e
       | x.f2.valid & x.f2.kind = FETCH & x.f2.fill_hit & x.f2.fill_entry = e;
end;

-- BANK AND READ-PORT SCHEDULE

-- Both decide from registered state only. The banks go to the first lookup
-- after a redirect, a refill that has waited REFILL_WAIT cycles, a fetch
-- lookup, a refill write, a prefetch lookup. The read port goes to the
-- lookup's fill-buffer half, the second half of a fill-buffer hit, the
-- waiting fetch, then the refill, a bank lookup's cycle included. A refill
-- with priority goes ahead of the waiting fetch, and of a second half whose
-- first half was read under that priority.
function bank_schedule(var x: Machine): BankGrant;
var blocked: boolean;
begin
  if x.inval_act then
    return NO_BANK;
  end;
  if x.f0.valid & x.f0.first_after_redirect & x.credits > 0 then
    return FIRST_LOOKUP;
  end;
  if x.refill.phase != IDLE & x.refill_wait = REFILL_WAIT then
    if x.refill.phase = HAVE_DATA then
      return REFILL_WRITE;
    end;
    return NO_BANK;
  end;
  blocked := x.redirect_act | x.wait.valid | fetch_miss_in_m(x) | second_pending(x) | x.credits = 0;
  if !blocked & x.replay.valid then
    return REPLAY_LOOKUP;
  end;
  if !blocked & x.f0.valid then
    return NEW_LOOKUP;
  end;
  if x.refill.phase = HAVE_DATA then
    return REFILL_WRITE;
  end;
  return NO_BANK;
end;

function port_schedule(var x: Machine; bank: BankGrant): PortGrant;
var
  priority: boolean;
  lookup: boolean;
  l: Line;
begin
  if x.inval_act then
    return NO_PORT;
  end;
  lookup := bank = FIRST_LOOKUP | bank = REPLAY_LOOKUP | bank = NEW_LOOKUP;
  if lookup then
    if bank = REPLAY_LOOKUP then
      l := x.replay.token.line;
    else
      l := x.f0.token.line;
    end;
    if fill_hit_entry(x, l) != ENTRIES then
      return LOOKUP_HALF;
    end;
  end;
  priority := refill_priority(x);
  if !lookup & second_pending(x) & x.credits > 0 & !x.redirect_act & (second_early(x) | !priority) then
    return SECOND_HALF;
  end;
  if !priority & x.wait.valid & !x.redirect_act & has_half(x, x.wait.entry, next_half(x))
     & (x.wait.sent = 0 | x.credits > 0) then
    return WAIT_HALF;
  end;
  if x.refill.phase = NEED_READ | bank = REFILL_WRITE & x.refill.half = 0 then
    return REFILL_READ;
  end;
  return NO_PORT;
end;

-- ORDER QUEUES

procedure queue_remove(var queue: array [Entry] of Entry; var count: QueueLength; e: Entry);
var found: boolean;
begin
  found := false;
  for slot: Entry do
    if slot < count then
      if queue[slot] = e then
        found := true;
      end;
      if found & slot + 1 < count then
        queue[slot] := queue[slot + 1];
      end;
    end;
  end;
  assert found "entry missing from its order queue";
  count := count - 1;
  undefine queue[count];
end;

procedure queue_push(var queue: array [Entry] of Entry; var count: QueueLength; e: Entry);
begin
  queue[count] := e;
  count := count + 1;
end;

-- CLEARING

procedure clear_entry(e: Entry);
begin
  undefine ic.entry[e];
  ic.entry[e].state := FREE;
  undefine ic.fill[e];
end;

procedure clear_lookup(var x: Lookup);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_request(var x: Request);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_transfer(var x: Transfer);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_pending();
begin
  undefine ic.second;
  ic.second.valid := false;
end;

procedure clear_wait();
begin
  undefine ic.wait;
  ic.wait.valid := false;
end;

procedure clear_refill();
begin
  undefine ic.refill;
  ic.refill.phase := IDLE;
end;

procedure clear_way(w: Way);
begin
  undefine ic.bank[w];
  ic.bank[w].valid := false;
end;

procedure allocate(e: Entry; l: Line; h: Half; is_demand: boolean);
begin
  ic.entry[e].state := PENDING;
  ic.entry[e].line := l;
  ic.entry[e].first := h;
  ic.entry[e].demand := is_demand;
  ic.entry[e].accepted := false;
  ic.entry[e].beats := 0;
  ic.entry[e].discard := false;
  ic.entry[e].corrupt := false;
  ic.entry[e].written := false;
  ic.entry[e].truth_corrupt := false;
end;

-- TRANSFERS

-- A half taken for the output gets its data, and on the last transfer the
-- verdict, from its entry at the moment it is taken.
procedure take_half(var x: Transfer; t: Token; d: Datum; want: Half; last: boolean;
                    corrupt: boolean; truth: boolean);
begin
  assert !isundefined(d.line) "fill-buffer row read before it was written";
  assert d.line = t.line & d.half = want "fetch took wrong data";
  if last then
    assert corrupt = truth "corrupt verdict wrong on the last transfer";
  end;
  x.valid := true;
  x.token := t;
  x.data := d;
  x.last := last;
  x.corrupt := corrupt;
  x.truth_corrupt := truth;
end;

-- Every transfer is checked again when it is loaded into the output register.
procedure deliver(t: Token; last: boolean; var finished: boolean);
begin
  assert !ic.out_valid "two transfers loaded in one cycle";
  assert !t.stale "transfer of a squashed fetch";
  assert t.age = 0 "transfers out of request order";
  ic.out_valid := true;
  ic.out_stale := false;
  finished := last;
end;

procedure age_token(var t: Token);
begin
  if t.age > 0 then
    t.age := t.age - 1;
  end;
end;

procedure age_step();
begin
  if ic.f0.valid then age_token(ic.f0.token); end;
  if ic.replay.valid then age_token(ic.replay.token); end;
  if ic.f2.valid & ic.f2.kind = FETCH then age_token(ic.f2.token); end;
  if ic.m.valid & ic.m.kind = FETCH then age_token(ic.m.token); end;
  if ic.second.valid then age_token(ic.second.token); end;
  if ic.fill_port.valid then age_token(ic.fill_port.token); end;
  if ic.fill_register.valid then age_token(ic.fill_register.token); end;
  if ic.bypass.valid then age_token(ic.bypass.token); end;
  if ic.wait.valid then age_token(ic.wait.token); end;
end;

procedure mark_stale();
begin
  if ic.f0.valid then ic.f0.token.stale := true; end;
  if ic.replay.valid then ic.replay.token.stale := true; end;
  if ic.f2.valid & ic.f2.kind = FETCH then ic.f2.token.stale := true; end;
  if ic.m.valid & ic.m.kind = FETCH then ic.m.token.stale := true; end;
  if ic.second.valid then ic.second.token.stale := true; end;
  if ic.fill_port.valid then ic.fill_port.token.stale := true; end;
  if ic.fill_register.valid then ic.fill_register.token.stale := true; end;
  if ic.bypass.valid then ic.bypass.token.stale := true; end;
  if ic.wait.valid then ic.wait.token.stale := true; end;
  if ic.out_valid then ic.out_stale := true; end;
end;

-- fetches in flight, each counted where its last transfer is
function fetches_in_flight(): Age;
begin
  return (ic.f0.valid ? 1 : 0) + (ic.replay.valid ? 1 : 0)
       + (ic.f2.valid & ic.f2.kind = FETCH ? 1 : 0)
       + (ic.m.valid & ic.m.kind = FETCH & !ic.m.fill_hit ? 1 : 0)
       + (ic.second.valid ? 1 : 0) + (ic.wait.valid ? 1 : 0)
       + (ic.fill_port.valid & ic.fill_port.last ? 1 : 0)
       + (ic.fill_register.valid & ic.fill_register.last ? 1 : 0)
       + (ic.bypass.valid & ic.bypass.last ? 1 : 0);
end;

-- M STAGE

-- A fetch miss compares with every entry of the cycle before, merges, or
-- takes the lowest free demand entry, or stays in M and compares again.
procedure place_fetch(var old: Machine; x: Lookup; var matched: EntryOrNone);
var target: EntryOrNone;
begin
  assert !ic.wait.valid "second waiting fetch";
  target := ENTRIES;
  for e: Entry do
    if target = ENTRIES & matches(old, e, x.token.line) then
      target := e;
    end;
  end;
  matched := target;
  if target != ENTRIES then
      if !ic.entry[target].demand then
      ic.entry[target].demand := true;
      if ic.entry[target].state = PENDING then
        cover "demand merges into a queued prefetch" true;
        queue_remove(ic.prefetch_queue, ic.prefetch_count, target);
        queue_push(ic.demand_queue, ic.demand_count, target);
      end;
    end;
  else
    for e: Entry do
      if target = ENTRIES & e < DEMAND_ENTRIES & !live(old, e) then
        target := e;
        allocate(e, x.token.line, x.token.line, true);
        queue_push(ic.demand_queue, ic.demand_count, e);
      end;
    end;
  end;
  if target = ENTRIES then
    clear_lookup(ic.m);
    ic.m.valid := true;
    ic.m.kind := FETCH;
    ic.m.line := x.line;
    ic.m.token := x.token;
    ic.m.credit := x.credit;
    ic.m.waiting := true;
    ic.m.fill_hit := false;
  else
    ic.wait.valid := true;
    ic.wait.token := x.token;
    ic.wait.entry := target;
    ic.wait.sent := 0;
    ic.wait.read_before := false;
    ic.wait.credit := x.credit;
  end;
end;

procedure place_prefetch(var old: Machine; x: Lookup);
var done: boolean;
begin
  done := exists e: Entry do matches(old, e, x.line) end;
  cover "prefetch that read the banks before Write 1 finds the written entry"
    exists e: Entry do matches(old, e, x.line) & old.entry[e].written end;
  for e: Entry do
    if !done & is_prefetch(e) & !live(old, e) then
      done := true;
      allocate(e, x.line, 0, false);
      queue_push(ic.prefetch_queue, ic.prefetch_count, e);
    end;
  end;
end;

-- ONE CLOCK CYCLE

procedure cycle(request: RequestInput; request_line: Line; prefetch: LineOrNone;
                event: EventInput; a_ready: boolean; beat: EntryOrNone; bad: boolean);
var
  old: Machine;
  bank: BankGrant;
  port: PortGrant;
  flush: boolean;
  squash: boolean;
  lookup: boolean;
  returned: 0 .. 6;
  reserved: 0 .. 2;
  matched: EntryOrNone;
  m_holds_wait: boolean;
  finished: boolean;
  h: Half;
  d: Datum;
  e: EntryOrNone;
  target: EntryOrNone;
  victim: Way;
  found: boolean;
  share: boolean;
  l: Line;
begin
  old := ic;
  bank := old.bank_grant;
  port := old.port_grant;
  flush := event = FLUSH;
  squash := old.redirect_act | old.inval_act;
  lookup := bank = FIRST_LOOKUP | bank = REPLAY_LOOKUP | bank = NEW_LOOKUP;
  returned := 0;
  reserved := 0;
  matched := ENTRIES;
  m_holds_wait := false;
  finished := false;

  -- the first lookup after a redirect keeps its 5-cycle bound
  if old.redirect_act & old.f0.valid & old.f0.first_after_redirect & old.credits > 0 then
    assert bank = FIRST_LOOKUP "first lookup after a redirect lost its bank cycle";
  end;

  -- FETCH QUEUE AND CREDITS
  -- A transfer on the pins in the cycle after a redirect or invalidate is
  -- dropped. The fetch queue returns the credit of every transfer in the
  -- cycle it sees it.
  ic.out_valid := false;
  undefine ic.out_stale;
  if old.out_valid & !squash then
    assert !old.out_stale "fetch queue kept a transfer of a squashed fetch";
  end;
  ic.credit_return := old.out_valid;

  -- L2 A CHANNEL
  if old.a_valid & a_ready then
    assert !old.l2[old.a_source].busy "source reused while its beats can still arrive";
    assert old.entry[old.a_source].state = ISSUED & !old.entry[old.a_source].accepted
      "A request accepted for an entry that is not waiting on the port";
    ic.l2[old.a_source].busy := true;
    ic.l2[old.a_source].sent := 0;
    ic.l2[old.a_source].line := old.a_line;
    ic.l2[old.a_source].first := old.a_first;
    ic.entry[old.a_source].accepted := true;
    ic.a_valid := false;
    undefine ic.a_source;
    undefine ic.a_line;
    undefine ic.a_first;
  end;

  -- G1: DECODE, FILL-BUFFER WRITE, GRANT BYPASS
  -- A beat of a discard entry is counted but not written. The waiting fetch
  -- takes the beat if it needs that half next and read nothing in the cycle
  -- before, so the two transfers cannot meet at the output register.
  clear_transfer(ic.bypass);
  if beat != ENTRIES then
    d.line := old.l2[beat].line;
    if old.l2[beat].sent = 0 then
      d.half := old.l2[beat].first;
    else
      d.half := 1 - old.l2[beat].first;
    end;
    if old.l2[beat].sent = 1 then
      undefine ic.l2[beat];
      ic.l2[beat].busy := false;
    else
      ic.l2[beat].sent := 1;
    end;
    assert old.entry[beat].state = ISSUED & old.entry[beat].accepted & old.entry[beat].beats < 2
      "beat for a source that does not expect one";
    if old.entry[beat].beats = 0 then
      h := old.entry[beat].first;
    else
      h := 1 - old.entry[beat].first;
    end;
    ic.entry[beat].beats := old.entry[beat].beats + 1;
    ic.entry[beat].corrupt := old.entry[beat].corrupt | bad;
    ic.entry[beat].truth_corrupt := old.entry[beat].truth_corrupt | bad;
    if !old.entry[beat].discard then
      ic.fill[beat][h] := d;
      if old.wait.valid & !squash & old.wait.entry = beat & next_half(old) = h
         & !old.wait.read_before & (old.wait.sent = 0 | old.credits > 0) then
        cover "grant bypass takes the last half of a corrupt line"
          old.wait.sent = 1 & ic.entry[beat].corrupt;
        take_half(ic.bypass, old.wait.token, d, h, old.wait.sent = 1,
                  ic.entry[beat].corrupt, ic.entry[beat].truth_corrupt);
        if old.wait.sent = 1 then
          reserved := reserved + 1;
          clear_wait();
        else
          ic.wait.sent := 1;
          ic.wait.credit := false;
        end;
      end;
    end;
  end;

  -- INVALIDATE
  if old.inval_act then
    for w: Way do
      clear_way(w);
    end;
    for x: Entry do
      if old.entry[x].state = PENDING then
        clear_entry(x);
      elsif live(old, x) then
        ic.entry[x].discard := true;
      end;
    end;
    undefine ic.demand_queue;
    ic.demand_count := 0;
    undefine ic.prefetch_queue;
    ic.prefetch_count := 0;
    clear_refill();
    clear_request(ic.f0);
  end;

  -- SQUASH
  if squash then
    if old.f2.valid & (old.inval_act | old.f2.kind = FETCH) then
      if old.f2.kind = FETCH then
        returned := returned + 1;
      end;
      clear_lookup(ic.f2);
    end;
    if old.m.valid & (old.inval_act | old.m.kind = FETCH) then
      if old.m.kind = FETCH & old.m.credit then
        returned := returned + 1;
      end;
      clear_lookup(ic.m);
    end;
    if old.fill_port.valid then
      returned := returned + 1;
    end;
    if old.fill_register.valid then
      returned := returned + 1;
    end;
    if old.bypass.valid then
      returned := returned + 1;
    end;
    if old.wait.valid & old.wait.credit then
      returned := returned + 1;
    end;
    clear_transfer(ic.fill_port);
    clear_transfer(ic.fill_register);
    clear_wait();
    clear_pending();
    clear_request(ic.replay);
  end;

  -- A ARBITER
  -- Nothing is loaded in a flush or invalidate cycle, so both act on a
  -- stable set of issued entries.
  if (!old.a_valid | a_ready) & !flush & !old.inval_act then
    target := ENTRIES;
    if old.demand_count > 0 then
      target := old.demand_queue[0];
      queue_remove(ic.demand_queue, ic.demand_count, target);
    elsif old.prefetch_count > 0 then
      target := old.prefetch_queue[0];
      assert !(exists x: Entry do old.entry[x].state = PENDING & old.entry[x].demand end)
        "prefetch issued ahead of a demand";
      queue_remove(ic.prefetch_queue, ic.prefetch_count, target);
    end;
    if target != ENTRIES then
      assert old.entry[target].state = PENDING "issued entry is not pending";
      ic.entry[target].state := ISSUED;
      ic.a_valid := true;
      ic.a_source := target;
      ic.a_line := old.entry[target].line;
      ic.a_first := old.entry[target].first;
    end;
  end;

  -- F3: OUTPUT SELECT
  if !squash then
    if old.bypass.valid then
      deliver(old.bypass.token, old.bypass.last, finished);
    end;
    if old.fill_register.valid then
      deliver(old.fill_register.token, old.fill_register.last, finished);
    end;
    if old.m.valid & old.m.kind = FETCH & !old.m.waiting then
      if old.m.hit then
        assert old.m.hit_data[0] = old.m.token.line & old.m.hit_data[1] = old.m.token.line
          "bank hit delivered wrong data";
        deliver(old.m.token, true, finished);
      elsif old.m.fill_hit then
        deliver(old.m.token, false, finished);
      end;
    end;
  end;

  -- M STAGE
  if old.m.valid & !(squash & (old.inval_act | old.m.kind = FETCH)) then
    clear_lookup(ic.m);
    if old.m.kind = FETCH & (old.m.waiting | !old.m.hit & !old.m.fill_hit) then
      place_fetch(old, old.m, matched);
      m_holds_wait := ic.m.valid;
      cover "waiting demand placed" old.m.waiting & !ic.m.valid;
    elsif old.m.kind = PREFETCH & !flush & !old.m.hit then
      place_prefetch(old, old.m);
    end;
  end;

  -- FILL-BUFFER READ PIPE
  if !squash then
    ic.fill_register := old.fill_port;
  end;
  clear_transfer(ic.fill_port);

  -- F2 TO M
  -- A fetch behind a miss is replayed. A prefetch behind a waiting demand is
  -- dropped rather than held, so it never stalls the release of an entry.
  if old.f2.valid & !(squash & (old.inval_act | old.f2.kind = FETCH)) then
    if old.f2.kind = FETCH & fetch_miss_in_m(old) then
      cover "fetch behind a miss replayed" true;
      returned := returned + 1;
      ic.replay.valid := true;
      ic.replay.token := old.f2.token;
      ic.replay.first_after_redirect := false;
    elsif old.f2.kind = PREFETCH & (m_holds_wait | flush) then
      cover "prefetch lookup dropped behind a waiting demand" m_holds_wait;
    else
      assert !ic.m.valid "M stage overrun";
      ic.m := old.f2;
      ic.m.waiting := false;
      undefine ic.m.fill_early;
      if old.f2.kind = FETCH & old.f2.fill_hit & !(port = SECOND_HALF & !old.second.valid) then
        ic.second.valid := true;
        ic.second.token := old.f2.token;
        ic.second.entry := old.f2.fill_entry;
        ic.second.early := old.f2.fill_early;
      end;
    end;
  end;

  -- F1: LOOKUP
  clear_lookup(ic.f2);
  if lookup then
    reserved := reserved + 1;
    ic.f2.valid := true;
    ic.f2.kind := FETCH;
    ic.f2.credit := true;
    ic.f2.waiting := false;
    if bank = REPLAY_LOOKUP then
      ic.f2.token := ic.replay.token;
      clear_request(ic.replay);
    else
      ic.f2.token := ic.f0.token;
      clear_request(ic.f0);
    end;
    l := ic.f2.token.line;
    ic.f2.line := l;
    ic.f2.hit := false;
    for w: Way do
      if old.bank[w].valid & enabled(old.mask, w) & old.bank[w].tag = l then
        assert !ic.f2.hit "line cached twice";
        ic.f2.hit := true;
        ic.f2.hit_data := old.bank[w].data;
      end;
    end;
    ic.f2.fill_hit := port = LOOKUP_HALF;
    if port = LOOKUP_HALF then
      e := fill_hit_entry(old, l);
      assert !ic.f2.hit "fill-buffer hit on a cached line";
      ic.f2.fill_entry := e;
      ic.f2.fill_early := !refill_priority(old);
      ic.f2.fill_data := old.fill[e][l];
      assert !isundefined(ic.f2.fill_data.line) "fill-buffer row read before it was written";
      assert ic.f2.fill_data.line = l & ic.f2.fill_data.half = l "fill-buffer hit read wrong data";
    end;
  elsif prefetch != LINES then
    ic.f2.valid := true;
    ic.f2.kind := PREFETCH;
    ic.f2.line := prefetch;
    ic.f2.waiting := false;
    ic.f2.fill_hit := false;
    ic.f2.hit := exists w: Way do old.bank[w].valid & enabled(old.mask, w) & old.bank[w].tag = prefetch end;
  end;

  -- F1: SECOND HALF AND WAITING-FETCH READS
  if port = SECOND_HALF then
    if old.second.valid then
      e := old.second.entry;
      take_half(ic.fill_port, old.second.token, old.fill[e][1 - old.second.token.line],
                1 - old.second.token.line, true, old.entry[e].corrupt, old.entry[e].truth_corrupt);
      clear_pending();
    else
      e := old.f2.fill_entry;
      take_half(ic.fill_port, old.f2.token, old.fill[e][1 - old.f2.token.line],
                1 - old.f2.token.line, true, old.entry[e].corrupt, old.entry[e].truth_corrupt);
    end;
    reserved := reserved + 1;
  elsif port = WAIT_HALF then
    h := next_half(old);
    e := old.wait.entry;
    take_half(ic.fill_port, old.wait.token, old.fill[e][h], h, old.wait.sent = 1,
              old.entry[e].corrupt, old.entry[e].truth_corrupt);
    if old.wait.sent = 1 then
      reserved := reserved + 1;
      clear_wait();
    else
      ic.wait.sent := 1;
      ic.wait.credit := false;
    end;
  end;
  if ic.wait.valid then
    ic.wait.read_before := port = WAIT_HALF;
  end;

  -- REFILL
  -- The refill keeps the half it read in its own register until the banks
  -- are free to write it, so a read beside a bank lookup is never lost.
  cover "refill holds its half over a lost cycle" old.refill.phase = HAVE_DATA & bank != REFILL_WRITE;
  cover "refill reads beside a bank lookup" port = REFILL_READ & lookup;
  cover "second half goes ahead of a waited refill read"
    port = SECOND_HALF & old.refill.phase = NEED_READ & old.refill_wait = REFILL_WAIT;
  cover "second half begun under priority waits for the refill"
    port = REFILL_READ & second_pending(old) & !second_early(old) & old.credits > 0 & !old.redirect_act;
  cover "waited refill takes the banks from a fetch lookup"
    bank = REFILL_WRITE & old.refill_wait = REFILL_WAIT & (old.f0.valid | old.replay.valid) & !old.redirect_act;
  cover "first lookup after a redirect beats a waited refill"
    bank = FIRST_LOOKUP & old.refill.phase != IDLE & old.refill_wait = REFILL_WAIT;
  if old.inval_act then
    cover "invalidate with a request held on the port" old.a_valid;
    clear_refill();
  elsif old.refill.phase = IDLE then
    if refill_ready(old) then
      target := ENTRIES;
      for x: Entry do
        if target = ENTRIES & x >= old.refill_start & refill_candidate(old, x) then
          target := x;
        end;
      end;
      for x: Entry do
        if target = ENTRIES & refill_candidate(old, x) then
          target := x;
        end;
      end;
      -- only a refill sent back by the change to 01 meets two pending entries
      cover "refill takes an entry above a lower pending one"
        MASK_CHANGE_TO = 2 | exists x: Entry do x < target & refill_candidate(old, x) end;
      ic.refill.phase := NEED_READ;
      ic.refill.entry := target;
      ic.refill.half := 0;
    end;
  else
    target := old.refill.entry;
    if bank = REFILL_WRITE then
      assert !old.busy & !old.entry[target].discard & !old.entry[target].corrupt
        "bank write of a line that must not be written";
      assert old.refill.data.line = old.entry[target].line & old.refill.data.half = old.refill.half
        "refill wrote wrong data";
      if old.refill.half = 0 then
        found := false;
        for w: Way do
          if !found & enabled(old.mask, w) & !old.bank[w].valid then
            found := true;
            victim := w;
          end;
        end;
        for w: Way do
          if !found & enabled(old.mask, w) then
            found := true;
            victim := w;
          end;
        end;
        assert found "refill without an enabled way";
        ic.bank[victim].valid := false;
        ic.bank[victim].tag := old.entry[target].line;
        ic.bank[victim].data[0] := old.refill.data.line;
        undefine ic.bank[victim].data[1];
        ic.refill.way := victim;
        ic.refill.half := 1;
        undefine ic.refill.data;
        ic.refill.phase := NEED_READ;
      else
        ic.bank[old.refill.way].data[1] := old.refill.data.line;
        ic.bank[old.refill.way].valid := true;
        ic.entry[target].written := true;
        ic.refill_start := target = ENTRIES - 1 ? 0 : target + 1;
        clear_refill();
      end;
    end;
    -- A fetch's read of the row that the refill needs next is the refill's
    -- read as well: a complete entry's rows no longer change. The refill then
    -- keeps the row that the fetch read, which Write 0 and Write 1 check.
    share := false;
    if port = LOOKUP_HALF then
      e := ic.f2.fill_entry;
      h := ic.f2.line;
    elsif port = SECOND_HALF & old.second.valid then
      e := old.second.entry;
      h := 1 - old.second.token.line;
    elsif port = SECOND_HALF then
      e := old.f2.fill_entry;
      h := 1 - old.f2.token.line;
    elsif port = WAIT_HALF then
      e := old.wait.entry;
      h := next_half(old);
    end;
    if (port = LOOKUP_HALF | port = SECOND_HALF | port = WAIT_HALF)
       & (old.refill.phase = NEED_READ | bank = REFILL_WRITE & old.refill.half = 0) then
      share := e = target & h = ic.refill.half;
    end;
    cover "a fetch's read serves the refill" share;
    cover "a fetch's read serves the refill at Write 0" share & bank = REFILL_WRITE;
    if port = REFILL_READ | share then
      assert old.refill.phase = NEED_READ | bank = REFILL_WRITE & old.refill.half = 0
        "refill read while it holds an unwritten half";
      ic.refill.phase := HAVE_DATA;
      if share then
        ic.refill.data := old.fill[e][h];
      else
        ic.refill.data := old.fill[target][ic.refill.half];
      end;
    end;
  end;

  -- refill wait since the refill took its entry, and the ghost bound on it
  -- Under priority the refill needs three cycles of its own (its read, Write 0
  -- with the read of the second half, and Write 1). A first lookup after a
  -- redirect can go ahead of each of them and a second half begun before the
  -- priority can take the read port once, so Write 1 comes by the seventh cycle.
  if old.refill.phase = IDLE | old.inval_act | !live(ic, old.refill.entry) | ic.refill.phase = IDLE then
    ic.refill_wait := 0;
    ic.overdue := 0;
  elsif old.refill_wait < REFILL_WAIT then
    ic.refill_wait := old.refill_wait + 1;
  else
    assert old.overdue < OVERDUE_LIMIT "refill starved";
    ic.overdue := old.overdue + 1;
  end;

  -- RELEASE
  -- A written entry goes at the earliest in the cycle after Write 1, when a
  -- lookup that read the banks before that write has compared in M. No entry
  -- goes while a fetch still needs a half of it.
  for x: Entry do
    if complete(old, x) & live(ic, x)
       & (old.entry[x].written | old.entry[x].discard | old.entry[x].corrupt | old.mask = 2)
       & !(old.refill.phase != IDLE & old.refill.entry = x)
       & !(ic.wait.valid & ic.wait.entry = x)
       & !holds_fill_of(ic, x)
       & matched != x then
      assert !old.l2[x].busy & !(old.a_valid & old.a_source = x) "entry released while its source is in use";
      -- only the run whose change goes to 00 can drop a line
      cover "line dropped with no way enabled" MASK_CHANGE_TO = 1 | old.mask = 2 & !old.entry[x].written;
      clear_entry(x);
    end;
  end;

  -- FLUSH
  -- Entries marked demand, including one merged into in this cycle, stay.
  -- A refill of an entry that becomes discard stops.
  if flush then
    for x: Entry do
      if is_prefetch(x) & live(ic, x) then
        if !ic.entry[x].demand then
          if ic.entry[x].state = PENDING then
            clear_entry(x);
          else
            cover "flush marks an issued prefetch discard" ic.refill.phase != IDLE & ic.refill.entry = x;
            ic.entry[x].discard := true;
          end;
        end;
      end;
    end;
    undefine ic.prefetch_queue;
    ic.prefetch_count := 0;
    if ic.refill.phase != IDLE then
      if ic.entry[ic.refill.entry].discard then
        if ic.refill.half = 1 then
          clear_way(ic.refill.way);
        end;
        clear_refill();
      end;
    end;
  end;

  -- WAY ENABLE CHANGE
  -- An unfinished refill starts again and takes its victim under the new
  -- mask. The bound on the refill wait starts again too.
  if event = MASK_CHANGE then
    ic.mask_changed := true;
    ic.mask := MASK_CHANGE_TO;
    for w: Way do
      if enabled(old.mask, w) != enabled(ic.mask, w) then
        clear_way(w);
      end;
    end;
    if ic.refill.phase != IDLE then
      if ic.refill.half = 1 then
        clear_way(ic.refill.way);
      end;
      clear_refill();
    end;
    ic.refill_wait := 0;
    ic.overdue := 0;
  end;

  -- CREDITS
  ic.credits := old.credits - reserved + returned + (old.credit_return ? 1 : 0);

  -- WEST INPUTS
  if finished then
    age_step();
  end;
  ic.redirect_act := request = REDIRECT;
  ic.inval_act := event = INVALIDATE;
  if request = REDIRECT | event = INVALIDATE then
    mark_stale();
  end;
  if request = REDIRECT then
    ic.redirect_gap := 0;
  elsif old.redirect_gap < REDIRECT_GAP - 1 then
    ic.redirect_gap := old.redirect_gap + 1;
  end;
  if request != NO_REQUEST then
    if request = PLAIN then
      assert !ic.f0.valid "request register overrun";
      ic.f0.token.age := fetches_in_flight();
    else
      ic.f0.token.age := 0;
    end;
    ic.f0.valid := true;
    ic.f0.token.line := request_line;
    ic.f0.token.stale := false;
    ic.f0.first_after_redirect := request = REDIRECT;
  end;
  ic.busy := (old.busy | old.inval_act) & exists x: Entry do live(ic, x) end;
  ic.bank_grant := bank_schedule(ic);
  ic.port_grant := port_schedule(ic, ic.bank_grant);
end;

-- INPUTS

-- One input is active in a cycle, or none. Input 0 is none, then come a
-- fetch of each line, a redirect to each line, a prefetch of each line,
-- flush, invalidate, the way enable change, l2_a_ready, and a clean and a
-- corrupt beat on each source.
function input_request(i: Input): RequestInput;
begin
  if i >= 1 & i <= LINES then
    return PLAIN;
  elsif i > LINES & i <= 2 * LINES then
    return REDIRECT;
  end;
  return NO_REQUEST;
end;

function input_line(i: Input): Line;
begin
  if i >= 1 & i <= 3 * LINES then
    return (i - 1) % LINES;
  end;
  return 0;
end;

function input_prefetch(i: Input): LineOrNone;
begin
  if i > 2 * LINES & i <= 3 * LINES then
    return (i - 1) % LINES;
  end;
  return LINES;
end;

function input_event(i: Input): EventInput;
begin
  if i = 3 * LINES + 1 then
    return FLUSH;
  elsif i = 3 * LINES + 2 then
    return INVALIDATE;
  elsif i = 3 * LINES + 3 then
    return MASK_CHANGE;
  end;
  return NO_EVENT;
end;

function input_beat(i: Input): EntryOrNone;
begin
  if i >= 3 * LINES + 5 then
    return (i - 3 * LINES - 5) / 2;
  end;
  return ENTRIES;
end;

function input_corrupt(i: Input): boolean;
begin
  return i >= 3 * LINES + 5 & (i - 3 * LINES - 5) % 2 = 1;
end;

-- The west-edge request register takes a fetch when it is empty or issues
-- in this cycle, and a prefetch only goes into a cycle that leaves the
-- banks free. Redirects come at least REDIRECT_GAP cycles apart, because
-- closer ones take every cycle the banks have. The way enables change once,
-- from 11 to MASK_CHANGE_TO. A corrupt flag comes on a second beat, the case
-- where the first half has already gone out clean.
function input_legal(i: Input): boolean;
var request: RequestInput;
begin
  if ic.drain & i != 0 & i < 3 * LINES + 4 then
    return false;
  end;
  request := input_request(i);
  if request != NO_REQUEST then
    if ic.busy | ic.inval_act then return false; end;
    if request = PLAIN & ic.f0.valid & ic.bank_grant != FIRST_LOOKUP & ic.bank_grant != NEW_LOOKUP then return false; end;
    if request = REDIRECT & ic.redirect_gap < REDIRECT_GAP - 1 then return false; end;
  elsif input_prefetch(i) != LINES then
    if ic.busy | ic.inval_act | ic.bank_grant != NO_BANK then return false; end;
  elsif input_event(i) = INVALIDATE then
    if ic.busy | ic.inval_act then return false; end;
  elsif input_event(i) = MASK_CHANGE then
    if ic.mask_changed then return false; end;
  elsif i = 3 * LINES + 4 then
    if !ic.a_valid then return false; end;
  elsif input_beat(i) != ENTRIES then
    if !ic.l2[input_beat(i)].busy then return false; end;
    if input_corrupt(i) & ic.l2[input_beat(i)].sent = 0 then return false; end;
  end;
  return true;
end;

-- START

startstate
begin
  undefine ic;
  for x: Entry do
    ic.entry[x].state := FREE;
    ic.l2[x].busy := false;
  end;
  ic.demand_count := 0;
  ic.prefetch_count := 0;
  ic.a_valid := false;
  ic.bypass.valid := false;
  for w: Way do
    ic.bank[w].valid := false;
  end;
  ic.mask := 0;
  ic.mask_changed := false;
  ic.f0.valid := false;
  ic.replay.valid := false;
  ic.f2.valid := false;
  ic.m.valid := false;
  ic.second.valid := false;
  ic.fill_port.valid := false;
  ic.fill_register.valid := false;
  ic.wait.valid := false;
  ic.out_valid := false;
  ic.credits := CREDITS;
  ic.credit_return := false;
  ic.refill.phase := IDLE;
  ic.refill_wait := 0;
  ic.refill_start := 0;
  ic.overdue := 0;
  ic.bank_grant := NO_BANK;
  ic.port_grant := NO_PORT;
  ic.redirect_gap := REDIRECT_GAP - 1;
  ic.redirect_act := false;
  ic.inval_act := false;
  ic.busy := false;
  ic.drain := false;
end;

ruleset i: Input do
  rule "cycle"
    input_legal(i)
  ==>
  begin
    cycle(input_request(i), input_line(i), input_prefetch(i), input_event(i),
          i = 3 * LINES + 4, input_beat(i), input_corrupt(i));
  end;
end;

-- From any state the west side may stop for good. The L2 and the fetch
-- queue still answer, and everything must then drain, or the block is
-- deadlocked. A redirect or invalidate would get out of most deadlocks, so
-- the check is made without them.
rule "west side stops"
  !ic.drain
==>
begin
  ic.drain := true;
end;

-- PROPERTIES

invariant "one entry per line"
  forall a: Entry do forall b: Entry do
    (a < b & ic.entry[a].state != FREE & ic.entry[b].state != FREE)
    -> (ic.entry[a].line != ic.entry[b].line | ic.entry[a].discard | ic.entry[b].discard)
  end end;

invariant "line cached once"
  forall a: Way do forall b: Way do
    (a < b & ic.bank[a].valid & ic.bank[b].valid) -> ic.bank[a].tag != ic.bank[b].tag
  end end;

invariant "valid way holds its own line"
  forall w: Way do
    ic.bank[w].valid -> (ic.bank[w].data[0] = ic.bank[w].tag & ic.bank[w].data[1] = ic.bank[w].tag)
  end;

invariant "no miss entry still to write a cached line"
  forall x: Entry do forall w: Way do
    (ic.entry[x].state != FREE & ic.bank[w].valid)
    -> (ic.entry[x].line != ic.bank[w].tag | ic.entry[x].written | ic.entry[x].discard)
  end end;

invariant "credits conserved"
  ic.credits + (ic.f2.valid & ic.f2.kind = FETCH ? 1 : 0)
  + (ic.m.valid & ic.m.kind = FETCH & ic.m.credit ? 1 : 0)
  + (ic.fill_port.valid ? 1 : 0) + (ic.fill_register.valid ? 1 : 0) + (ic.bypass.valid ? 1 : 0)
  + (ic.wait.valid & ic.wait.credit ? 1 : 0)
  + (ic.out_valid ? 1 : 0) + (ic.credit_return ? 1 : 0) = CREDITS;

invariant "only discarded entries while invalidate drains"
  ic.busy -> forall x: Entry do ic.entry[x].state != FREE -> ic.entry[x].discard end;

liveness "everything drains once the west side stops"
  !ic.drain
  | !ic.f0.valid & !ic.replay.valid & !ic.f2.valid & !ic.m.valid & !ic.wait.valid & !ic.second.valid
    & forall x: Entry do ic.entry[x].state = FREE end;
