-- Raspberry-RMU request and response messages, from AXI ingress to the return arbiter

-- sizes
const
  ID_COUNT : 2;
  SLICES : 2;
  SLICE_TAGS : 2;
  SEQ_MOD : 4;
  LIVE_LIMIT : 2;
  MERGE_LIMIT : 2;
  PARK_DEPTH : 2;
  MANAGER_LIMIT : 3;
  MANAGER_TOTAL : 3;

type
  IdT : scalarset(ID_COUNT);
  SliceT : scalarset(SLICES);
  TagT : scalarset(SLICE_TAGS);
  SeqT : 0..SEQ_MOD-1;
  LiveT : 0..LIVE_LIMIT;
  CountT : 0..MERGE_LIMIT;
  OutstandingT : 0..MANAGER_LIMIT;
  ParkIndexT : 0..PARK_DEPTH-1;
  ParkCountT : 0..PARK_DEPTH;
  Dir : enum { READ, WRITE };
  Lane : enum { READ_LANE, WRITE_LANE, ATOMIC_LANE };
  Kind : enum { PLAIN, PARTIAL, ATOMIC_LOAD };
  Manager : enum { READY_ALWAYS, R_AFTER_B, B_AFTER_R };
  TagState : enum { FREE, OPEN, SENT, READY };

  -- index counts the requests of the manager from its oldest outstanding one of the same ID and
  -- direction, and seq is the number given at ingress
  Request : record
    valid : boolean;
    id : IdT;
    kind : Kind;
    fenced : boolean;
    slice : SliceT;
    index : SeqT;
    seq : SeqT;
  end;

  TagEntry : record
    state : TagState;
    dir : Dir;
    kind : Kind;
    fenced : boolean;
    id : IdT;
    seq : SeqT;
    index : SeqT;
    count : CountT;
    granted : CountT;
  end;

  PendingB : record
    valid : boolean;
    seq : SeqT;
    index : SeqT;
  end;

  Response : record
    valid : boolean;
    id : IdT;
    index : SeqT;
    atomic : boolean;
  end;

var
  -- manager
  manager : Manager;
  outstanding : array[IdT] of array[Dir] of OutstandingT;
  atomic_live : array[IdT] of boolean;
  atomic_read : array[IdT] of boolean;
  other_seen : boolean;

  -- ingress and fence tracker
  input : array[Dir] of Request;
  park : array[Dir] of array[ParkIndexT] of Request;
  park_count : array[Dir] of ParkCountT;
  next_seq : array[IdT] of array[Dir] of SeqT;
  live : array[IdT] of array[Dir] of LiveT;
  fence_live : array[IdT] of array[Dir] of boolean;

  -- slices and link
  queue : array[SliceT] of array[Lane] of Request;
  tag : array[SliceT] of array[TagT] of TagEntry;

  -- return arbiter and AXI outputs
  next_return : array[IdT] of array[Dir] of SeqT;
  atomic_b : array[IdT] of PendingB;
  r_out : Response;
  b_out : Response;

-- request helpers
procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearResponse(var r : Response);
begin
  undefine r;
  r.valid := false;
end;

procedure FreeTag(s : SliceT; t : TagT);
begin
  undefine tag[s][t];
  tag[s][t].state := FREE;
end;

-- an atomic that returns data has a request queue of its own in each slice
function LaneOf(d : Dir; kind : Kind) : Lane;
begin
  if d = READ then return READ_LANE; endif;
  if kind = ATOMIC_LOAD then return ATOMIC_LANE; endif;
  return WRITE_LANE;
end;

function LaneDir(l : Lane) : Dir;
begin
  if l = READ_LANE then return READ; else return WRITE; endif;
end;

-- fence and order checks at ingress
function ParkedSameId(d : Dir; id : IdT) : boolean;
begin
  for i : ParkIndexT do
    if i < park_count[d] then
      if park[d][i].id = id then return true; endif;
    endif;
  endfor;
  return false;
end;

function MustPark(d : Dir; r : Request) : boolean;
begin
  if fence_live[r.id][d] | ParkedSameId(d, r.id) then return true; endif;
  return r.fenced & live[r.id][d] > 0;
end;

function MayIssue(d : Dir; r : Request) : boolean;
begin
  if fence_live[r.id][d] | live[r.id][d] = LIVE_LIMIT then return false; endif;
  if r.fenced & live[r.id][d] > 0 then return false; endif;
  return !queue[r.slice][LaneOf(d, r.kind)].valid;
end;

procedure Number(d : Dir; r : Request);
var numbered : Request;
begin
  numbered := r;
  numbered.seq := next_seq[r.id][d];
  next_seq[r.id][d] := (next_seq[r.id][d] + 1) % SEQ_MOD;
  live[r.id][d] := live[r.id][d] + 1;
  if r.fenced then fence_live[r.id][d] := true; endif;
  queue[r.slice][LaneOf(d, r.kind)] := numbered;
end;

-- tag reservation: a read or write gives away the last free tag of a slice only if a tag of the
-- other kind is held, so that a manager that waits for one kind of response is never starved of
-- tags; an atomic with data may take any free tag, because its B leaves the tag on its response
function HoldsTag(s : SliceT; r_kind : boolean) : boolean;
begin
  return exists t : TagT do
    tag[s][t].state != FREE
    & (r_kind -> (tag[s][t].dir = READ | tag[s][t].kind = ATOMIC_LOAD))
    & (!r_kind -> (tag[s][t].dir = WRITE & tag[s][t].kind != ATOMIC_LOAD))
  endexists;
end;

function AtomicHoldsTag(s : SliceT) : boolean;
begin
  return exists t : TagT do tag[s][t].state != FREE & tag[s][t].kind = ATOMIC_LOAD endexists;
end;

function FreeTags(s : SliceT) : 0..SLICE_TAGS;
var n : 0..SLICE_TAGS;
begin
  n := 0;
  for t : TagT do
    if tag[s][t].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function MayTakeTag(s : SliceT; d : Dir; kind : Kind) : boolean;
begin
#ifdef NO_TAG_RESERVE
  return true;
#else
  if FreeTags(s) >= 2 | kind = ATOMIC_LOAD then return true; endif;
  if d = READ then return HoldsTag(s, false); else return HoldsTag(s, true); endif;
#endif
end;

function OpenEntry(s : SliceT) : boolean;
begin
  return exists t : TagT do tag[s][t].state = OPEN endexists;
end;

function MergesInto(s : SliceT; t : TagT; r : Request) : boolean;
begin
  if tag[s][t].state != OPEN then return false; endif;
  if tag[s][t].id != r.id | tag[s][t].count = MERGE_LIMIT then return false; endif;
  return (tag[s][t].seq + tag[s][t].count) % SEQ_MOD = r.seq;
end;

procedure TakeTag(s : SliceT; t : TagT; l : Lane; state : TagState);
var r : Request;
var d : Dir;
begin
  r := queue[s][l];
  d := LaneDir(l);
  tag[s][t].state := state;
  tag[s][t].dir := d;
  tag[s][t].kind := r.kind;
  tag[s][t].fenced := r.fenced;
  tag[s][t].id := r.id;
  tag[s][t].seq := r.seq;
  tag[s][t].index := r.index;
  tag[s][t].count := 1;
  tag[s][t].granted := 0;
  ClearRequest(queue[s][l]);
end;

-- manager readiness
function ManagerTotal() : 0..ID_COUNT * 2 * MANAGER_LIMIT;
var n : 0..ID_COUNT * 2 * MANAGER_LIMIT;
begin
  n := 0;
  for id : IdT do
    for d : Dir do n := n + outstanding[id][d]; endfor;
  endfor;
  return n;
end;

function WritesOutstanding() : boolean;
begin
  return exists id : IdT do outstanding[id][WRITE] > 0 endexists;
end;

function ReadsOutstanding() : boolean;
begin
  return exists id : IdT do outstanding[id][READ] > 0 | atomic_read[id] endexists;
end;

-- with the other kind outstanding, a waiting manager takes one response after each of the other kind
function RReady() : boolean;
begin
#ifdef STRICT_MANAGER
  return manager != R_AFTER_B | !WritesOutstanding();
#else
  return manager != R_AFTER_B | !WritesOutstanding() | other_seen;
#endif
end;

function BReady() : boolean;
begin
#ifdef STRICT_MANAGER
  return manager != B_AFTER_R | !ReadsOutstanding();
#else
  return manager != B_AFTER_R | !ReadsOutstanding() | other_seen;
#endif
end;

-- reset
procedure Reset(m : Manager);
begin
  manager := m;
  other_seen := false;
  for id : IdT do
    atomic_live[id] := false;
    atomic_read[id] := false;
    for d : Dir do
      outstanding[id][d] := 0;
      next_seq[id][d] := 0;
      live[id][d] := 0;
      fence_live[id][d] := false;
      next_return[id][d] := 0;
    endfor;
  endfor;
  for d : Dir do
    ClearRequest(input[d]);
    for i : ParkIndexT do ClearRequest(park[d][i]); endfor;
    park_count[d] := 0;
  endfor;
  for s : SliceT do
    for l : Lane do ClearRequest(queue[s][l]); endfor;
    for t : TagT do FreeTag(s, t); endfor;
  endfor;
  for id : IdT do
    undefine atomic_b[id];
    atomic_b[id].valid := false;
  endfor;
  ClearResponse(r_out);
  ClearResponse(b_out);
end;

ruleset m : Manager do
  startstate "reset"
  begin
    Reset(m);
  end;
endruleset;

-- manager sends AR
ruleset id : IdT; s : SliceT; fenced : boolean do
  rule "manager sends AR"
    !input[READ].valid & !atomic_live[id] & outstanding[id][READ] < MANAGER_LIMIT
    & ManagerTotal() < MANAGER_TOTAL
  ==>
  begin
    input[READ].valid := true;
    input[READ].id := id;
    input[READ].kind := PLAIN;
    input[READ].fenced := fenced;
    input[READ].slice := s;
    input[READ].index := outstanding[id][READ];
    outstanding[id][READ] := outstanding[id][READ] + 1;
  end;
endruleset;

-- manager sends AW, plain or fenced, partial, or atomic
ruleset id : IdT; s : SliceT; kind : Kind; fenced : boolean do
  rule "manager sends AW"
    !input[WRITE].valid & !atomic_live[id] & outstanding[id][WRITE] < MANAGER_LIMIT
    & ManagerTotal() < MANAGER_TOTAL
    & (kind = PLAIN | !fenced)
#ifdef NO_ATOMIC
    & kind != ATOMIC_LOAD
#endif
    & (kind = PLAIN | kind = PARTIAL | (outstanding[id][READ] = 0 & outstanding[id][WRITE] = 0))
  ==>
  begin
    input[WRITE].valid := true;
    input[WRITE].id := id;
    input[WRITE].kind := kind;
    input[WRITE].fenced := fenced | kind = ATOMIC_LOAD;
    input[WRITE].slice := s;
    input[WRITE].index := outstanding[id][WRITE];
    outstanding[id][WRITE] := outstanding[id][WRITE] + 1;
    if kind = ATOMIC_LOAD then atomic_live[id] := true; endif;
    if kind = ATOMIC_LOAD then atomic_read[id] := true; endif;
  end;
endruleset;

-- ingress, parking queue and steering
ruleset d : Dir do
  rule "ingress parks a request"
    input[d].valid & MustPark(d, input[d]) & park_count[d] < PARK_DEPTH
  ==>
  begin
    park[d][park_count[d]] := input[d];
    park_count[d] := park_count[d] + 1;
    ClearRequest(input[d]);
  end;

  rule "ingress numbers a request"
    input[d].valid & !MustPark(d, input[d]) & MayIssue(d, input[d])
  ==>
  begin
    Number(d, input[d]);
    ClearRequest(input[d]);
  end;

  rule "parked request issues"
    park_count[d] > 0 & MayIssue(d, park[d][0])
  ==>
  begin
    Number(d, park[d][0]);
    for i : ParkIndexT do
      if i + 1 < park_count[d] then park[d][i] := park[d][i + 1]; endif;
    endfor;
    park_count[d] := park_count[d] - 1;
    ClearRequest(park[d][park_count[d]]);
  end;
endruleset;

-- slice: tags, combine entry and link requests
ruleset s : SliceT; t : TagT do
  rule "read takes a tag"
    queue[s][READ_LANE].valid & tag[s][t].state = FREE & MayTakeTag(s, READ, PLAIN)
  ==>
  begin
    TakeTag(s, t, READ_LANE, SENT);
  end;

  rule "write takes a tag"
    queue[s][WRITE_LANE].valid & queue[s][WRITE_LANE].kind != PARTIAL
    & tag[s][t].state = FREE & MayTakeTag(s, WRITE, queue[s][WRITE_LANE].kind)
  ==>
  begin
    TakeTag(s, t, WRITE_LANE, SENT);
  end;

  rule "atomic takes a tag"
    queue[s][ATOMIC_LANE].valid & tag[s][t].state = FREE & MayTakeTag(s, WRITE, ATOMIC_LOAD)
  ==>
  begin
    TakeTag(s, t, ATOMIC_LANE, SENT);
  end;

  rule "partial write opens an entry"
    queue[s][WRITE_LANE].valid & queue[s][WRITE_LANE].kind = PARTIAL & !OpenEntry(s)
    & tag[s][t].state = FREE & MayTakeTag(s, WRITE, queue[s][WRITE_LANE].kind)
  ==>
  begin
    TakeTag(s, t, WRITE_LANE, OPEN);
  end;

  rule "partial write merges"
    queue[s][WRITE_LANE].valid & queue[s][WRITE_LANE].kind = PARTIAL & MergesInto(s, t, queue[s][WRITE_LANE])
  ==>
  begin
    tag[s][t].count := tag[s][t].count + 1;
    ClearRequest(queue[s][WRITE_LANE]);
  end;

  -- window expiry, a full line, the merge limit and a needed entry all close it
  rule "entry closes"
    tag[s][t].state = OPEN
  ==>
  begin
    tag[s][t].state := SENT;
  end;

  -- the link answers in any order
  rule "link answers"
    tag[s][t].state = SENT
  ==>
  begin
    tag[s][t].state := READY;
    if tag[s][t].kind = ATOMIC_LOAD then
      atomic_b[tag[s][t].id].valid := true;
      atomic_b[tag[s][t].id].seq := tag[s][t].seq;
      atomic_b[tag[s][t].id].index := tag[s][t].index;
      tag[s][t].granted := 1;
    endif;
  end;

  -- return arbiter
  rule "R granted"
    tag[s][t].state = READY & tag[s][t].dir = READ & !r_out.valid
    & tag[s][t].seq = next_return[tag[s][t].id][READ]
  ==>
  var id : IdT;
  begin
    id := tag[s][t].id;
    next_return[id][READ] := (next_return[id][READ] + 1) % SEQ_MOD;
    live[id][READ] := live[id][READ] - 1;
    if tag[s][t].fenced then fence_live[id][READ] := false; endif;
    r_out.valid := true;
    r_out.id := id;
    r_out.index := tag[s][t].index;
    r_out.atomic := false;
    FreeTag(s, t);
  end;

  -- an atomic R is unordered and leaves the read number alone
  rule "atomic R granted"
    tag[s][t].state = READY & tag[s][t].kind = ATOMIC_LOAD & !r_out.valid
  ==>
  begin
    r_out.valid := true;
    r_out.id := tag[s][t].id;
    r_out.index := tag[s][t].index;
    r_out.atomic := true;
    FreeTag(s, t);
  end;

  rule "B granted"
    tag[s][t].state = READY & tag[s][t].dir = WRITE & tag[s][t].kind != ATOMIC_LOAD
    & tag[s][t].granted < tag[s][t].count & !b_out.valid
    & (tag[s][t].seq + tag[s][t].granted) % SEQ_MOD = next_return[tag[s][t].id][WRITE]
  ==>
  var id : IdT;
  begin
    id := tag[s][t].id;
    next_return[id][WRITE] := (next_return[id][WRITE] + 1) % SEQ_MOD;
    live[id][WRITE] := live[id][WRITE] - 1;
    if tag[s][t].fenced then fence_live[id][WRITE] := false; endif;
    b_out.valid := true;
    b_out.id := id;
    b_out.index := (tag[s][t].index + tag[s][t].granted) % SEQ_MOD;
    b_out.atomic := false;
    tag[s][t].granted := tag[s][t].granted + 1;
    if tag[s][t].granted = tag[s][t].count then FreeTag(s, t); endif;
  end;
endruleset;

-- the B of an atomic with data waits beside the arbiter, so that its tag holds only the R
ruleset id : IdT do
  rule "atomic B granted"
    atomic_b[id].valid & atomic_b[id].seq = next_return[id][WRITE] & !b_out.valid
  ==>
  begin
    next_return[id][WRITE] := (next_return[id][WRITE] + 1) % SEQ_MOD;
    live[id][WRITE] := live[id][WRITE] - 1;
    fence_live[id][WRITE] := false;
    b_out.valid := true;
    b_out.id := id;
    b_out.index := atomic_b[id].index;
    b_out.atomic := true;
    undefine atomic_b[id];
    atomic_b[id].valid := false;
  end;
endruleset;

-- Numbers only ever meet numbers of their own ID and direction, and only in equalities modulo
-- SEQ_MOD, so the model keeps them relative to the oldest request the manager still waits for.
-- Turning the whole class back by one whenever that request completes merges states that differ
-- only by where the counters stand (about 250 times fewer states), and every number is still
-- reused.
function Back(x : SeqT) : SeqT;
begin
  return (x + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure ShiftClass(id : IdT; d : Dir);
begin
  next_seq[id][d] := Back(next_seq[id][d]);
  next_return[id][d] := Back(next_return[id][d]);
  if input[d].valid then
    if input[d].id = id then input[d].index := Back(input[d].index); endif;
  endif;
  for i : ParkIndexT do
    if i < park_count[d] then
      if park[d][i].id = id then park[d][i].index := Back(park[d][i].index); endif;
    endif;
  endfor;
  for s : SliceT do
    for l : Lane do
      if LaneDir(l) = d & queue[s][l].valid then
        if queue[s][l].id = id then
          queue[s][l].index := Back(queue[s][l].index);
          queue[s][l].seq := Back(queue[s][l].seq);
        endif;
      endif;
    endfor;
    for t : TagT do
      if tag[s][t].state != FREE then
        if tag[s][t].id = id & tag[s][t].dir = d then
          tag[s][t].index := Back(tag[s][t].index);
          tag[s][t].seq := Back(tag[s][t].seq);
        endif;
      endif;
    endfor;
  endfor;
  if d = WRITE & atomic_b[id].valid then
    atomic_b[id].index := Back(atomic_b[id].index);
    atomic_b[id].seq := Back(atomic_b[id].seq);
  endif;
  if r_out.valid then
    if r_out.id = id & (r_out.atomic = (d = WRITE)) then r_out.index := Back(r_out.index); endif;
  endif;
  if b_out.valid then
    if b_out.id = id & d = WRITE then b_out.index := Back(b_out.index); endif;
  endif;
end;

-- manager takes R and B, checking same-ID order
rule "manager takes R"
  r_out.valid & RReady()
==>
var id : IdT;
var ordered : boolean;
begin
  id := r_out.id;
  ordered := !r_out.atomic;
  if atomic_read[id] then
    assert r_out.atomic "R of another request while an atomic is live on its ID";
    atomic_read[id] := false;
    if outstanding[id][WRITE] = 0 then atomic_live[id] := false; endif;
  else
    assert !r_out.atomic "atomic R not expected";
    assert outstanding[id][READ] > 0 "R without a read";
    assert r_out.index = 0 "R out of same-ID order";
    outstanding[id][READ] := outstanding[id][READ] - 1;
  endif;
  if manager = R_AFTER_B then other_seen := false; endif;
  if manager = B_AFTER_R then other_seen := true; endif;
  ClearResponse(r_out);
  if ordered then ShiftClass(id, READ); endif;
end;

rule "manager takes B"
  b_out.valid & BReady()
==>
var id : IdT;
begin
  id := b_out.id;
  assert outstanding[id][WRITE] > 0 "B without a write";
  assert b_out.index = 0 "B out of same-ID order";
  assert b_out.atomic = atomic_live[id] "B of the wrong kind";
  outstanding[id][WRITE] := outstanding[id][WRITE] - 1;
  if atomic_live[id] & !atomic_read[id] then atomic_live[id] := false; endif;
  if manager = R_AFTER_B then other_seen := true; endif;
  if manager = B_AFTER_R then other_seen := false; endif;
  ClearResponse(b_out);
  ShiftClass(id, WRITE);
end;

-- requests between numbering and grant
function InFlight(id : IdT; d : Dir) : 0..SLICES * (SLICE_TAGS * MERGE_LIMIT + 1);
var n : 0..SLICES * (SLICE_TAGS * MERGE_LIMIT + 1);
begin
  n := 0;
  for s : SliceT do
    for l : Lane do
      if LaneDir(l) = d & queue[s][l].valid then
        if queue[s][l].id = id then n := n + 1; endif;
      endif;
    endfor;
    for t : TagT do
      if tag[s][t].state != FREE then
        if tag[s][t].id = id & tag[s][t].dir = d then
          n := n + tag[s][t].count - tag[s][t].granted;
        endif;
      endif;
    endfor;
  endfor;
  if d = WRITE & atomic_b[id].valid then n := n + 1; endif;
  return n;
end;

function FenceInFlight(id : IdT; d : Dir) : boolean;
begin
  if d = WRITE & atomic_b[id].valid then return true; endif;
  for s : SliceT do
    for l : Lane do
      if LaneDir(l) = d & queue[s][l].valid then
        if queue[s][l].id = id & queue[s][l].fenced then return true; endif;
      endif;
    endfor;
    for t : TagT do
      if tag[s][t].state != FREE then
        if tag[s][t].id = id & tag[s][t].dir = d & tag[s][t].fenced
           & tag[s][t].granted < tag[s][t].count then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- two live requests of one ID and direction never share a number
function NumbersDistinct(id : IdT; d : Dir) : boolean;
var used : array[SeqT] of boolean;
var n : SeqT;
begin
  for q : SeqT do used[q] := false; endfor;
  if d = WRITE & atomic_b[id].valid then used[atomic_b[id].seq] := true; endif;
  for s : SliceT do
    for l : Lane do
      if LaneDir(l) = d & queue[s][l].valid then
        if queue[s][l].id = id then
          if used[queue[s][l].seq] then return false; endif;
          used[queue[s][l].seq] := true;
        endif;
      endif;
    endfor;
    for t : TagT do
      if tag[s][t].state != FREE then
        if tag[s][t].id = id & tag[s][t].dir = d then
          for k := 0 to MERGE_LIMIT - 1 do
            if tag[s][t].granted <= k & k < tag[s][t].count then
              n := (tag[s][t].seq + k) % SEQ_MOD;
              if used[n] then return false; endif;
              used[n] := true;
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "live count equals requests in flight"
  forall id : IdT do forall d : Dir do live[id][d] = InFlight(id, d) endforall endforall;

invariant "a fenced request is alone in flight on its ID and direction"
  forall id : IdT do forall d : Dir do
    (fence_live[id][d] = FenceInFlight(id, d)) & (!FenceInFlight(id, d) | InFlight(id, d) = 1)
  endforall endforall;

invariant "numbers of live requests are distinct"
  forall id : IdT do forall d : Dir do NumbersDistinct(id, d) endforall endforall;

#ifndef NO_TAG_RESERVE
invariant "a slice keeps a tag for each kind of response"
  forall s : SliceT do
    FreeTags(s) >= 1 | AtomicHoldsTag(s) | (HoldsTag(s, true) & HoldsTag(s, false))
  endforall;
#endif

liveness "every request can complete"
  forall id : IdT do
    !atomic_live[id] & forall d : Dir do outstanding[id][d] = 0 endforall
  endforall;
