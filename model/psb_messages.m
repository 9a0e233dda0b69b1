-- Dolphin-PSB flits, pools, queues, allocator and transmit credits, slot by slot

-- Two ports, each with a host and a device behind it. A host sends requests
-- to the device behind the other port, and the device answers through its own
-- port to that host, so both ports take requests and completions into one
-- store.

const
  -- MODES adds ring writes, BIST and a core reset, with port 1 then taking
  -- no requests from its host; make runs the model both ways
  MODES: false;

  LINES: 3;
  SHARED: 2;

  -- Slots from a disable to tx_active falling. The model's path from the
  -- alloc_open register through a grant to the transmit side is three slots.
  DRAIN: 3;
  CREDITS_REQ: 2;
  MAX_CREDITS: 2;

type
  Port: 0..1;
  Class: enum { REQ, RWD, NDR, DRS };
  LineId: 0..LINES-1;
  Position: 0..LINES-1;
  Depth: 0..LINES;
  Sequence: 0..LINES;
  CreditCount: 0..MAX_CREDITS;
  LineState: enum { Free, Queued, Reading };

  StoreLine: record
    state: LineState;
    class: Class;
    shared: boolean;
    sequence: Sequence;
  end;

  LineQueue: record
    count: Depth;
    item: array[Position] of LineId;
  end;

  Flit: record
    valid: boolean;
    class: Class;
    sequence: Sequence;
    line: LineId;
  end;

var
  -- partitions (queues lead to the other port)
  store: array[Port] of array[LineId] of StoreLine;
  queue: array[Port] of array[Class] of LineQueue;
  rx: array[Port] of Flit;
  grant: array[Port] of Class;
  enabled: array[Port] of boolean;
  active: array[Port] of boolean;
  drain: array[Port] of 0..DRAIN;
  bist: array[Port] of boolean;

  -- top: allocator state per destination, and the crossbar towards it
  open_seen: array[Port] of boolean;
  credit: array[Port] of array[Class] of CreditCount;
  crossbar: array[Port] of Flit;

  -- link partner beyond each port's transmit side
  held: array[Port] of array[Class] of CreditCount;

  -- checks only: flits of each flow (source port, class) in flight
  in_flight: array[Port] of array[Class] of Sequence;
  reset_taken: 0..2;
  step: 0..3;

-- configuration

function Credits(c: Class): CreditCount;
begin
  if c = REQ then
    return CREDITS_REQ;
  end;
  return 1;
end;

-- The host behind port 0 only reads and the host behind port 1 only writes,
-- so each store holds one request class and one completion class.
function Requests(p: Port): Class;
begin
  if p = 0 then
    return REQ;
  end;
  return RWD;
end;

function Answer(c: Class): Class;
begin
  if c = REQ then
    return DRS;
  end;
  return NDR;
end;

-- each port reserves one line for the completion class that it takes
function Reserved(p: Port; c: Class): Depth;
begin
  if c != Answer(Requests(1 - p)) then
    return 0;
  end;
  return 1;
end;

function SharedLines(): Depth;
begin
  return SHARED;
end;

function ClassOf(i: 0..3): Class;
begin
  switch i
    case 0: return REQ;
    case 1: return RWD;
    case 2: return NDR;
  else
    return DRS;
  end;
end;

-- pools

function ReservedUsed(p: Port; c: Class): Depth;
var n: Depth;
begin
  n := 0;
  for l: LineId do
    if store[p][l].state != Free & store[p][l].class = c & !store[p][l].shared then
      n := n + 1;
    end;
  end;
  return n;
end;

function SharedUsed(p: Port): Depth;
var n: Depth;
begin
  n := 0;
  for l: LineId do
    if store[p][l].state != Free & store[p][l].shared then
      n := n + 1;
    end;
  end;
  return n;
end;

function LinesHeld(p: Port): Depth;
var n: Depth;
begin
  n := 0;
  for l: LineId do
    if store[p][l].state != Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function RxReady(p: Port; c: Class): boolean;
begin
  return enabled[p] & !bist[p] & !rx[p].valid
    & (ReservedUsed(p, c) < Reserved(p, c) | SharedUsed(p) < SharedLines());
end;

-- allocator view: the depth is one slot old, so a queue granted in the
-- previous slot still shows the line that grant will take

function ShownDepth(p: Port; c: Class): Depth;
begin
  if queue[p][c].count >= 2 then
    return 2;
  end;
  return queue[p][c].count;
end;

function Eligible(d: Port; c: Class): boolean;
var s: Port;
begin
  s := 1 - d;
  if !open_seen[d] | credit[d][c] = 0 | ShownDepth(s, c) = 0 then
    return false;
  end;
  if !isundefined(grant[s]) & grant[s] = c then
    return ShownDepth(s, c) = 2;
  end;
  return true;
end;

function ChoiceValid(d: Port; choice: 0..4): boolean;
begin
  if choice = 4 then
    return !exists c: Class do Eligible(d, c) end;
  end;
  return Eligible(d, ClassOf(choice));
end;

-- link partner returns a credit when it frees a buffer; while tx_active is
-- low it keeps the buffer for its next advertisement instead
procedure ReturnCredit(p: Port; c: Class);
begin
  held[p][c] := held[p][c] - 1;
  if active[p] & enabled[p] then
    assert credit[p][c] < Credits(c) "credit count above the link partner's buffers";
    credit[p][c] := credit[p][c] + 1;
  end;
end;

procedure ClearFlit(var f: Flit);
begin
  f.valid := false;
  undefine f.class;
  undefine f.sequence;
  undefine f.line;
end;

procedure ResetBlock();
begin
  for p: Port do
    for l: LineId do
      store[p][l].state := Free;
      undefine store[p][l].class;
      undefine store[p][l].shared;
      undefine store[p][l].sequence;
    end;
    for c: Class do
      queue[p][c].count := 0;
      for i: Position do
        undefine queue[p][c].item[i];
      end;
      credit[p][c] := 0;
      in_flight[p][c] := 0;
    end;
    ClearFlit(rx[p]);
    ClearFlit(crossbar[p]);
    undefine grant[p];
    enabled[p] := false;
    active[p] := false;
    open_seen[p] := false;
    drain[p] := 0;
    bist[p] := false;
  end;
end;

startstate "both ports open"
begin
  ResetBlock();
  for p: Port do
    enabled[p] := true;
    active[p] := true;
    open_seen[p] := true;
    for c: Class do
      credit[p][c] := Credits(c);
      held[p][c] := 0;
    end;
  end;
  reset_taken := 0;
  step := 0;
end;

-- Each slot sees, in a fixed order: the rx input and link partner of port 0,
-- then of port 1, then at most one ring write, BIST event or reset, then the
-- slot edge. The fixed order keeps the states between edges few, and every
-- input can still land in every slot.

procedure SendRequest(p: Port);
var c: Class;
begin
  c := Requests(p);
  rx[p].valid := true;
  rx[p].class := c;
  rx[p].sequence := in_flight[p][c];
  in_flight[p][c] := in_flight[p][c] + 1;
end;

procedure AnswerRequest(p: Port);
var c: Class; a: Class;
begin
  c := Requests(1 - p);
  a := Answer(c);
  cover "completion takes a reserved line while requests fill the shared pool"
    MODES | (SharedUsed(p) = SharedLines() & ReservedUsed(p, a) = 0);
  rx[p].valid := true;
  rx[p].class := a;
  rx[p].sequence := in_flight[p][a];
  in_flight[p][a] := in_flight[p][a] + 1;
  ReturnCredit(p, c);
end;

function InputValid(p: Port; input: 0..2; taking: boolean): boolean;
begin
  return (input != 1 | (RxReady(p, Requests(p)) & (p = 0 | !MODES)))
    & (input != 2 | (held[p][Requests(1 - p)] > 0 & RxReady(p, Answer(Requests(1 - p)))))
    & (!taking | held[p][Answer(Requests(p))] > 0);
end;

ruleset p: Port; input: 0..2; taking: boolean do
  rule "port inputs"
    step = p & InputValid(p, input, taking)
  ==>
  begin
    if input = 1 then
      SendRequest(p);
    elsif input = 2 then
      AnswerRequest(p);
    end;
    if taking then
      ReturnCredit(p, Answer(Requests(p)));
    end;
    if p = 0 | MODES then
      step := p + 1;
    else
      step := 3;
    end;
  end;
end;

-- ring writes and BIST on port 1, a core reset once

rule "no mode change"
  step = 2
==>
begin
  step := 3;
end;

rule "disable port 1"
  step = 2 & enabled[1]
==>
begin
  enabled[1] := false;
  drain[1] := DRAIN;
  step := 3;
end;

ruleset p: Port do
  rule "enable"
    step = 2 & !enabled[p] & !bist[p] & !active[p]
  ==>
  begin
    enabled[p] := true;
    drain[p] := 0;
    if !active[p] then
      -- tx_active rises and the link partner advertises its free buffers
      active[p] := true;
      for c: Class do
        assert credit[p][c] = 0 "credits not restarted from zero";
        credit[p][c] := Credits(c) - held[p][c];
      end;
    end;
    step := 3;
  end;
end;

rule "BIST start on port 1"
  step = 2 & !enabled[1] & !bist[1] & LinesHeld(1) = 0 & !active[1]
==>
begin
  bist[1] := true;
  active[1] := false;
  drain[1] := 0;
  step := 3;
end;

rule "BIST end on port 1"
  step = 2 & bist[1]
==>
begin
  bist[1] := false;
  step := 3;
end;

rule "core reset"
  step = 2 & reset_taken = 0
==>
begin
  if LinesHeld(0) + LinesHeld(1) > 0 then
    reset_taken := 2;
  else
    reset_taken := 1;
  end;
  ResetBlock();
  step := 3;
end;

-- one slot edge of every partition and the allocator; choice d is the class
-- granted to destination d (4 for none)

ruleset choice0: 0..4; choice1: 0..4 do
  rule "slot"
    step = 3 & ChoiceValid(0, choice0) & ChoiceValid(1, choice1)
  ==>
  var
    s: Port;
    c: Class;
    l: LineId;
    f: Flit;
    granting: array[Port] of 0..4;
    previous: array[Port] of Class;
    found: boolean;
  begin
    granting[0] := choice0;
    granting[1] := choice1;

    -- crossbar delivers to the transmit side
    for d: Port do
      if crossbar[d].valid then
        f := crossbar[d];
        s := 1 - d;
        assert active[d] "flit sent to a closed port";
        cover "flit leaves during the drain" !MODES | !enabled[d];
        assert f.sequence = 0 "rule 1 or 4: flit left out of order";
        assert store[s][f.line].state = Reading & store[s][f.line].class = f.class
          "line reused while it was read";
        assert held[d][f.class] < Credits(f.class) "flit sent without a credit";
        held[d][f.class] := held[d][f.class] + 1;

        -- free the line and count the flow down by one
        store[s][f.line].state := Free;
        undefine store[s][f.line].class;
        undefine store[s][f.line].shared;
        undefine store[s][f.line].sequence;
        for k: LineId do
          if store[s][k].state != Free & store[s][k].class = f.class then
            store[s][k].sequence := store[s][k].sequence - 1;
          end;
        end;
        if rx[s].valid & rx[s].class = f.class then
          rx[s].sequence := rx[s].sequence - 1;
        end;
        in_flight[s][f.class] := in_flight[s][f.class] - 1;
        ClearFlit(crossbar[d]);
      end;
    end;

    -- sources take the head of the granted queue
    for p: Port do
      if !isundefined(grant[p]) then
        previous[p] := grant[p];
      end;
      if !isundefined(grant[p]) then
        c := grant[p];
        assert queue[p][c].count > 0 "rule 6: grant found no line";
        l := queue[p][c].item[0];
        for i: Position do
          if i + 1 < queue[p][c].count then
            queue[p][c].item[i] := queue[p][c].item[i + 1];
          end;
        end;
        queue[p][c].count := queue[p][c].count - 1;
        undefine queue[p][c].item[queue[p][c].count];
        assert store[p][l].state = Queued "queued line not owned by its queue";
        store[p][l].state := Reading;
        crossbar[1 - p].valid := true;
        crossbar[1 - p].class := c;
        crossbar[1 - p].sequence := store[p][l].sequence;
        crossbar[1 - p].line := l;
        undefine grant[p];
      end;
    end;

    -- allocator grants, with the depth and open flags of the last slot
    for d: Port do
      if granting[d] != 4 then
        c := ClassOf(granting[d]);
        s := 1 - d;
        cover "queue granted in consecutive slots" !isundefined(previous[s]) & previous[s] = c;
        credit[d][c] := credit[d][c] - 1;
        grant[s] := c;
      end;
    end;

    -- arrivals of this slot take the lowest free line and are linked
    for p: Port do
      if rx[p].valid then
        c := rx[p].class;
        found := false;
        for k: LineId do
          if !found & store[p][k].state = Free then
            found := true;
            l := k;
          end;
        end;
        assert found "pool promised a line the store does not have";
        store[p][l].shared := !(ReservedUsed(p, c) < Reserved(p, c));
        store[p][l].state := Queued;
        store[p][l].class := c;
        store[p][l].sequence := rx[p].sequence;
        queue[p][c].item[queue[p][c].count] := l;
        queue[p][c].count := queue[p][c].count + 1;
        ClearFlit(rx[p]);
      end;
    end;

    step := 0;

    -- alloc_open register, and the drain before tx_active falls
    for d: Port do
      open_seen[d] := enabled[d];
      if !open_seen[d] then
        for k: Class do
          credit[d][k] := 0;
        end;
      end;
      if drain[d] > 0 then
        drain[d] := drain[d] - 1;
        if drain[d] = 0 then
          active[d] := false;
        end;
      end;
    end;
  end;
end;

-- ownership of lines

function QueueHolds(p: Port; l: LineId): Depth;
var n: Depth;
begin
  n := 0;
  for c: Class do
    for i: Position do
      if i < queue[p][c].count & queue[p][c].item[i] = l then
        n := n + 1;
        if store[p][l].state != Free & store[p][l].class != c then
          return LINES;
        end;
      end;
    end;
  end;
  return n;
end;

function BeingRead(p: Port; l: LineId): boolean;
begin
  return crossbar[1 - p].valid & crossbar[1 - p].line = l;
end;

invariant "line owned by exactly one state"
  forall p: Port do forall l: LineId do
    (store[p][l].state = Free -> (QueueHolds(p, l) = 0 & !BeingRead(p, l)))
    & (store[p][l].state = Queued -> (QueueHolds(p, l) = 1 & !BeingRead(p, l)))
    & (store[p][l].state = Reading -> (QueueHolds(p, l) = 0 & BeingRead(p, l)))
  end end;

invariant "pools within their sizes"
  forall p: Port do
    SharedUsed(p) <= SharedLines()
    & forall c: Class do ReservedUsed(p, c) <= Reserved(p, c) end
  end;

-- credits: the allocator's count, grants and flits on their way, and the
-- partner's used buffers add up to its buffers while the port is open
function Committed(d: Port; c: Class): Depth;
var n: Depth;
begin
  n := credit[d][c] + held[d][c];
  if !isundefined(grant[1 - d]) & grant[1 - d] = c then
    n := n + 1;
  end;
  if crossbar[d].valid & crossbar[d].class = c then
    n := n + 1;
  end;
  return n;
end;

invariant "no credit lost or doubled"
  forall d: Port do forall c: Class do
    (enabled[d] & active[d] & open_seen[d] -> Committed(d, c) = Credits(c))
    & Committed(d, c) <= Credits(c)
  end end;

invariant "nothing in flight to a port that is down"
  forall d: Port do
    !active[d] -> (!crossbar[d].valid & isundefined(grant[1 - d]))
  end;

liveness "every flit leaves and every request is answered"
  forall p: Port do
    LinesHeld(p) = 0 & !crossbar[p].valid
    & forall c: Class do held[p][c] = 0 end
  end;

cover "port reopened while its link partner holds buffers"
  !MODES | (enabled[1] & !open_seen[1] & exists c: Class do held[1][c] > 0 end);

cover "flit on its way to a port in its drain"
  !MODES | (!enabled[1] & active[1] & (crossbar[1].valid | !isundefined(grant[0])));

cover "core reset with flits in the store"
  !MODES | reset_taken = 2;
