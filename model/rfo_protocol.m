-- kilgore_rfo pre-grant protocol, message level

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;

  -- Hints may hold every entry but one here, as the block keeps four of its
  -- entries for demand rounds and the model has only two.
  HINT_ENTRY_LIMIT: 1;

  -- A core that is invalidated while its store miss is outstanding discards
  -- that miss's response and sends the store miss again. Set this to false to
  -- see the lost write that the rule avoids.
  CORE_REISSUES_STORE: true;

  -- Requests, hints, snoops and evictions open at once, over all lines.
  OPEN_LIMIT: 2;

  -- sources of snoops and LLC evictions
  SNOOP_AGENT: true;
  LLC_EVICTIONS: true;

  INVAL_DEPTH: ENTRY_COUNT;
  GRANT_DEPTH: 2 * ENTRY_COUNT;
  RESPONSE_DEPTH: 2 * LINE_COUNT;
  ACK_DEPTH: 3 * ENTRY_COUNT;
  RESULT_DEPTH: CORE_COUNT * LINE_COUNT + 2;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Way: 0 .. WAY_COUNT - 1;
  WaySearch: 0 .. WAY_COUNT;
  Count: 0 .. CORE_COUNT;

  CacheState: enum { INVALID, SHARED, MODIFIED };
  Request: enum { NO_REQUEST, READ, STORE };
  RoundKind: enum { HINT_ROUND, STORE_ROUND, SNOOP_ROUND, EVICTION_ROUND, VICTIM_ROUND };
  Phase: enum { COUNTING, GRANTED, RELEASING, CLOSING };
  AckKind: enum { INVAL_ACK, GRANT_ACK, RELEASE_ACK };
  GrantKind: enum { GRANT, RELEASE };
  ResultKind: enum { READ_RESULT, STORE_RESULT, SNOOP_RESULT, EVICTION_RESULT };

  -- filter and tracker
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
    client: Core;
    due: Count;
  end;

  -- requests held at the home
  RequestSlot: record
    kind: Request;
    parked: boolean;
  end;

  AgentSlot: record
    active: boolean;
    at_home: boolean;
    parked: boolean;
    line: Line;
  end;

  -- channels
  InvalMessage: record
    line: Line;
    entry: Entry;
  end;
  InvalQueue: record
    count: 0 .. INVAL_DEPTH;
    items: array [0 .. INVAL_DEPTH - 1] of InvalMessage;
  end;

  GrantMessage: record
    kind: GrantKind;
    line: Line;
    entry: Entry;
  end;
  GrantQueue: record
    count: 0 .. GRANT_DEPTH;
    items: array [0 .. GRANT_DEPTH - 1] of GrantMessage;
  end;

  ResponseQueue: record
    count: 0 .. RESPONSE_DEPTH;
    items: array [0 .. RESPONSE_DEPTH - 1] of Line;
  end;

  AckMessage: record
    kind: AckKind;
    entry: Entry;
  end;
  AckQueue: record
    count: 0 .. ACK_DEPTH;
    items: array [0 .. ACK_DEPTH - 1] of AckMessage;
  end;

  Result: record
    kind: ResultKind;
    core: Core;
    line: Line;
    owned: boolean;
    owner: Core;
    claimed: boolean;
  end;
  ResultQueue: record
    count: 0 .. RESULT_DEPTH;
    items: array [0 .. RESULT_DEPTH - 1] of Result;
  end;

  -- a core's view of one line
  CoreLine: record
    state: CacheState;
    fresh: boolean;
    pending: Request;
    served: boolean;
    got_data: boolean;
    data_fresh: boolean;
    got_response: boolean;
    invalidated: boolean;
  end;

var
  filter: array [Way] of FilterEntry;
  tracker: array [Entry] of TrackerEntry;

  requests: array [Core] of array [Line] of RequestSlot;
  hints: array [Core] of array [Line] of boolean;
  snoop: AgentSlot;
  eviction: AgentSlot;

  inval_channel: array [Core] of InvalQueue;
  grant_channel: array [Core] of GrantQueue;
  response_channel: array [Core] of ResponseQueue;
  agent_response: boolean;
  ack_channel: array [Core] of AckQueue;
  result_channel: ResultQueue;

  caches: array [Core] of array [Line] of CoreLine;
  memory_fresh: array [Line] of boolean;

-- queue handling

procedure PushInval(var queue: InvalQueue; line: Line; entry: Entry);
begin
  assert queue.count < INVAL_DEPTH "invalidation channel overflow";
  queue.items[queue.count].line := line;
  queue.items[queue.count].entry := entry;
  queue.count := queue.count + 1;
end;

procedure PopInval(var queue: InvalQueue);
begin
  for i := 0 to INVAL_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure PushGrant(var queue: GrantQueue; kind: GrantKind; line: Line; entry: Entry);
begin
  assert queue.count < GRANT_DEPTH "grant channel overflow";
  queue.items[queue.count].kind := kind;
  queue.items[queue.count].line := line;
  queue.items[queue.count].entry := entry;
  queue.count := queue.count + 1;
end;

procedure PopGrant(var queue: GrantQueue);
begin
  for i := 0 to GRANT_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure PushResponse(var queue: ResponseQueue; line: Line);
begin
  assert queue.count < RESPONSE_DEPTH "response channel overflow";
  queue.items[queue.count] := line;
  queue.count := queue.count + 1;
end;

procedure PopResponse(var queue: ResponseQueue);
begin
  for i := 0 to RESPONSE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure PushAck(var queue: AckQueue; kind: AckKind; entry: Entry);
begin
  assert queue.count < ACK_DEPTH "ack channel overflow";
  queue.items[queue.count].kind := kind;
  queue.items[queue.count].entry := entry;
  queue.count := queue.count + 1;
end;

procedure PopAck(var queue: AckQueue);
begin
  for i := 0 to ACK_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure PopResult();
begin
  for i := 0 to RESULT_DEPTH - 2 do
    if i + 1 < result_channel.count then
      result_channel.items[i] := result_channel.items[i + 1];
    end;
  end;
  result_channel.count := result_channel.count - 1;
  undefine result_channel.items[result_channel.count];
end;

-- checks on what the home hands out

-- A core holds a line when it has a copy, or when a request that the home
-- has served will give it one.
function Holds(core: Core; line: Line): boolean;
begin
  alias c: caches[core][line] do
    if c.state != INVALID then
      return true;
    end;
    if !c.served then
      return false;
    end;
    if c.pending = READ then
      return !c.invalidated;
    end;
    if c.pending = STORE then
      return !(c.invalidated & CORE_REISSUES_STORE);
    end;
    return false;
  end;
end;

function InvalInFlight(core: Core; line: Line): boolean;
begin
  for i := 0 to INVAL_DEPTH - 1 do
    if i < inval_channel[core].count then
      if inval_channel[core].items[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function GrantOpen(line: Line): boolean;
begin
  return exists e: Entry do
    tracker[e].valid & tracker[e].line = line
    & (tracker[e].phase = GRANTED | tracker[e].phase = RELEASING)
  endexists;
end;

procedure CheckNoHolder(line: Line);
begin
  for c: Core do
    assert !Holds(c, line) "a core still holds the line";
  end;
end;

procedure CheckNoOtherHolder(line: Line; keep: Core);
begin
  for c: Core do
    if c != keep then
      assert !Holds(c, line) "another core still holds the line";
    end;
  end;
end;

-- messages out of the home

procedure SendResult(kind: ResultKind; line: Line; claimed: boolean);
begin
  assert !GrantOpen(line) | claimed "LLC result before the grant is withdrawn";
  assert result_channel.count < RESULT_DEPTH "result channel overflow";
  alias r: result_channel.items[result_channel.count] do
    r.kind := kind;
    r.line := line;
    r.claimed := claimed;
    r.owned := false;
  end;
  result_channel.count := result_channel.count + 1;
end;

-- Name the requester, and the core that owned the line before, in the
-- result just sent.
procedure SetResultCore(core: Core);
begin
  result_channel.items[result_channel.count - 1].core := core;
end;

procedure SetResultOwner(owner: Core);
begin
  result_channel.items[result_channel.count - 1].owned := true;
  result_channel.items[result_channel.count - 1].owner := owner;
end;

procedure SendStoreResponse(core: Core; line: Line; claimed: boolean);
begin
  assert !GrantOpen(line) | claimed "response before the grant is withdrawn";
  CheckNoOtherHolder(line, core);
  PushResponse(response_channel[core], line);
end;

procedure SendAgentResponse(line: Line);
begin
  assert !GrantOpen(line) "response before the grant is withdrawn";
  CheckNoHolder(line);
  assert !agent_response "second snoop response";
  agent_response := true;
end;

-- filter and tracker lookups

function FindWay(line: Line): WaySearch;
begin
  for w: Way do
    if filter[w].valid then
      if filter[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function WayHeld(w: Way): boolean;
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

-- Take the lowest invalid way that no entry holds, else the lowest valid one
-- that no entry holds, which becomes the victim.
function PlaceWay(): WaySearch;
begin
  for w: Way do
    if !filter[w].valid & !WayHeld(w) then
      return w;
    end;
  end;
  for w: Way do
    if !WayHeld(w) then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function LineHasEntry(line: Line): boolean;
begin
  return exists e: Entry do tracker[e].valid & tracker[e].line = line endexists;
end;

function EntryOf(line: Line): Entry;
begin
  for e: Entry do
    if tracker[e].valid then
      if tracker[e].line = line then
        return e;
      end;
    end;
  end;
  error "no entry for the line";
end;

function FreeEntries(): Count;
var count: Count;
begin
  count := 0;
  for e: Entry do
    if !tracker[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function HintEntries(): Count;
var count: Count;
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

function FirstFree(): Entry;
begin
  for e: Entry do
    if !tracker[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function SoleSharer(w: Way): Core;
begin
  for c: Core do
    if filter[w].sharers[c] then
      return c;
    end;
  end;
  error "valid filter entry without a sharer";
end;

function OtherSharers(w: Way; core: Core): boolean;
begin
  return exists c: Core do c != core & filter[w].sharers[c] endexists;
end;

procedure ClearWay(w: Way);
begin
  undefine filter[w];
  filter[w].valid := false;
end;

procedure WriteWay(w: Way; line: Line; core: Core; owned: boolean; pregrant: boolean);
begin
  filter[w].valid := true;
  filter[w].line := line;
  filter[w].owned := owned;
  filter[w].pregrant := pregrant;
  for c: Core do
    filter[w].sharers[c] := (c = core);
  end;
end;

-- rounds

procedure Unpark();
begin
  for c: Core do
    for l: Line do
      requests[c][l].parked := false;
    end;
  end;
  snoop.parked := false;
  eviction.parked := false;
end;

procedure Free(e: Entry);
begin
  undefine tracker[e];
  tracker[e].valid := false;
  Unpark();
end;

function NewEntry(kind: RoundKind; line: Line; w: Way): Entry;
var e: Entry;
begin
  e := FirstFree();
  undefine tracker[e];
  tracker[e].valid := true;
  tracker[e].kind := kind;
  tracker[e].phase := COUNTING;
  tracker[e].cancelled := false;
  tracker[e].grant_acked := false;
  tracker[e].line := line;
  tracker[e].way := w;
  tracker[e].due := 0;
  return e;
end;

procedure Invalidate(e: Entry; core: Core);
begin
  PushInval(inval_channel[core], tracker[e].line, e);
  tracker[e].due := tracker[e].due + 1;
end;

-- Invalidate every sharer of way w.
function StartRound(kind: RoundKind; line: Line; w: Way): Entry;
var e: Entry;
begin
  e := NewEntry(kind, line, w);
  for c: Core do
    if filter[w].sharers[c] then
      Invalidate(e, c);
    end;
  end;
  assert tracker[e].due > 0 "round with nothing to invalidate";
  return e;
end;

-- Invalidate every sharer of way w but the client.
function StartClientRound(kind: RoundKind; line: Line; w: Way; client: Core): Entry;
var e: Entry;
begin
  e := NewEntry(kind, line, w);
  tracker[e].client := client;
  for c: Core do
    if filter[w].sharers[c] & c != client then
      Invalidate(e, c);
    end;
  end;
  assert tracker[e].due > 0 "round with nothing to invalidate";
  return e;
end;

procedure StartGrant(line: Line; w: Way; client: Core);
var e: Entry;
begin
  e := FirstFree();
  undefine tracker[e];
  tracker[e].valid := true;
  tracker[e].kind := HINT_ROUND;
  tracker[e].phase := GRANTED;
  tracker[e].cancelled := false;
  tracker[e].grant_acked := false;
  tracker[e].line := line;
  tracker[e].way := w;
  tracker[e].client := client;
  tracker[e].due := 0;
  PushGrant(grant_channel[client], GRANT, line, e);
end;

procedure StartRelease(e: Entry);
begin
  PushGrant(grant_channel[tracker[e].client], RELEASE, tracker[e].line, e);
  tracker[e].phase := RELEASING;
end;

-- Back-invalidate the line in way w before it is overwritten.
procedure EvictVictim(w: Way);
var e: Entry;
begin
  e := StartRound(VICTIM_ROUND, filter[w].line, w);
end;

-- lookups

-- Act on the entry that a lookup other than a hint finds on its line. Every
-- such lookup parks, except the client's store miss that claims its grant.
procedure MeetEntry(line: Line);
var e: Entry;
begin
  e := EntryOf(line);
  if tracker[e].phase = COUNTING & tracker[e].kind = HINT_ROUND then
    tracker[e].cancelled := true;
  end;
  if tracker[e].phase = GRANTED then
    StartRelease(e);
  end;
end;

function Claims(line: Line; core: Core): boolean;
var e: Entry;
begin
  e := EntryOf(line);
  return tracker[e].phase = GRANTED & tracker[e].client = core;
end;

procedure Claim(line: Line; core: Core);
var e: Entry;
begin
  e := EntryOf(line);
  alias t: tracker[e] do
    filter[t.way].pregrant := false;
    SendStoreResponse(core, line, true);
    SendResult(STORE_RESULT, line, true);
    SetResultCore(core);
    if t.grant_acked then
      Free(e);
    else
      t.phase := CLOSING;
    end;
  end;
end;

function LookupRead(core: Core; line: Line): boolean;
var w: WaySearch;
begin
  if LineHasEntry(line) then
    MeetEntry(line);
    return false;
  end;
  w := FindWay(line);
  if w != WAY_COUNT then
    assert !filter[w].pregrant "pregrant without an entry";
    SendResult(READ_RESULT, line, false);
    SetResultCore(core);
    if !filter[w].sharers[core] then
      if filter[w].owned then
        SetResultOwner(SoleSharer(w));
      end;
      filter[w].sharers[core] := true;
      filter[w].owned := false;
    end;
    return true;
  end;
  w := PlaceWay();
  if w = WAY_COUNT then
    return false;
  end;
  if filter[w].valid then
    if FreeEntries() = 0 then
      return false;
    end;
    EvictVictim(w);
  end;
  WriteWay(w, line, core, false, false);
  SendResult(READ_RESULT, line, false);
  SetResultCore(core);
  return true;
end;

function LookupStore(core: Core; line: Line): boolean;
var w: WaySearch; e: Entry;
begin
  if LineHasEntry(line) then
    if Claims(line, core) then
      Claim(line, core);
      return true;
    end;
    MeetEntry(line);
    return false;
  end;
  w := FindWay(line);
  if w != WAY_COUNT then
    assert !filter[w].pregrant "pregrant without an entry";
    if !OtherSharers(w, core) then
      filter[w].owned := true;
      SendStoreResponse(core, line, false);
      SendResult(STORE_RESULT, line, false);
      SetResultCore(core);
      return true;
    end;
    if FreeEntries() = 0 then
      return false;
    end;
    SendResult(STORE_RESULT, line, false);
    SetResultCore(core);
    if filter[w].owned then
      SetResultOwner(SoleSharer(w));
    end;
    e := StartClientRound(STORE_ROUND, line, w, core);
    WriteWay(w, line, core, true, false);
    return true;
  end;
  w := PlaceWay();
  if w = WAY_COUNT then
    return false;
  end;
  if filter[w].valid then
    if FreeEntries() = 0 then
      return false;
    end;
    EvictVictim(w);
  end;
  WriteWay(w, line, core, true, false);
  SendStoreResponse(core, line, false);
  SendResult(STORE_RESULT, line, false);
  SetResultCore(core);
  return true;
end;

-- Snoops and LLC evictions both remove the line; they differ in where the
-- completion goes.
function LookupRemove(line: Line; kind: RoundKind): boolean;
var w: WaySearch; e: Entry;
begin
  if LineHasEntry(line) then
    MeetEntry(line);
    return false;
  end;
  w := FindWay(line);
  if w = WAY_COUNT then
    if kind = SNOOP_ROUND then
      SendResult(SNOOP_RESULT, line, false);
      SendAgentResponse(line);
    else
      CheckNoHolder(line);
      SendResult(EVICTION_RESULT, line, false);
    end;
    return true;
  end;
  if FreeEntries() = 0 then
    return false;
  end;
  e := StartRound(kind, line, w);
  ClearWay(w);
  if kind = SNOOP_ROUND then
    SendResult(SNOOP_RESULT, line, false);
  end;
  return true;
end;

procedure LookupHint(core: Core; line: Line);
var w: WaySearch; e: Entry;
begin
  if LineHasEntry(line) | HintEntries() >= HINT_ENTRY_LIMIT then
    return;
  end;
  w := FindWay(line);
  if w != WAY_COUNT then
    if FreeEntries() = 0 then
      return;
    end;
    if filter[w].owned & filter[w].sharers[core] then
      return;
    end;
    if !OtherSharers(w, core) then
      filter[w].owned := true;
      filter[w].pregrant := true;
      StartGrant(line, w, core);
    else
      e := StartClientRound(HINT_ROUND, line, w, core);
    end;
    return;
  end;
  w := PlaceWay();
  if w = WAY_COUNT then
    return;
  end;
  if filter[w].valid then
    if FreeEntries() < 2 then
      return;
    end;
    EvictVictim(w);
  else
    if FreeEntries() = 0 then
      return;
    end;
  end;
  WriteWay(w, line, core, true, true);
  StartGrant(line, w, core);
end;

-- internal operations

procedure LastAck(e: Entry);
begin
  alias t: tracker[e] do
    switch t.kind
    case HINT_ROUND:
      if t.cancelled then
        Free(e);
      else
        assert filter[t.way].valid & filter[t.way].line = t.line "hint entry lost its way";
        WriteWay(t.way, t.line, t.client, true, true);
        t.phase := GRANTED;
        PushGrant(grant_channel[t.client], GRANT, t.line, e);
      end;
    case STORE_ROUND:
      SendStoreResponse(t.client, t.line, false);
      Free(e);
    case SNOOP_ROUND:
      SendAgentResponse(t.line);
      Free(e);
    case EVICTION_ROUND:
      CheckNoHolder(t.line);
      SendResult(EVICTION_RESULT, t.line, false);
      Free(e);
    case VICTIM_ROUND:
      Free(e);
    end;
  end;
end;

procedure TakeAck(core: Core; kind: AckKind; e: Entry);
begin
  alias t: tracker[e] do
    switch kind
    case INVAL_ACK:
      assert t.valid & t.phase = COUNTING & t.due > 0 "invalidation ack not expected";
      t.due := t.due - 1;
      if t.due = 0 then
        LastAck(e);
      end;
    case GRANT_ACK:
      assert t.valid & t.kind = HINT_ROUND & t.phase != COUNTING & !t.grant_acked "grant ack not expected";
      assert t.client = core "grant ack from another core";
      t.grant_acked := true;
      if t.phase = CLOSING then
        Free(e);
      end;
    case RELEASE_ACK:
      assert t.valid & t.phase = RELEASING "release ack not expected";
      assert t.client = core "release ack from another core";
      WriteWay(t.way, t.line, core, false, false);
      if t.grant_acked then
        Free(e);
      else
        t.phase := CLOSING;
      end;
    end;
  end;
end;

-- cores

procedure ClearRequest(var c: CoreLine);
begin
  c.pending := NO_REQUEST;
  c.served := false;
  c.got_data := false;
  undefine c.data_fresh;
  c.got_response := false;
  c.invalidated := false;
end;

-- Perform the store: every other copy, and the LLC's, is now stale.
procedure Write(core: Core; line: Line);
begin
  for d: Core do
    if d != core then
      if caches[d][line].state != INVALID then
        caches[d][line].fresh := false;
      end;
      if caches[d][line].got_data then
        caches[d][line].data_fresh := false;
      end;
    end;
  end;
  memory_fresh[line] := false;
  caches[core][line].state := MODIFIED;
  caches[core][line].fresh := true;
end;

-- A store miss completes once it has both its data and its response.
procedure CompleteStore(core: Core; line: Line);
begin
  alias c: caches[core][line] do
    if c.invalidated & CORE_REISSUES_STORE then
      ClearRequest(c);
      c.pending := STORE;
      requests[core][line].kind := STORE;
      requests[core][line].parked := false;
    else
      assert c.data_fresh "store miss completed on stale data";
      Write(core, line);
      ClearRequest(c);
    end;
  end;
end;

-- the LLC

-- The LLC takes the data from the core that the result names as owner. It
-- holds the request until that core's store miss has completed, as a data
-- pull that the core must answer.
function LlcWaits(): boolean;
begin
  alias r: result_channel.items[0] do
    if r.owned then
      if r.owner != r.core then
        return caches[r.owner][r.line].pending = STORE & caches[r.owner][r.line].got_data;
      end;
    end;
  end;
  return false;
end;

procedure TakeResult();
begin
  alias r: result_channel.items[0] do
    if r.owned then
      if r.owner != r.core then
        alias o: caches[r.owner][r.line] do
          if o.state = MODIFIED then
            memory_fresh[r.line] := o.fresh;
            o.state := SHARED;
          end;
        end;
      end;
    end;
    switch r.kind
    case READ_RESULT:
      alias c: caches[r.core][r.line] do
        assert c.pending = READ & c.served & !c.got_data "read result not expected";
        assert memory_fresh[r.line] "read returned stale data";
        if !c.invalidated then
          c.state := SHARED;
          c.fresh := memory_fresh[r.line];
        end;
        ClearRequest(c);
      end;
    case STORE_RESULT:
      alias c: caches[r.core][r.line] do
        assert c.pending = STORE & c.served & !c.got_data "store result not expected";
        c.got_data := true;
        c.data_fresh := memory_fresh[r.line];
        if c.got_response then
          CompleteStore(r.core, r.line);
        end;
      end;
    case EVICTION_RESULT:
      assert eviction.active & eviction.line = r.line "eviction result not expected";
      undefine eviction;
      eviction.active := false;
      eviction.at_home := false;
      eviction.parked := false;
    case SNOOP_RESULT:
    end;
  end;
  PopResult();
end;

startstate
begin
  for w: Way do
    ClearWay(w);
  end;
  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for c: Core do
    for l: Line do
      requests[c][l].kind := NO_REQUEST;
      requests[c][l].parked := false;
      hints[c][l] := false;
      undefine caches[c][l];
      caches[c][l].state := INVALID;
      ClearRequest(caches[c][l]);
    end;
    undefine inval_channel[c];
    inval_channel[c].count := 0;
    undefine grant_channel[c];
    grant_channel[c].count := 0;
    undefine response_channel[c];
    response_channel[c].count := 0;
    undefine ack_channel[c];
    ack_channel[c].count := 0;
  end;
  for l: Line do
    memory_fresh[l] := true;
  end;
  undefine snoop;
  snoop.active := false;
  snoop.at_home := false;
  snoop.parked := false;
  undefine eviction;
  eviction.active := false;
  eviction.at_home := false;
  eviction.parked := false;
  agent_response := false;
  undefine result_channel;
  result_channel.count := 0;
end;

-- core requests and hints

function OpenCount(): 0 .. 2 * CORE_COUNT * LINE_COUNT + 2;
var count: 0 .. 2 * CORE_COUNT * LINE_COUNT + 2;
begin
  count := 0;
  for c: Core do
    for l: Line do
      if caches[c][l].pending != NO_REQUEST then
        count := count + 1;
      end;
      if hints[c][l] then
        count := count + 1;
      end;
    end;
  end;
  if snoop.active then
    count := count + 1;
  end;
  if eviction.active then
    count := count + 1;
  end;
  return count;
end;

ruleset c: Core; l: Line do

  rule "core reads"
    caches[c][l].state = INVALID & caches[c][l].pending = NO_REQUEST
    & OpenCount() < OPEN_LIMIT
  ==>
  begin
    caches[c][l].pending := READ;
    requests[c][l].kind := READ;
  end;

  rule "core sends a store miss"
    caches[c][l].state != MODIFIED & caches[c][l].pending = NO_REQUEST
    & OpenCount() < OPEN_LIMIT
  ==>
  begin
    caches[c][l].pending := STORE;
    requests[c][l].kind := STORE;
  end;

  rule "core sends a hint"
    caches[c][l].state != MODIFIED & caches[c][l].pending = NO_REQUEST & !hints[c][l]
    & OpenCount() < OPEN_LIMIT
  ==>
  begin
    hints[c][l] := true;
  end;

  rule "home serves a request"
    requests[c][l].kind != NO_REQUEST & !requests[c][l].parked
  ==>
  var done: boolean;
  begin
    if requests[c][l].kind = READ then
      done := LookupRead(c, l);
    else
      done := LookupStore(c, l);
    end;
    if done then
      requests[c][l].kind := NO_REQUEST;
      caches[c][l].served := true;
    else
      requests[c][l].parked := true;
    end;
  end;

  rule "home takes a hint"
    hints[c][l]
  ==>
  begin
    hints[c][l] := false;
    LookupHint(c, l);
  end;

end;

-- deliveries to a core

ruleset c: Core do

  rule "core takes an invalidation"
    inval_channel[c].count > 0
  ==>
  var l: Line; e: Entry;
  begin
    l := inval_channel[c].items[0].line;
    e := inval_channel[c].items[0].entry;
    PopInval(inval_channel[c]);
    alias x: caches[c][l] do
      if x.state = MODIFIED then
        memory_fresh[l] := x.fresh;
      end;
      x.state := INVALID;
      undefine x.fresh;
      if x.pending != NO_REQUEST then
        x.invalidated := true;
      end;
    end;
    PushAck(ack_channel[c], INVAL_ACK, e);
  end;

  rule "core takes a grant or release"
    grant_channel[c].count > 0
  ==>
  var e: Entry; k: GrantKind;
  begin
    k := grant_channel[c].items[0].kind;
    e := grant_channel[c].items[0].entry;
    PopGrant(grant_channel[c]);
    if k = GRANT then
      PushAck(ack_channel[c], GRANT_ACK, e);
    else
      PushAck(ack_channel[c], RELEASE_ACK, e);
    end;
  end;

  rule "core takes a response"
    response_channel[c].count > 0
  ==>
  var l: Line;
  begin
    l := response_channel[c].items[0];
    PopResponse(response_channel[c]);
    alias x: caches[c][l] do
      assert x.pending = STORE & x.served & !x.got_response "response not expected";
      x.got_response := true;
      if x.got_data then
        CompleteStore(c, l);
      end;
    end;
  end;

  rule "home takes an ack"
    ack_channel[c].count > 0
  ==>
  var k: AckKind; e: Entry;
  begin
    k := ack_channel[c].items[0].kind;
    e := ack_channel[c].items[0].entry;
    PopAck(ack_channel[c]);
    TakeAck(c, k, e);
  end;

end;

-- timer expiry

ruleset e: Entry do
  rule "grant timer expires"
    tracker[e].valid & tracker[e].phase = GRANTED
  ==>
  begin
    StartRelease(e);
  end;
end;

-- snoop agent and LLC requests

-- The agent has one snoop in flight, counted until the LLC has taken its
-- result as well, which keeps the result channel bounded.
function SnoopResultQueued(): boolean;
begin
  for i := 0 to RESULT_DEPTH - 1 do
    if i < result_channel.count then
      if result_channel.items[i].kind = SNOOP_RESULT then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset l: Line do

  rule "agent sends a snoop"
    SNOOP_AGENT & !snoop.active & !SnoopResultQueued()
    & OpenCount() < OPEN_LIMIT
  ==>
  begin
    snoop.active := true;
    snoop.at_home := true;
    snoop.parked := false;
    snoop.line := l;
  end;

  rule "LLC sends an eviction"
    LLC_EVICTIONS & !eviction.active
    & OpenCount() < OPEN_LIMIT
  ==>
  begin
    eviction.active := true;
    eviction.at_home := true;
    eviction.parked := false;
    eviction.line := l;
  end;

end;

rule "home serves the snoop"
  snoop.at_home & !snoop.parked
==>
begin
  if LookupRemove(snoop.line, SNOOP_ROUND) then
    snoop.at_home := false;
  else
    snoop.parked := true;
  end;
end;

rule "agent takes the snoop response"
  agent_response
==>
begin
  assert snoop.active & !snoop.at_home "snoop response not expected";
  agent_response := false;
  undefine snoop;
  snoop.active := false;
  snoop.at_home := false;
  snoop.parked := false;
end;

rule "home serves the eviction"
  eviction.at_home & !eviction.parked
==>
begin
  if LookupRemove(eviction.line, EVICTION_ROUND) then
    eviction.at_home := false;
  else
    eviction.parked := true;
  end;
end;

rule "LLC takes a result"
  result_channel.count > 0 & !LlcWaits()
==>
begin
  TakeResult();
end;

-- ownership

invariant "one writer or many readers"
  forall l: Line do forall c: Core do forall d: Core do
    (c != d & caches[c][l].state = MODIFIED) -> caches[d][l].state = INVALID
  endforall endforall endforall;

invariant "every holder is in the filter or being invalidated"
  forall l: Line do forall c: Core do
    Holds(c, l) ->
      (exists w: Way do filter[w].valid & filter[w].line = l & filter[w].sharers[c] endexists
       | InvalInFlight(c, l))
  endforall endforall;

invariant "a granted line has no other holder"
  forall e: Entry do forall c: Core do
    (tracker[e].valid & (tracker[e].phase = GRANTED | tracker[e].phase = RELEASING)
     & c != tracker[e].client) -> !Holds(c, tracker[e].line)
  endforall endforall;

-- filter and tracker state

invariant "one way per line"
  forall v: Way do forall w: Way do
    (v != w & filter[v].valid & filter[w].valid) -> filter[v].line != filter[w].line
  endforall endforall;

invariant "one entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
  endforall endforall;

invariant "a valid entry has a sharer, an owned one exactly one"
  forall w: Way do
    filter[w].valid ->
      ((exists c: Core do filter[w].sharers[c] endexists)
       & (filter[w].owned -> forall c: Core do forall d: Core do
            (filter[w].sharers[c] & filter[w].sharers[d]) -> c = d endforall endforall)
       & (filter[w].pregrant -> filter[w].owned))
  endforall;

invariant "a pre-granted filter entry has its granted tracker entry"
  forall w: Way do
    (filter[w].valid & filter[w].pregrant) ->
      exists e: Entry do tracker[e].valid & tracker[e].way = w & tracker[e].line = filter[w].line
        & (tracker[e].phase = GRANTED | tracker[e].phase = RELEASING) endexists
  endforall;

invariant "a granted tracker entry has its pre-granted filter entry"
  forall e: Entry do
    (tracker[e].valid & (tracker[e].phase = GRANTED | tracker[e].phase = RELEASING)) ->
      (filter[tracker[e].way].valid & filter[tracker[e].way].line = tracker[e].line
       & filter[tracker[e].way].pregrant & filter[tracker[e].way].sharers[tracker[e].client])
  endforall;

invariant "a counting hint entry keeps its way"
  forall e: Entry do
    (tracker[e].valid & tracker[e].kind = HINT_ROUND & tracker[e].phase = COUNTING) ->
      (filter[tracker[e].way].valid & filter[tracker[e].way].line = tracker[e].line)
  endforall;

invariant "copies are current"
  forall l: Line do forall c: Core do
    caches[c][l].state != INVALID -> caches[c][l].fresh
  endforall endforall;

-- progress

liveness "every request, hint, snoop and eviction completes"
  (forall c: Core do forall l: Line do
     caches[c][l].pending = NO_REQUEST & !hints[c][l] endforall endforall)
  & !snoop.active & !eviction.active;

-- reach

cover "a grant is claimed before its grant ack" exists e: Entry do tracker[e].valid & tracker[e].phase = CLOSING endexists;
cover "a grant is released" exists e: Entry do tracker[e].valid & tracker[e].phase = RELEASING endexists;
cover "a counting hint is cancelled" exists e: Entry do tracker[e].valid & tracker[e].cancelled endexists;
cover "a victim round runs" LINE_COUNT <= WAY_COUNT | exists e: Entry do tracker[e].valid & tracker[e].kind = VICTIM_ROUND endexists;
cover "an eviction round runs" !LLC_EVICTIONS | exists e: Entry do tracker[e].valid & tracker[e].kind = EVICTION_ROUND endexists;
cover "a snoop round runs" !SNOOP_AGENT | exists e: Entry do tracker[e].valid & tracker[e].kind = SNOOP_ROUND endexists;
cover "both entries are busy" LINE_COUNT = 1 | forall e: Entry do tracker[e].valid endforall;
cover "an invalidation overtakes a store response"
  exists c: Core do exists l: Line do
    caches[c][l].pending = STORE & caches[c][l].served & caches[c][l].invalidated & !caches[c][l].got_response
  endexists endexists;
cover "a read is invalidated before its data"
  exists c: Core do exists l: Line do
    caches[c][l].pending = READ & caches[c][l].served & caches[c][l].invalidated
  endexists endexists;
