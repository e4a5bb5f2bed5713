-- kilgore_rfo pipeline, cycle level

const
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  QUEUE_DEPTH: 4;

  -- Count the egress queues and drain them at the pace of the mesh and the
  -- LLC. When this is false they drain at once and rule 6 is not checked.
  QUEUES: false;

  -- New lookups are taken only while the busy buffer slots and the valid
  -- tracker entries number fewer than this.
  ACTIVE_LIMIT: 2;

  -- lookup sources; LLC evictions take the path of snoops up to their
  -- completion
  HINTS: true;
  SNOOPS: true;
  EVICTIONS: true;

  -- Hints may hold every entry but one here, as the block keeps four of its
  -- entries for demand rounds and the model has only two.
  HINT_ENTRY_LIMIT: 1;

  -- Rule 1 also registers the line of the entry that an internal operation
  -- acts on.
  RULE1_INTERNAL_LINES: true;

  -- Rule 1 also registers the ways that new entries of the operation ahead
  -- hold, and the operation in C3 adds them to the ways it excludes.
  RULE1_NEW_WAYS: true;

  -- An operation in C3 that would place a line, or park for want of a free
  -- entry or way, is replayed instead when the operation ahead freed an entry.
  RULE5_REPLAY_AFTER_FREE: true;

  -- Internal operations also count the operations in flight when they check
  -- for room in the grant and release queue.
  RULE6_INTERNAL_IN_FLIGHT: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: 0 .. WAY_COUNT - 1;
  WaySearch: 0 .. WAY_COUNT;
  Entry: 0 .. ENTRY_COUNT - 1;
  EntrySearch: 0 .. ENTRY_COUNT;
  Slot: 0 .. SLOT_COUNT - 1;
  Age: 0 .. 1;
  Count: 0 .. CORE_COUNT;
  EntryCount: 0 .. ENTRY_COUNT;
  Depth: 0 .. QUEUE_DEPTH;
  Ages: array [Way] of Age;

  OpKind: enum { READ, STORE, HINT, SNOOP, EVICTION, INVAL_ACK, GRANT_ACK, RELEASE_ACK, EXPIRY };
  RoundKind: enum { HINT_ROUND, STORE_ROUND, SNOOP_ROUND, EVICTION_ROUND, VICTIM_ROUND };
  Phase: enum { COUNTING, GRANTED, RELEASING, CLOSING };
  SlotState: enum { EMPTY, WAITING, IN_FLIGHT, PARKED_ON_ENTRY, PARKED_FOR_ANY };
  Outcome: enum { DONE, DROP, PARK_ON_ENTRY, PARK_FOR_ANY, REPLAY };

  FilterEntry: record
    valid: boolean;
    line: Line;
    owned: boolean;
    pregrant: boolean;
    sharers: array [Core] of boolean;
  end;

  TrackerEntry: record
    valid: boolean;
    kind: RoundKind;
    phase: Phase;
    cancelled: boolean;
    grant_acked: boolean;
    line: Line;
    way: Way;
    owner: Core;
    due: Count;
  end;

  -- messages that name an entry, between the block and the cores
  EntryTraffic: record
    inval_out: Count;
    grant_out: boolean;
    release_out: boolean;
  end;

  Payload: record
    requester: Core;
  end;

  BufferSlot: record
    state: SlotState;
    kind: OpKind;
    core: Core;
    line: Line;
    wait_entry: Entry;
  end;

  Op: record
    kind: OpKind;
    core: Core;
    line: Line;
    entry: Entry;
    slot: Slot;
  end;

  -- what an operation sees of the filter and the tracker in C3
  View: record
    ways: array [Way] of FilterEntry;
    ages: Ages;
    match: EntrySearch;
    held: array [Way] of boolean;
    free_first: EntrySearch;
    free_second: EntrySearch;
    hint_count: EntryCount;
  end;

  -- what an operation does in C3 and C4
  Action: record
    outcome: Outcome;
    wait_entry: Entry;
    placed: boolean;

    write: boolean;
    write_way: Way;
    write_entry: FilterEntry;
    write_ages: Ages;

    main: boolean;
    main_entry: Entry;
    main_kind: RoundKind;
    main_phase: Phase;
    main_line: Line;
    main_way: Way;
    main_owner: Core;
    main_due: Count;

    victim: boolean;
    victim_entry: Entry;
    victim_line: Line;
    victim_way: Way;
    victim_due: Count;

    cancel: boolean;
    release: boolean;
    claim: boolean;

    result: boolean;
    response: boolean;
    grant: boolean;
  end;

  StageRD: record
    busy: boolean;
    op: Op;
    ways: array [Way] of FilterEntry;
    ages: Ages;
  end;

  StageDC: record
    busy: boolean;
    op: Op;
    view: View;
  end;

  -- C4 also holds what rule 1 compares against, registered at the end of C3
  StageRS: record
    busy: boolean;
    op: Op;
    outcome: Outcome;
    write: boolean;
    write_way: Way;
    write_entry: FilterEntry;
    write_ages: Ages;
    payload_write: boolean;
    payload_read: boolean;
    payload_entry: Entry;
    payload_requester: Core;
    new_invals: array [Entry] of Count;
    result: boolean;
    response: boolean;
    grant: boolean;
    release: boolean;
    release_entry: Entry;
    touched: array [Line] of boolean;
    new_ways: array [Way] of boolean;
    freed: boolean;
    freed_entries: array [Entry] of boolean;
  end;

  History: record
    valid: boolean;
    way: Way;
    entry: FilterEntry;
    ages: Ages;
  end;

var
  filter: array [Way] of FilterEntry;
  ages: Ages;
  tracker: array [Entry] of TrackerEntry;
  requester: array [Entry] of Core;
  payload: array [Entry] of Payload;
  traffic: array [Entry] of EntryTraffic;
  slots: array [Slot] of BufferSlot;

  rd: StageRD;
  dc: StageDC;
  rs: StageRS;
  history: History;

  result_queue: Depth;
  response_queue: Depth;
  grant_queue: Depth;
  reserved_results: EntryCount;
  reserved_responses: EntryCount;

-- filter entries

function IsLookup(kind: OpKind): boolean;
begin
  return kind = READ | kind = STORE | kind = HINT | kind = SNOOP | kind = EVICTION;
end;

-- Grant acks and expiries neither read nor write the filter.
function UsesFilterPort(kind: OpKind): boolean;
begin
  return kind != GRANT_ACK & kind != EXPIRY;
end;

function SameEntry(a: FilterEntry; b: FilterEntry): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  end;
  if a.line != b.line | a.owned != b.owned | a.pregrant != b.pregrant then
    return false;
  end;
  for c: Core do
    if a.sharers[c] != b.sharers[c] then
      return false;
    end;
  end;
  return true;
end;

procedure MakeInvalid(var f: FilterEntry);
begin
  undefine f;
  f.valid := false;
end;

procedure MakeEntry(var f: FilterEntry; line: Line; core: Core; owned: boolean; pregrant: boolean);
begin
  f.valid := true;
  f.line := line;
  f.owned := owned;
  f.pregrant := pregrant;
  for c: Core do
    f.sharers[c] := (c = core);
  end;
end;

function Sharers(f: FilterEntry): Count;
var count: Count;
begin
  count := 0;
  for c: Core do
    if f.sharers[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function OwnedBy(f: FilterEntry; core: Core): boolean;
begin
  return f.owned & f.sharers[core];
end;

-- tracker flops

function FlopsMatch(line: Line): EntrySearch;
begin
  for e: Entry do
    if tracker[e].valid then
      if tracker[e].line = line then
        return e;
      end;
    end;
  end;
  return ENTRY_COUNT;
end;

function FlopsHeld(w: Way): boolean;
begin
  for e: Entry do
    if tracker[e].valid then
      if tracker[e].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function FlopsHints(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if tracker[e].valid then
      if tracker[e].kind = HINT_ROUND then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- The view that the current state gives: the filter with the write in C4
-- applied, and the tracker flops, which C3 writes at the end of each cycle.
function CurrentView(line: Line): View;
var v: View; first: boolean;
begin
  for w: Way do
    v.ways[w] := filter[w];
    v.ages[w] := ages[w];
  end;
  if rs.busy & rs.write then
    v.ways[rs.write_way] := rs.write_entry;
    for w: Way do
      v.ages[w] := rs.write_ages[w];
    end;
  end;
  v.match := FlopsMatch(line);
  for w: Way do
    v.held[w] := FlopsHeld(w);
  end;
  v.free_first := ENTRY_COUNT;
  v.free_second := ENTRY_COUNT;
  first := true;
  for e: Entry do
    if !tracker[e].valid then
      if first then
        v.free_first := e;
        first := false;
      elsif v.free_second = ENTRY_COUNT then
        v.free_second := e;
      end;
    end;
  end;
  v.hint_count := FlopsHints();
  return v;
end;

function NewAges(v: View; written: Way): Ages;
var a: Ages;
begin
  for w: Way do
    if w = written then
      a[w] := 0;
    else
      a[w] := 1;
    end;
  end;
  return a;
end;

function FindWay(v: View; line: Line): WaySearch;
begin
  for w: Way do
    if v.ways[w].valid then
      if v.ways[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

-- Take the lowest invalid way that no entry holds, else the oldest one that
-- no entry holds (the lowest on a tie), which becomes the victim.
function PlaceWay(v: View): WaySearch;
var best: WaySearch;
begin
  for w: Way do
    if !v.ways[w].valid & !v.held[w] then
      return w;
    end;
  end;
  best := WAY_COUNT;
  for w: Way do
    if !v.held[w] then
      if best = WAY_COUNT then
        best := w;
      elsif v.ages[w] > v.ages[best] then
        best := w;
      end;
    end;
  end;
  return best;
end;

function FreeCount(v: View): EntryCount;
begin
  if v.free_first = ENTRY_COUNT then
    return 0;
  end;
  if v.free_second = ENTRY_COUNT then
    return 1;
  end;
  return 2;
end;

-- decisions in C3

function NoAction(): Action;
var a: Action;
begin
  undefine a;
  a.outcome := DONE;
  a.placed := false;
  a.write := false;
  a.main := false;
  a.victim := false;
  a.cancel := false;
  a.release := false;
  a.claim := false;
  a.result := false;
  a.response := false;
  a.grant := false;
  return a;
end;

procedure Write(var a: Action; v: View; w: Way; f: FilterEntry);
begin
  a.write := true;
  a.write_way := w;
  a.write_entry := f;
  a.write_ages := NewAges(v, w);
end;

procedure Park(var a: Action; outcome: Outcome);
begin
  a := NoAction();
  a.outcome := outcome;
end;

-- Place a new line for a read or store miss, or return false when the
-- lookup must park.
function Place(var a: Action; v: View; op: Op; owned: boolean; pregrant: boolean): boolean;
var w: WaySearch; f: FilterEntry;
begin
  w := PlaceWay(v);
  if w = WAY_COUNT then
    return false;
  end;
  if v.ways[w].valid then
    if a.main then
      if FreeCount(v) < 2 then
        return false;
      end;
      a.victim_entry := v.free_second;
    else
      if FreeCount(v) < 1 then
        return false;
      end;
      a.victim_entry := v.free_first;
    end;
    a.victim := true;
    a.victim_line := v.ways[w].line;
    a.victim_way := w;
    a.victim_due := Sharers(v.ways[w]);
  end;
  MakeEntry(f, op.line, op.core, owned, pregrant);
  Write(a, v, w, f);
  a.placed := true;
  if a.main then
    a.main_way := w;
  end;
  return true;
end;

procedure StartMain(var a: Action; v: View; op: Op; kind: RoundKind; phase: Phase; w: Way; due: Count);
begin
  a.main := true;
  a.main_entry := v.free_first;
  a.main_kind := kind;
  a.main_phase := phase;
  a.main_line := op.line;
  a.main_way := w;
  if kind = HINT_ROUND | kind = STORE_ROUND then
    a.main_owner := op.core;
  end;
  a.main_due := due;
end;

-- The action of a lookup on the view it has. The tracker entry that the view
-- matches is read from the flops, as C3 does.
function Decide(op: Op; v: View): Action;
var a: Action; w: WaySearch; e: Entry; f: FilterEntry; others: Count;
begin
  a := NoAction();

  -- the line has an entry
  if v.match != ENTRY_COUNT then
    e := v.match;
    if op.kind = HINT then
      a.outcome := DROP;
      return a;
    end;
    a.outcome := PARK_ON_ENTRY;
    a.wait_entry := e;
    if !tracker[e].valid then
      return a;
    end;
    alias t: tracker[e] do
      if t.phase = GRANTED & op.kind = STORE & t.owner = op.core then
        a.outcome := DONE;
        a.claim := true;
        f := v.ways[t.way];
        f.pregrant := false;
        Write(a, v, t.way, f);
        a.result := true;
        a.response := true;
      elsif t.phase = GRANTED then
        a.release := true;
      elsif t.phase = COUNTING & t.kind = HINT_ROUND & !t.cancelled then
        a.cancel := true;
      end;
    end;
    return a;
  end;

  w := FindWay(v, op.line);
  switch op.kind

  case READ:
    if w != WAY_COUNT then
      if !v.ways[w].sharers[op.core] then
        f := v.ways[w];
        f.sharers[op.core] := true;
        f.owned := false;
        Write(a, v, w, f);
      end;
    elsif !Place(a, v, op, false, false) then
      Park(a, PARK_FOR_ANY);
      return a;
    end;
    a.result := true;

  case STORE:
    if w != WAY_COUNT then
      others := Sharers(v.ways[w]);
      if v.ways[w].sharers[op.core] then
        others := others - 1;
      end;
      if others > 0 then
        if FreeCount(v) = 0 then
          Park(a, PARK_FOR_ANY);
          return a;
        end;
        StartMain(a, v, op, STORE_ROUND, COUNTING, w, others);
      else
        a.response := true;
      end;
      if !OwnedBy(v.ways[w], op.core) | others > 0 then
        MakeEntry(f, op.line, op.core, true, false);
        Write(a, v, w, f);
      end;
    else
      if !Place(a, v, op, true, false) then
        Park(a, PARK_FOR_ANY);
        return a;
      end;
      a.response := true;
    end;
    a.result := true;

  case HINT:
    if v.hint_count >= HINT_ENTRY_LIMIT | FreeCount(v) = 0 then
      a.outcome := DROP;
      return a;
    end;
    if w != WAY_COUNT then
      if OwnedBy(v.ways[w], op.core) then
        a.outcome := DROP;
        return a;
      end;
      others := Sharers(v.ways[w]);
      if v.ways[w].sharers[op.core] then
        others := others - 1;
      end;
      if others > 0 then
        StartMain(a, v, op, HINT_ROUND, COUNTING, w, others);
      else
        StartMain(a, v, op, HINT_ROUND, GRANTED, w, 0);
        MakeEntry(f, op.line, op.core, true, true);
        Write(a, v, w, f);
        a.grant := true;
      end;
    else
      StartMain(a, v, op, HINT_ROUND, GRANTED, 0, 0);
      if !Place(a, v, op, true, true) then
        a := NoAction();
        a.outcome := DROP;
        return a;
      end;
      a.grant := true;
    end;

  case SNOOP, EVICTION:
    if w != WAY_COUNT then
      if FreeCount(v) = 0 then
        Park(a, PARK_FOR_ANY);
        return a;
      end;
      if op.kind = SNOOP then
        StartMain(a, v, op, SNOOP_ROUND, COUNTING, w, Sharers(v.ways[w]));
        a.result := true;
      else
        StartMain(a, v, op, EVICTION_ROUND, COUNTING, w, Sharers(v.ways[w]));
      end;
      MakeInvalid(f);
      Write(a, v, w, f);
    else
      a.result := true;
      if op.kind = SNOOP then
        a.response := true;
      end;
    end;

  else
    error "not a lookup";
  end;
  return a;
end;

-- Two actions are the same when they differ at most in which free entries
-- they take.
function SameAction(a: Action; b: Action): boolean;
begin
  if a.outcome != b.outcome then
    return false;
  end;
  if a.outcome = PARK_ON_ENTRY & a.wait_entry != b.wait_entry then
    return false;
  end;
  if a.write != b.write | a.main != b.main | a.victim != b.victim
     | a.cancel != b.cancel | a.release != b.release | a.claim != b.claim
     | a.result != b.result | a.response != b.response | a.grant != b.grant then
    return false;
  end;
  if a.write then
    if a.write_way != b.write_way | !SameEntry(a.write_entry, b.write_entry) then
      return false;
    end;
    for w: Way do
      if a.write_ages[w] != b.write_ages[w] then
        return false;
      end;
    end;
  end;
  if a.main then
    if a.main_kind != b.main_kind | a.main_phase != b.main_phase | a.main_line != b.main_line
       | a.main_way != b.main_way | a.main_due != b.main_due then
      return false;
    end;
  end;
  if a.victim then
    if a.victim_line != b.victim_line | a.victim_way != b.victim_way | a.victim_due != b.victim_due then
      return false;
    end;
  end;
  return true;
end;

-- tracker updates at the end of C3

function Outstanding(e: Entry): boolean;
begin
  alias x: traffic[e] do
    if x.inval_out > 0 | x.grant_out | x.release_out then
      return true;
    end;
  end;
  if rd.busy then
    if rd.op.kind = INVAL_ACK | rd.op.kind = GRANT_ACK | rd.op.kind = RELEASE_ACK then
      if rd.op.entry = e then
        return true;
      end;
    end;

  end;
  return false;
end;

-- Free an entry and wake the lookups that wait for it. The entry must have
-- no message out that names it, or a late ack would be taken for its next
-- use.
procedure Free(e: Entry);
begin
  assert !Outstanding(e) "entry freed with a message still naming it";
  undefine tracker[e];
  tracker[e].valid := false;
  undefine requester[e];
  rs.freed_entries[e] := true;
  for s: Slot do
    if slots[s].state = PARKED_FOR_ANY then
      slots[s].state := WAITING;
    end;
    if slots[s].state = PARKED_ON_ENTRY then
      if slots[s].wait_entry = e then
        slots[s].state := WAITING;
        undefine slots[s].wait_entry;
      end;
    end;
  end;
  rs.freed := true;
end;

procedure Allocate(e: Entry; kind: RoundKind; phase: Phase; line: Line; w: Way; due: Count);
begin
  assert !tracker[e].valid "allocating a busy entry";
  undefine tracker[e];
  tracker[e].valid := true;
  tracker[e].kind := kind;
  tracker[e].phase := phase;
  tracker[e].cancelled := false;
  tracker[e].grant_acked := false;
  tracker[e].line := line;
  tracker[e].way := w;
  tracker[e].due := due;
  rs.new_invals[e] := due;
  rs.new_ways[w] := true;
  rs.touched[line] := true;
end;

procedure ClearStageRS();
begin
  undefine rs;
  rs.busy := false;
  rs.write := false;
  rs.payload_write := false;
  rs.payload_read := false;
  rs.result := false;
  rs.response := false;
  rs.grant := false;
  rs.release := false;
  rs.freed := false;
  for e: Entry do
    rs.new_invals[e] := 0;
    rs.freed_entries[e] := false;
  end;
  for l: Line do
    rs.touched[l] := false;
  end;
  for w: Way do
    rs.new_ways[w] := false;
  end;
end;

procedure WakeOrPark(s: Slot; a: Action);
begin
  switch a.outcome
  case REPLAY:
    slots[s].state := WAITING;
  case PARK_FOR_ANY:
    slots[s].state := PARKED_FOR_ANY;
  case PARK_ON_ENTRY:
    slots[s].state := PARKED_ON_ENTRY;
    slots[s].wait_entry := a.wait_entry;
  else
  end;
end;

-- Apply a lookup's action: tracker flops now, the rest in C4.
procedure ApplyLookup(op: Op; a: Action);
var e: Entry;
begin
  rs.outcome := a.outcome;
  WakeOrPark(op.slot, a);
  if a.outcome = REPLAY then
    return;
  end;

  if a.write then
    rs.write := true;
    rs.write_way := a.write_way;
    rs.write_entry := a.write_entry;
    rs.write_ages := a.write_ages;
  end;

  -- matched entry
  if a.outcome = PARK_ON_ENTRY | a.claim then
    rs.touched[op.line] := true;
    e := a.wait_entry;
    if a.cancel then
      tracker[e].cancelled := true;
    end;
    if a.release then
      tracker[e].phase := RELEASING;
      rs.release := true;
      rs.release_entry := e;
      rs.payload_read := true;
      rs.payload_entry := e;
    end;
    if a.claim then
      if tracker[e].grant_acked then
        Free(e);
      else
        tracker[e].phase := CLOSING;
      end;
    end;
  end;

  -- new entries
  if a.victim then
    assert FlopsMatch(a.victim_line) = ENTRY_COUNT & !FlopsHeld(a.victim_way)
      "a line with an active entry is chosen as victim";
  end;
  if a.main then
    Allocate(a.main_entry, a.main_kind, a.main_phase, a.main_line, a.main_way, a.main_due);
    if a.main_kind = HINT_ROUND then
      tracker[a.main_entry].owner := op.core;
    end;
    if a.main_kind = STORE_ROUND then
      requester[a.main_entry] := op.core;
      rs.payload_requester := op.core;
      if QUEUES then
        reserved_responses := reserved_responses + 1;
      end;
    end;
    if a.main_kind = SNOOP_ROUND then
      if QUEUES then
        reserved_responses := reserved_responses + 1;
      end;
    end;
    if a.main_kind = EVICTION_ROUND then
      if QUEUES then
        reserved_results := reserved_results + 1;
      end;
    end;
    rs.payload_write := true;
    rs.payload_entry := a.main_entry;
  end;
  if a.victim then
    Allocate(a.victim_entry, VICTIM_ROUND, COUNTING, a.victim_line, a.victim_way, a.victim_due);
  end;

  -- messages
  if a.result | a.response then
    assert !(exists x: Entry do tracker[x].valid & tracker[x].line = op.line
             & (tracker[x].phase = GRANTED | tracker[x].phase = RELEASING) endexists) | a.claim
      "result or response before the grant is withdrawn";
  end;
  rs.result := a.result;
  rs.response := a.response;
  if a.grant then
    rs.grant := true;
    rs.release_entry := a.main_entry;
  end;
end;

-- Internal operations act on their entry's flops, which are current in C3.
-- Their filter writes take the way and its age from the forwarded view.
procedure ApplyInternal(op: Op; v: View; now: View);
var e: Entry; f: FilterEntry;
begin
  e := op.entry;
  rs.outcome := DONE;
  alias t: tracker[e] do
    switch op.kind

    case INVAL_ACK:
      assert t.valid & t.phase = COUNTING & t.due > 0 "invalidation ack not expected";
      if RULE1_INTERNAL_LINES then
        rs.touched[t.line] := true;
      end;
      t.due := t.due - 1;
      if t.due = 0 then
        switch t.kind
        case HINT_ROUND:
          if t.cancelled then
            Free(e);
          else
            assert v.ways[t.way].valid & v.ways[t.way].line = t.line "hint entry lost its way";
            assert SameEntry(v.ways[t.way], now.ways[t.way]) "last ack acts on a stale filter entry";
            MakeEntry(f, t.line, t.owner, true, true);
            rs.write := true;
            rs.write_way := t.way;
            rs.write_entry := f;
            rs.write_ages := NewAges(v, t.way);
            assert rs.write_ages = NewAges(now, t.way) "last ack acts on stale replacement state";
            t.phase := GRANTED;
            rs.grant := true;
            rs.release_entry := e;
            rs.payload_read := true;
            rs.payload_entry := e;
          end;
        case STORE_ROUND:
          rs.response := true;
          rs.payload_read := true;
          rs.payload_entry := e;
          rs.payload_requester := requester[e];
          if QUEUES then
            reserved_responses := reserved_responses - 1;
          end;
          Free(e);
        case SNOOP_ROUND:
          rs.response := true;
          rs.payload_read := true;
          rs.payload_entry := e;
          if QUEUES then
            reserved_responses := reserved_responses - 1;
          end;
          Free(e);
        case EVICTION_ROUND:
          rs.result := true;
          rs.payload_read := true;
          rs.payload_entry := e;
          if QUEUES then
            reserved_results := reserved_results - 1;
          end;
          Free(e);
        case VICTIM_ROUND:
          Free(e);
        end;
      end;

    case GRANT_ACK:
      assert t.valid & t.kind = HINT_ROUND & t.phase != COUNTING & !t.grant_acked "grant ack not expected";
      if RULE1_INTERNAL_LINES then
        rs.touched[t.line] := true;
      end;
      t.grant_acked := true;
      if t.phase = CLOSING then
        Free(e);
      end;

    case RELEASE_ACK:
      assert t.valid & t.phase = RELEASING "release ack not expected";
      if RULE1_INTERNAL_LINES then
        rs.touched[t.line] := true;
      end;
      assert SameEntry(v.ways[t.way], now.ways[t.way]) "release ack acts on a stale filter entry";
      MakeEntry(f, t.line, t.owner, false, false);
      rs.write := true;
      rs.write_way := t.way;
      rs.write_entry := f;
      rs.write_ages := NewAges(v, t.way);
      assert rs.write_ages = NewAges(now, t.way) "release ack acts on stale replacement state";
      if t.grant_acked then
        Free(e);
      else
        t.phase := CLOSING;
      end;

    case EXPIRY:
      if t.valid then
        if t.phase = GRANTED then
          if RULE1_INTERNAL_LINES then
            rs.touched[t.line] := true;
          end;
          t.phase := RELEASING;
          rs.release := true;
          rs.release_entry := e;
          rs.payload_read := true;
          rs.payload_entry := e;
        end;
      end;

    else
      error "not an internal operation";
    end;
  end;
end;

-- issue in C1

function InFlight(): 0 .. 3;
var count: 0 .. 3;
begin
  count := 0;
  if rd.busy then
    count := count + 1;
  end;
  if dc.busy then
    count := count + 1;
  end;
  if rs.busy then
    count := count + 1;
  end;
  return count;
end;

-- Rule 3: a filter write in C4 holds the port.
function PortFree(kind: OpKind): boolean;
begin
  return !UsesFilterPort(kind) | !(rs.busy & rs.write);
end;

-- Rule 6: room for this operation and every one in flight.
function RoomForLookup(): boolean;
var n: 0 .. 4;
begin
  if !QUEUES then
    return true;
  end;
  n := InFlight() + 1;
  return result_queue + reserved_results + n <= QUEUE_DEPTH
    & response_queue + reserved_responses + n <= QUEUE_DEPTH
    & grant_queue + n <= QUEUE_DEPTH;
end;

function RoomForInternal(): boolean;
begin
  if !QUEUES then
    return true;
  end;
  if RULE6_INTERNAL_IN_FLIGHT then
    return grant_queue + InFlight() + 1 <= QUEUE_DEPTH;
  end;
  return grant_queue + 1 <= QUEUE_DEPTH;
end;

function InternalKind(k: 0 .. 3): OpKind;
begin
  switch k
  case 0: return INVAL_ACK;
  case 1: return GRANT_ACK;
  case 2: return RELEASE_ACK;
  else return EXPIRY;
  end;
end;

-- An ack may arrive once its message is out, and a timer may expire while
-- its entry is granted.
function InternalReady(e: Entry; k: 0 .. 3): boolean;
var waiting: boolean;
begin
  switch k
  case 0: waiting := traffic[e].inval_out > 0;
  case 1: waiting := traffic[e].grant_out;
  case 2: waiting := traffic[e].release_out;
  else waiting := tracker[e].valid & tracker[e].phase = GRANTED;
  end;
  return waiting & PortFree(InternalKind(k)) & RoomForInternal();
end;

function Active(): 0 .. SLOT_COUNT + ENTRY_COUNT;
var count: 0 .. SLOT_COUNT + ENTRY_COUNT;
begin
  count := 0;
  for s: Slot do
    if slots[s].state != EMPTY then
      count := count + 1;
    end;
  end;
  for e: Entry do
    if tracker[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function FirstEmptySlot(): 0 .. SLOT_COUNT;
begin
  for s: Slot do
    if slots[s].state = EMPTY then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

startstate
begin
  for w: Way do
    MakeInvalid(filter[w]);
    ages[w] := 0;
  end;
  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
    undefine requester[e];
    undefine payload[e];
    traffic[e].inval_out := 0;
    traffic[e].grant_out := false;
    traffic[e].release_out := false;
  end;
  for s: Slot do
    undefine slots[s];
    slots[s].state := EMPTY;
  end;
  undefine rd;
  rd.busy := false;
  undefine dc;
  dc.busy := false;
  ClearStageRS();
  undefine history;
  history.valid := false;
  result_queue := 0;
  response_queue := 0;
  grant_queue := 0;
  reserved_results := 0;
  reserved_responses := 0;
end;

-- one clock cycle

procedure Clock(issue: boolean; next: Op);
var
    read_ways: array [Way] of FilterEntry;
    read_ages: Ages;
    view: View;
    now: View;
    act: Action;
    acting: boolean;
    lookup: boolean;
    registered: View;
    taken: array [Entry] of boolean;
    first: boolean;
  begin
    -- C1: the selected operation reads the filter at the end of the cycle
    if issue & UsesFilterPort(next.kind) then
      assert !(rs.busy & rs.write) "filter read and write in one cycle";
    end;
    for w: Way do
      read_ways[w] := filter[w];
      read_ages[w] := ages[w];
    end;

    -- C3: forward the newest writes, check rule 1, decide
    acting := false;
    lookup := false;
    if dc.busy then
      view := dc.view;
      for w: Way do
        if rs.busy & rs.write & rs.write_way = w then
          view.ways[w] := rs.write_entry;
        elsif history.valid & history.way = w then
          view.ways[w] := history.entry;
        end;
      end;
      if rs.busy & rs.write then
        view.ages := rs.write_ages;
      elsif history.valid then
        view.ages := history.ages;
      end;
      if RULE1_NEW_WAYS & rs.busy then
        for w: Way do
          if rs.new_ways[w] then
            view.held[w] := true;
          end;
        end;
      end;
      lookup := IsLookup(dc.op.kind);
      if lookup then
        now := CurrentView(dc.op.line);
        if rs.busy & rs.touched[dc.op.line] then
          act := NoAction();
          act.outcome := REPLAY;
        else
          act := Decide(dc.op, view);
          if RULE5_REPLAY_AFTER_FREE & (act.outcome = PARK_FOR_ANY | act.placed) & rs.busy & rs.freed then
            act.outcome := REPLAY;
          end;
          if act.outcome != REPLAY & !(dc.op.kind = HINT & act.outcome = DROP) then
            assert SameAction(act, Decide(dc.op, now)) "operation acts on stale filter or tracker state";
          end;
          if act.outcome != REPLAY & view.match = ENTRY_COUNT & FindWay(view, dc.op.line) = WAY_COUNT then
            for w: Way do
              assert !now.held[w] | view.held[w] "a placing lookup misses a way that an entry holds";
            end;
          end;
        end;
      else
        for w: Way do
          now.ways[w] := filter[w];
          now.ages[w] := ages[w];
        end;
        if rs.busy & rs.write then
          now.ways[rs.write_way] := rs.write_entry;
          now.ages := rs.write_ages;
        end;
      end;
      acting := true;
    end;

    -- C2: tracker match from the flops, skipping what C3 takes now
    if rd.busy & IsLookup(rd.op.kind) then
      for x: Entry do
        taken[x] := false;
      end;
      if acting & lookup then
        if act.outcome = DONE & act.main then
          taken[act.main_entry] := true;
        end;
        if act.outcome = DONE & act.victim then
          taken[act.victim_entry] := true;
        end;
      end;
      undefine registered;
      registered.match := FlopsMatch(rd.op.line);
      for w: Way do
        registered.held[w] := FlopsHeld(w);
      end;
      registered.free_first := ENTRY_COUNT;
      registered.free_second := ENTRY_COUNT;
      first := true;
      for x: Entry do
        if !tracker[x].valid & !taken[x] then
          if first then
            registered.free_first := x;
            first := false;
          elsif registered.free_second = ENTRY_COUNT then
            registered.free_second := x;
          end;
        end;
      end;
      registered.hint_count := FlopsHints();
      if acting & lookup then
        if act.outcome = DONE & act.main then
          if act.main_kind = HINT_ROUND then
            registered.hint_count := registered.hint_count + 1;
          end;
        end;
      end;
      registered.ways := rd.ways;
      registered.ages := rd.ages;
    end;

    -- C4: write the filter, access the payload, queue the messages
    if rs.busy then
      if rs.write then
        filter[rs.write_way] := rs.write_entry;
        ages := rs.write_ages;
        history.valid := true;
        history.way := rs.write_way;
        history.entry := rs.write_entry;
        history.ages := rs.write_ages;
      else
        undefine history;
        history.valid := false;
      end;
      assert !(rs.payload_write & rs.payload_read) "two payload accesses";
      if rs.payload_write then
        if !isundefined(rs.payload_requester) then
          payload[rs.payload_entry].requester := rs.payload_requester;
        else
          undefine payload[rs.payload_entry];
        end;
      end;
      if rs.payload_read & rs.response & rs.op.kind = INVAL_ACK then
        if !isundefined(rs.payload_requester) then
          assert !isundefined(payload[rs.payload_entry].requester)
            & payload[rs.payload_entry].requester = rs.payload_requester
            "payload names the wrong requester";
        end;
      end;
      -- Clear the payload rows of freed entries once they are read. The
      -- macro keeps the old data, but no operation reads it before the next
      -- allocation writes it.
      for x: Entry do
        if rs.freed_entries[x] then
          undefine payload[x];
        end;
      end;
      if rs.result & QUEUES then
        assert result_queue < QUEUE_DEPTH "LLC result queue overflow";
        result_queue := result_queue + 1;
      end;
      if rs.response & QUEUES then
        assert response_queue < QUEUE_DEPTH "response queue overflow";
        response_queue := response_queue + 1;
      end;
      if (rs.grant | rs.release) & QUEUES then
        assert grant_queue < QUEUE_DEPTH "grant and release queue overflow";
        grant_queue := grant_queue + 1;
      end;
      if rs.grant then
        traffic[rs.release_entry].grant_out := true;
      end;
      if rs.release then
        traffic[rs.release_entry].release_out := true;
      end;
      for x: Entry do
        traffic[x].inval_out := traffic[x].inval_out + rs.new_invals[x];
      end;
      if IsLookup(rs.op.kind) & (rs.outcome = DONE | rs.outcome = DROP) then
        undefine slots[rs.op.slot];
        slots[rs.op.slot].state := EMPTY;
      end;
    else
      undefine history;
      history.valid := false;
    end;

    -- C3 into C4: tracker flops written at the end of the cycle
    ClearStageRS();
    if acting then
      rs.busy := true;
      rs.op := dc.op;
      if lookup then
        ApplyLookup(dc.op, act);
      else
        ApplyInternal(dc.op, view, now);
      end;
    end;

    -- C2 into C3
    if rd.busy then
      dc.busy := true;
      dc.op := rd.op;
      if IsLookup(rd.op.kind) then
        dc.view := registered;
      else
        undefine dc.view;
        dc.view.ways := rd.ways;
        dc.view.ages := rd.ages;
      end;
    else
      undefine dc;
      dc.busy := false;
    end;

    -- C1 into C2
    if issue then
      rd.busy := true;
      rd.op := next;
      if UsesFilterPort(next.kind) then
        for w: Way do
          rd.ways[w] := read_ways[w];
        end;
        rd.ages := read_ages;
      else
        undefine rd.ways;
        undefine rd.ages;
      end;
    else
      undefine rd;
      rd.busy := false;
    end;
  end;

-- Issue an ack or an expiry, reissue a waiting lookup, take a new one, or
-- leave a bubble.
ruleset e: Entry; k: 0 .. 3 do
  rule "clock, internal operation issues"
    InternalReady(e, k)
  ==>
  var next: Op;
  begin
    undefine next;
    next.kind := InternalKind(k);
    next.entry := e;
    switch k
    case 0: traffic[e].inval_out := traffic[e].inval_out - 1;
    case 1: traffic[e].grant_out := false;
    case 2: traffic[e].release_out := false;
    else
    end;
    Clock(true, next);
  end;
end;

ruleset s: Slot do
  rule "clock, waiting lookup issues"
    slots[s].state = WAITING & PortFree(slots[s].kind) & RoomForLookup()
  ==>
  var next: Op;
  begin
    undefine next;
    next.kind := slots[s].kind;
    if next.kind = READ | next.kind = STORE | next.kind = HINT then
      next.core := slots[s].core;
    end;
    next.line := slots[s].line;
    next.slot := s;
    slots[s].state := IN_FLIGHT;
    Clock(true, next);
  end;
end;

ruleset k: OpKind; c: Core; l: Line do
  rule "clock, new lookup issues"
    IsLookup(k) & (HINTS | k != HINT) & (SNOOPS | k != SNOOP) & (EVICTIONS | k != EVICTION)
    & FirstEmptySlot() != SLOT_COUNT & Active() < ACTIVE_LIMIT
    & PortFree(k) & RoomForLookup()
  ==>
  var next: Op; s: Slot;
  begin
    s := FirstEmptySlot();
    undefine next;
    next.kind := k;
    if k = READ | k = STORE | k = HINT then
      next.core := c;
    end;
    next.line := l;
    next.slot := s;
    slots[s].state := IN_FLIGHT;
    slots[s].kind := k;
    if k = READ | k = STORE | k = HINT then
      slots[s].core := c;
    end;
    slots[s].line := l;
    Clock(true, next);
  end;
end;

rule "clock, bubble"
  true
==>
var next: Op;
begin
  undefine next;
  Clock(false, next);
end;

-- egress drains

rule "LLC takes a result" result_queue > 0 ==> begin result_queue := result_queue - 1; end;
rule "a response leaves" response_queue > 0 ==> begin response_queue := response_queue - 1; end;
rule "a grant or release leaves" grant_queue > 0 ==> begin grant_queue := grant_queue - 1; end;

-- filter state

function Current(w: Way): FilterEntry;
begin
  if rs.busy & rs.write & rs.write_way = w then
    return rs.write_entry;
  end;
  return filter[w];
end;

function FilterWellFormed(): boolean;
var f: array [Way] of FilterEntry;
begin
  for w: Way do
    f[w] := Current(w);
  end;
  for w: Way do
    if f[w].valid then
      if Sharers(f[w]) = 0 then
        return false;
      end;
      if f[w].owned & Sharers(f[w]) != 1 then
        return false;
      end;
      if f[w].pregrant & !f[w].owned then
        return false;
      end;
      for v: Way do
        if v != w & f[v].valid then
          if f[v].line = f[w].line then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- A granted or releasing entry and the pregrant bit of its filter entry
-- always go together.
function GrantsAgree(): boolean;
var f: array [Way] of FilterEntry; found: boolean;
begin
  for w: Way do
    f[w] := Current(w);
  end;
  for e: Entry do
    alias t: tracker[e] do
      if t.valid then
        if t.phase = GRANTED | t.phase = RELEASING then
          if !f[t.way].valid then
            return false;
          end;
          if f[t.way].line != t.line | !f[t.way].pregrant | !f[t.way].sharers[t.owner] then
            return false;
          end;
        end;
        if t.kind = HINT_ROUND & t.phase = COUNTING then
          if !f[t.way].valid then
            return false;
          end;
          if f[t.way].line != t.line then
            return false;
          end;
        end;
      end;
    end;
  end;
  for w: Way do
    if f[w].valid then
      if f[w].pregrant then
        found := false;
        for e: Entry do
          if tracker[e].valid then
            if tracker[e].way = w & tracker[e].line = f[w].line
               & (tracker[e].phase = GRANTED | tracker[e].phase = RELEASING) then
              found := true;
            end;
          end;
        end;
        if !found then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "filter entries are well formed" FilterWellFormed();

invariant "grants in the tracker and the filter agree" GrantsAgree();

-- tracker state

invariant "one entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
  endforall endforall;

invariant "a parked lookup waits on a live entry"
  forall s: Slot do
    slots[s].state = PARKED_ON_ENTRY -> tracker[slots[s].wait_entry].valid
  endforall;

invariant "reservations match the rounds"
  reserved_responses <= ENTRY_COUNT & reserved_results <= ENTRY_COUNT;

-- progress

liveness "every lookup leaves and every entry is freed"
  (forall s: Slot do slots[s].state = EMPTY endforall)
  & (forall e: Entry do !tracker[e].valid endforall);

-- reach

cover "a lookup is replayed by rule 1" rs.busy & rs.outcome = REPLAY;
cover "a lookup parks on an entry" exists s: Slot do slots[s].state = PARKED_ON_ENTRY endexists;
cover "a lookup parks for a free entry or way"
  LINE_COUNT <= WAY_COUNT | exists s: Slot do slots[s].state = PARKED_FOR_ANY endexists;
cover "a lookup in C3 takes both forwarded writes"
  SLOT_COUNT < 3 | (dc.busy & IsLookup(dc.op.kind) & rs.busy & rs.write & history.valid);
cover "a claim before the grant ack"
  !HINTS | exists e: Entry do tracker[e].valid & tracker[e].phase = CLOSING endexists;
cover "an expiry meets a claimed entry"
  !HINTS | (dc.busy & dc.op.kind = EXPIRY
            & exists e: Entry do e = dc.op.entry & tracker[e].valid & tracker[e].phase = CLOSING endexists);
cover "a victim round"
  LINE_COUNT <= WAY_COUNT | exists e: Entry do tracker[e].valid & tracker[e].kind = VICTIM_ROUND endexists;
cover "both entries busy" LINE_COUNT = 1 | forall e: Entry do tracker[e].valid endforall;
cover "three operations in flight" rd.busy & dc.busy & rs.busy;
cover "an egress queue is full"
  !QUEUES | result_queue = QUEUE_DEPTH | response_queue = QUEUE_DEPTH | grant_queue = QUEUE_DEPTH;
