-- Dolphin-PSB tracker of one port, clock cycle by clock cycle

const
  HOSTS: 2;
  LINES: 2;
  ENTRIES: 3;
  RESERVED_REQ: 1;
  RESERVED_RWD: 1;

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Entry: 0..ENTRIES-1;
  Tag: 0..ENTRIES-1;
  Position: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Class: enum { REQ, RWD };

  TrackerEntry: record
    -- match fields and waiter links (flops)
    valid: boolean;
    write: boolean;
    youngest: boolean;
    sent: boolean;
    releasing: boolean;
    waiting: boolean;
    host: Host;
    tag: Tag;
    line: Line;
    head: Entry;
    tail: Entry;
    next: Entry;
    -- tracker SRAM word
    nocpl: boolean;
    -- checks only: data version of a write, expected version of a read
    version: boolean;
    overtaken: boolean;
  end;

  RequestQueue: record
    count: Count;
    item: array[Position] of Entry;
  end;

  RxRegister: record
    valid: boolean;
    write: boolean;
    nocpl: boolean;
    host: Host;
    tag: Tag;
    line: Line;
  end;

var
  phase: 0..1;
  entry: array[Entry] of TrackerEntry;
  queue: array[Class] of RequestQueue;
  rx: RxRegister;
  released: Entry;
  ready: array[Class] of boolean;

  -- checks only
  older: array[Entry] of array[Entry] of boolean;
  admitted_version: array[Host] of array[Line] of boolean;
  device_version: array[Host] of array[Line] of boolean;

-- helpers

function ClassOf(e: Entry): Class;
begin
  if entry[e].write then
    return RWD;
  end;
  return REQ;
end;

function GrantClass(g: 1..2): Class;
begin
  if g = 1 then
    return REQ;
  end;
  return RWD;
end;

function ListEmpty(e: Entry): boolean;
begin
  return isundefined(entry[e].head);
end;

function Linked(e: Entry): boolean;
begin
  for c: Class do
    for p: Position do
      if p < queue[c].count & queue[c].item[p] = e then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ClearEntry(e: Entry);
begin
  entry[e].valid := false;
  undefine entry[e].write;
  undefine entry[e].youngest;
  undefine entry[e].sent;
  undefine entry[e].releasing;
  undefine entry[e].waiting;
  undefine entry[e].host;
  undefine entry[e].tag;
  undefine entry[e].line;
  undefine entry[e].head;
  undefine entry[e].tail;
  undefine entry[e].next;
  undefine entry[e].nocpl;
  undefine entry[e].version;
  undefine entry[e].overtaken;
  for f: Entry do
    older[e][f] := false;
    older[f][e] := false;
  end;
end;

-- Link a request into its queue. Order rule 1: an older request of the same
-- class that is not yet linked must be held, and held on another host or line.
procedure LinkRequest(e: Entry);
var c: Class;
begin
  c := ClassOf(e);
  for f: Entry do
    if entry[f].valid & f != e & older[f][e] & ClassOf(f) = c & !entry[f].sent & !Linked(f) then
      assert (entry[f].host != entry[e].host | entry[f].line != entry[e].line)
        "rule 1: request passed an older held request of its own host and line";
    end;
  end;
  assert queue[c].count < ENTRIES "queue overflow";
  queue[c].item[queue[c].count] := e;
  queue[c].count := queue[c].count + 1;
end;

-- Grant of a queue head: the request leaves the port and the device executes it.
procedure SendRequest(c: Class; var sent: Entry);
var e: Entry;
begin
  e := queue[c].item[0];
  sent := e;
  for p: Position do
    if p + 1 < queue[c].count then
      queue[c].item[p] := queue[c].item[p + 1];
    end;
  end;
  queue[c].count := queue[c].count - 1;
  undefine queue[c].item[queue[c].count];

  alias r: entry[e] do
    -- rule 3: every older write of this host to this line has completed
    for f: Entry do
      if entry[f].valid & older[f][e] & entry[f].write & entry[f].host = r.host & entry[f].line = r.line then
        assert entry[f].releasing "rule 3: request left before an older write of its host and line completed";
      end;
    end;

    if r.write then
      device_version[r.host][r.line] := r.version;
      for f: Entry do
        if entry[f].valid & older[f][e] & !entry[f].write & !entry[f].sent & entry[f].host = r.host & entry[f].line = r.line then
          entry[f].overtaken := true;
        end;
      end;
    else
      assert (device_version[r.host][r.line] = r.version | r.overtaken)
        "data: a read did not see the latest write of its host";
    end;

    r.sent := true;
  end;
end;

-- Outstanding requests of one class, checked against the class's reserved
-- entries and the shared part. A request that arrives this slot is counted.
function EntryFree(c: Class): boolean;
var requests: Count; writes: Count; shared_used: Count;
begin
  requests := 0;
  writes := 0;
  for e: Entry do
    if entry[e].valid then
      if entry[e].write then
        writes := writes + 1;
      else
        requests := requests + 1;
      end;
    end;
  end;
  shared_used := 0;
  if requests > RESERVED_REQ then
    shared_used := shared_used + requests - RESERVED_REQ;
  end;
  if writes > RESERVED_RWD then
    shared_used := shared_used + writes - RESERVED_RWD;
  end;
  if c = REQ & requests < RESERVED_REQ then
    return true;
  end;
  if c = RWD & writes < RESERVED_RWD then
    return true;
  end;
  return shared_used < ENTRIES - RESERVED_REQ - RESERVED_RWD;
end;

-- A host reuses a tag once the completion of the request that held it has
-- left the port. A nocpl request never holds its tag.
function LowestTag(h: Host): Tag;
var used: boolean;
begin
  for t: Tag do
    used := false;
    for e: Entry do
      if entry[e].valid & entry[e].host = h & entry[e].tag = t & !entry[e].nocpl & !entry[e].releasing then
        used := true;
      end;
    end;
    if !used then
      return t;
    end;
  end;
  error "no free tag";
end;

-- Check-only versions restart from zero once a host and line are idle.
procedure Normalize();
var busy: boolean;
begin
  for h: Host do
    for a: Line do
      busy := false;
      for e: Entry do
        if entry[e].valid & entry[e].host = h & entry[e].line = a then
          busy := true;
        end;
      end;
      if !busy then
        assert admitted_version[h][a] = device_version[h][a] "data: an admitted write never reached the device";
        admitted_version[h][a] := false;
        device_version[h][a] := false;
      end;
    end;
  end;
end;

startstate "reset"
begin
  phase := 0;
  for e: Entry do
    ClearEntry(e);
  end;
  for c: Class do
    queue[c].count := 0;
    for p: Position do
      undefine queue[c].item[p];
    end;
    ready[c] := true;
  end;
  rx.valid := false;
  undefine rx.write;
  undefine rx.nocpl;
  undefine rx.host;
  undefine rx.tag;
  undefine rx.line;
  undefine released;
  for h: Host do
    for a: Line do
      admitted_version[h][a] := false;
      device_version[h][a] := false;
    end;
  end;
end;

-- Phase 0: a first beat may be taken, and the completion in the xbar_in
-- register is looked up by host and tag. kind 1 is a REQ, 2 a REQ with
-- nocpl, 3 an RWD. completing names the entry whose completion the device
-- sent, ENTRIES for none.

procedure LookUpCompletion(completing: Entry; arriving: boolean; host: Host; line: Line);
var h: Host; t: Tag; matches: Count; hit: Entry;
begin
  h := entry[completing].host;
  t := entry[completing].tag;
  matches := 0;
  for e: Entry do
    if entry[e].valid & entry[e].sent & entry[e].host = h & entry[e].tag = t
 then
      matches := matches + 1;
      hit := e;
    end;
  end;
  assert matches = 1 "completion lookup matched more than one entry";
  if ListEmpty(hit) then
    cover "completion frees an entry in the slot a matching request is compared"
      arriving & entry[hit].write & entry[hit].youngest & host = entry[hit].host & line = entry[hit].line;
    ClearEntry(hit);
  else
    entry[hit].releasing := true;
  end;
end;

function Completes(completing: 0..ENTRIES): boolean;
begin
  return completing = ENTRIES
    | (entry[completing].valid & entry[completing].sent & !entry[completing].releasing & !entry[completing].nocpl);
end;

ruleset kind: 1..3; host: Host; line: Line; completing: 0..ENTRIES do
  rule "phase 0 with arrival"
    phase = 0
    & ((kind = 3 & ready[RWD]) | (kind != 3 & ready[REQ]))
    & Completes(completing)
  ==>
  begin
    rx.valid := true;
    rx.write := (kind = 3);
    rx.nocpl := (kind = 2);
    rx.host := host;
    rx.line := line;
    rx.tag := LowestTag(host);
    if completing != ENTRIES then
      LookUpCompletion(completing, true, host, line);
    end;
    phase := 1;
  end;
end;

ruleset completing: 0..ENTRIES do
  rule "phase 0"
    phase = 0 & Completes(completing)
  ==>
  var host: Host; line: Line;
  begin
    if completing != ENTRIES then
      LookUpCompletion(completing, false, host, line);
    end;
    phase := 1;
  end;
end;

-- Phase 1: the request in the rx register is compared and admitted, the
-- release unit takes one waiter, a waiter taken last slot is linked, and a
-- grant may send a queue head. Every decision reads the state at the start
-- of the cycle.

ruleset grant: 0..2 do
  rule "phase 1"
    phase = 1
    & (grant = 0 | queue[GrantClass(grant)].count > 0)
  ==>
  var
    owner: Entry;
    popped: Entry;
    emptied: boolean;
    admitted: Entry;
    matched: Entry;
    matches: Count;
    popping: boolean;
    joined: boolean;
    sent: Entry;
  begin
    -- decisions from the state at the start of the cycle
    popping := false;
    for e: Entry do
      if !popping & entry[e].valid & entry[e].releasing then
        popping := true;
        owner := e;
      end;
    end;

    if rx.valid then
      for e: Entry do
        if isundefined(admitted) & !entry[e].valid then
          admitted := e;
        end;
      end;
      assert !isundefined(admitted) "admission found no free entry";
      matches := 0;
      for e: Entry do
        if entry[e].valid & entry[e].write & entry[e].youngest
           & entry[e].host = rx.host & entry[e].line = rx.line then
          matches := matches + 1;
          if isundefined(matched) then
            matched := e;
          end;
        end;
      end;
      assert matches <= 1 "admission matched more than one youngest write";
    end;

    -- waiter taken last slot is linked
    if !isundefined(released) then
      assert !rx.valid "two descriptor writes in one slot";
      entry[released].waiting := false;
      LinkRequest(released);
      undefine released;
    end;

    -- grant
    if grant != 0 then
      SendRequest(GrantClass(grant), sent);
    end;

    -- release unit takes the first waiter of the lowest releasing entry
    emptied := false;
    joined := false;
    if popping then
      popped := entry[owner].head;
      cover "released waiter meets an arrival" rx.valid;
      if isundefined(entry[popped].next) then
        undefine entry[owner].head;
        undefine entry[owner].tail;
        emptied := true;
      else
        entry[owner].head := entry[popped].next;
        undefine entry[popped].next;
      end;
      released := popped;
    end;

    -- admission
    if rx.valid then
      alias n: entry[admitted] do
        n.valid := true;
        n.write := rx.write;
        n.nocpl := rx.nocpl;
        n.host := rx.host;
        n.tag := rx.tag;
        n.line := rx.line;
        n.sent := false;
        n.releasing := false;
        n.youngest := rx.write;
        n.overtaken := false;
        for e: Entry do
          older[e][admitted] := entry[e].valid & e != admitted;
        end;
        if rx.write then
          admitted_version[rx.host][rx.line] := !admitted_version[rx.host][rx.line];
        end;
        n.version := admitted_version[rx.host][rx.line];

        if isundefined(matched) then
          n.waiting := false;
          LinkRequest(admitted);
        else
          cover "read behind two writes" !rx.write & entry[matched].waiting & entry[matched].write;
          cover "read joins a releasing write" !rx.write & entry[matched].releasing;
          cover "nocpl request waits" rx.nocpl;
          cover "arrival joins the list whose last waiter is taken"
            popping & matched = owner & emptied;
          n.waiting := true;
          if ListEmpty(matched) then
            entry[matched].head := admitted;
          else
            entry[entry[matched].tail].next := admitted;
          end;
          entry[matched].tail := admitted;
          if rx.write then
            entry[matched].youngest := false;
          end;
          if popping & matched = owner then
            joined := true;
          end;
        end;
      end;
    end;

    -- rx_ready for the next slot, counting this slot's arrival but not this cycle's frees
    for c: Class do
      ready[c] := !popping & EntryFree(c);
    end;

    -- frees: a nocpl request when it is sent, and an entry whose last waiter
    -- was taken unless an arrival joined its list in the same cycle
    if !isundefined(sent) & entry[sent].nocpl then
      ClearEntry(sent);
    end;
    if popping & emptied & !joined then
      ClearEntry(owner);
    end;

    rx.valid := false;
    undefine rx.write;
    undefine rx.nocpl;
    undefine rx.host;
    undefine rx.tag;
    undefine rx.line;
    Normalize();
    phase := 0;
  end;
end;

-- Core reset. Hosts and devices restart with the link, so no completion of
-- a request from before the reset comes back.
rule "core reset"
  true
==>
begin
  phase := 0;
  for e: Entry do
    ClearEntry(e);
  end;
  for c: Class do
    queue[c].count := 0;
    for p: Position do
      undefine queue[c].item[p];
    end;
    ready[c] := true;
  end;
  rx.valid := false;
  undefine rx.write;
  undefine rx.nocpl;
  undefine rx.host;
  undefine rx.tag;
  undefine rx.line;
  undefine released;
  for h: Host do
    for a: Line do
      admitted_version[h][a] := false;
      device_version[h][a] := false;
    end;
  end;
end;

-- ownership: every valid entry is in exactly one place

function ListHolds(owner: Entry; e: Entry): boolean;
var cursor: Entry; steps: Count;
begin
  if ListEmpty(owner) then
    return false;
  end;
  cursor := entry[owner].head;
  steps := 0;
  while true do
    if cursor = e then
      return true;
    end;
    if isundefined(entry[cursor].next) then
      return false;
    end;
    cursor := entry[cursor].next;
    steps := steps + 1;
    if steps = ENTRIES then
      error "waiter list has a loop";
    end;
  end;
end;

function Places(e: Entry): Count;
var n: Count;
begin
  n := 0;
  for c: Class do
    for p: Position do
      if p < queue[c].count & queue[c].item[p] = e then
        n := n + 1;
      end;
    end;
  end;
  for f: Entry do
    if entry[f].valid & ListHolds(f, e) then
      n := n + 1;
    end;
  end;
  if !isundefined(released) & released = e then
    n := n + 1;
  end;
  if entry[e].valid & entry[e].sent then
    n := n + 1;
  end;
  return n;
end;

invariant "entry owned by exactly one place"
  forall e: Entry do
    (entry[e].valid -> Places(e) = 1) & (!entry[e].valid -> Places(e) = 0)
  end;

invariant "waiting means in a list or taken for release"
  forall e: Entry do
    entry[e].valid & !entry[e].sent ->
      (entry[e].waiting = ((exists f: Entry do entry[f].valid & ListHolds(f, e) end)
                           | (!isundefined(released) & released = e)))
  end;

invariant "only writes own lists"
  forall e: Entry do
    entry[e].valid & !ListEmpty(e) -> entry[e].write
  end;

invariant "releasing entries have waiters"
  forall e: Entry do
    entry[e].valid & entry[e].releasing -> !ListEmpty(e)
  end;

invariant "one youngest write a host and line"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].valid & entry[f].valid & entry[e].write & entry[f].write
     & entry[e].youngest & entry[f].youngest & entry[e].host = entry[f].host)
    -> entry[e].line != entry[f].line
  end end;

invariant "nocpl entries never wait for a completion"
  forall e: Entry do
    entry[e].valid & entry[e].nocpl -> !entry[e].sent
  end;

liveness "every request leaves and completes"
  forall e: Entry do !entry[e].valid end;

cover "two writes to one line then a read"
  exists e: Entry do exists f: Entry do exists g: Entry do
    entry[e].valid & entry[f].valid & entry[g].valid & entry[e].write & entry[f].write & !entry[g].write
    & entry[e].line = entry[f].line & entry[f].line = entry[g].line
    & entry[e].host = entry[f].host & entry[f].host = entry[g].host
    & older[e][f] & older[f][g]
  end end end;

cover "nocpl request sent"
  exists e: Entry do entry[e].valid & entry[e].nocpl & Linked(e) end;
