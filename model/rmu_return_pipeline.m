-- Raspberry-RMU slice return pipeline, one rule firing per clock cycle

-- sizes
const
  SLICES : 2;
  ID_COUNT : 2;
  REQUESTS : 6;
  NONE : REQUESTS;
  BUFFER_LINES : 4;
  WINDOW : 2;
  MERGE_LIMIT : 2;

type
  SliceT : 0..SLICES-1;
  SliceOpt : 0..SLICES;
  IdT : 0..ID_COUNT-1;
  RequestT : 0..REQUESTS-1;
  RequestOpt : 0..REQUESTS;
  SeqT : 0..3;
  CountT : 0..MERGE_LIMIT;
  HalfT : 0..1;
  DataT : 0..2*REQUESTS-1;
  BufferIndexT : 0..BUFFER_LINES-1;
  BufferCountT : 0..BUFFER_LINES;
  ReadStep : 0..2;
  Kind : enum { READ, WRITE, ATOMIC };

  -- one tag per request; every field below changes cycle by cycle
  State : record
    -- distributor and response buffers
    sent : array[RequestT] of boolean;
    credit : array[SliceT] of BufferCountT;
    credit_return : array[SliceT] of boolean;
    buffer : array[SliceT] of array[BufferIndexT] of RequestOpt;
    buffered : array[SliceT] of BufferCountT;
    write_half : array[SliceT] of HalfT;

    -- ROB and its read port
    rob : array[RequestT] of array[HalfT] of DataT;
    read_step : array[SliceT] of ReadStep;
    read_request : array[SliceT] of RequestOpt;
    read_first : array[SliceT] of DataT;

    -- return state
    r_ready : array[RequestT] of boolean;
    r_done : array[RequestT] of boolean;
    b_ready : array[RequestT] of boolean;
    b_left : array[RequestT] of CountT;
    local_r : array[SliceT] of array[IdT] of SeqT;
    local_b : array[SliceT] of array[IdT] of SeqT;
    r_candidate : array[SliceT] of RequestOpt;
    b_candidate : array[SliceT] of RequestOpt;
    b_number : array[SliceT] of SeqT;
    r_rotate : array[SliceT] of RequestT;
    b_rotate : array[SliceT] of RequestT;

    -- return arbiter and its broadcast
    next_r : array[IdT] of SeqT;
    next_b : array[IdT] of SeqT;
    last_r_slice : SliceOpt;
    advance_r : array[IdT] of boolean;
    advance_b : array[IdT] of boolean;

    -- AXI side
    r_returned : array[IdT] of SeqT;
  end;

var
  -- requests of the scenario, fixed at reset
  used : array[RequestT] of boolean;
  kind : array[RequestT] of Kind;
  id : array[RequestT] of IdT;
  seq : array[RequestT] of SeqT;
  count : array[RequestT] of CountT;
  slice : array[RequestT] of SliceT;

  st : State;

-- reset
procedure Reset();
begin
  undefine st;
  for r : RequestT do
    st.sent[r] := !used[r];
    st.r_ready[r] := false;
    st.r_done[r] := !used[r] | kind[r] = WRITE;
    st.b_ready[r] := false;
    if used[r] & kind[r] != READ then st.b_left[r] := count[r]; else st.b_left[r] := 0; endif;
  endfor;
  for s : SliceT do
    st.credit[s] := BUFFER_LINES;
    st.credit_return[s] := false;
    for i : BufferIndexT do st.buffer[s][i] := NONE; endfor;
    st.buffered[s] := 0;
    st.write_half[s] := 0;
    st.read_step[s] := 0;
    st.read_request[s] := NONE;
    st.r_candidate[s] := NONE;
    st.b_candidate[s] := NONE;
    st.r_rotate[s] := 0;
    st.b_rotate[s] := 0;
    for i : IdT do
      st.local_r[s][i] := 0;
      st.local_b[s][i] := 0;
    endfor;
  endfor;
  for i : IdT do
    st.next_r[i] := 0;
    st.next_b[i] := 0;
    st.advance_r[i] := false;
    st.advance_b[i] := false;
    st.r_returned[i] := 0;
  endfor;
  st.last_r_slice := SLICES;
end;

procedure Define(r : RequestT; k : Kind; i : IdT; n : SeqT; c : CountT; s : SliceT);
begin
  used[r] := true;
  kind[r] := k;
  id[r] := i;
  seq[r] := n;
  count[r] := c;
  slice[r] := s;
end;

function Bit(mask : 0..63; r : RequestT) : SliceT;
var m : 0..63;
begin
  m := mask;
  for k := 1 to r do m := m / 2; endfor;
  return m % 2;
end;

-- Every placement of the requests on the two slices: reads #0 to #2 of ID0 and #0 and #1 of ID1,
-- and a write tag of ID0 with two merged writes; or, on ID1, one atomic with data instead of the
-- reads. CROSS_CASE keeps only the four reads that cross the slices.
ruleset mask : 0..63; atomic : boolean do
  startstate "reset"
  begin
    for r : RequestT do
      used[r] := false;
      undefine kind[r];
      undefine id[r];
      undefine seq[r];
      undefine count[r];
      undefine slice[r];
    endfor;
#ifdef CROSS_CASE
    Define(0, READ, 0, 0, 1, 1);
    Define(1, READ, 0, 1, 1, 0);
    Define(3, READ, 1, 0, 1, 0);
    Define(4, READ, 1, 1, 1, 1);
#else
    Define(0, READ, 0, 0, 1, Bit(mask, 0));
    Define(1, READ, 0, 1, 1, Bit(mask, 1));
    Define(2, WRITE, 0, 0, 2, Bit(mask, 2));
    Define(5, READ, 0, 2, 1, Bit(mask, 5));
    if atomic then
      Define(3, ATOMIC, 1, 0, 1, Bit(mask, 3));
    else
      Define(3, READ, 1, 0, 1, Bit(mask, 3));
      Define(4, READ, 1, 1, 1, Bit(mask, 4));
    endif;
#endif
    Reset();
  end;
endruleset;

-- number of the next B of a write tag
function BNumber(b_left : CountT; r : RequestT) : SeqT;
begin
  return seq[r] + count[r] - b_left;
end;

function Finished() : boolean;
begin
  return forall r : RequestT do st.r_done[r] & st.b_left[r] = 0 endforall
       & forall s : SliceT do st.read_step[s] = 0 endforall;
end;

-- one clock cycle; arrival is the response that the distributor sends in it, or NONE
procedure Cycle(arrival : RequestOpt);
var n : State;
var granted_r : RequestOpt;
var granted_b : RequestOpt;
var r : RequestOpt;
var head : RequestOpt;
var distance : 0..3;
var best : 0..4;
var number : SeqT;
var pick : RequestOpt;
var first : DataT;
var second : DataT;
begin
  n := st;

  -- return arbiter: one R and one B, each to a candidate with the exact next number
  granted_r := NONE;
  granted_b := NONE;
  for s : SliceT do
    r := st.r_candidate[s];
    if r != NONE then
      assert st.r_ready[r] "R candidate without a ready line";
      assert !st.r_done[r] | (st.read_step[s] = 1 & st.read_request[s] = r)
        "R candidate granted more than a cycle ago";
#ifdef BACK_TO_BACK_R
      if granted_r = NONE & (kind[r] = ATOMIC | seq[r] = st.next_r[id[r]]) then
#else
      if granted_r = NONE & s != st.last_r_slice & (kind[r] = ATOMIC | seq[r] = st.next_r[id[r]]) then
#endif
        assert !st.r_done[r] "R granted twice";
        granted_r := r;
      endif;
    endif;
    r := st.b_candidate[s];
    if r != NONE then
      assert st.b_ready[r] "B candidate without a ready response";
      if granted_b = NONE & st.b_number[s] = st.next_b[id[r]] then
        assert st.b_left[r] > 0 & st.b_number[s] = BNumber(st.b_left[r], r) "B granted twice";
        granted_b := r;
      endif;
    endif;
  endfor;

  -- advances reach every local copy two cycles after their grant
  for i : IdT do
    for s : SliceT do
      if st.advance_r[i] then n.local_r[s][i] := st.local_r[s][i] + 1; endif;
      if st.advance_b[i] then n.local_b[s][i] := st.local_b[s][i] + 1; endif;
    endfor;
    n.advance_r[i] := false;
    n.advance_b[i] := false;
  endfor;

  -- ROB read port: two halves of a granted line, then the R beat
  for s : SliceT do
    r := st.read_request[s];
    if st.read_step[s] = 1 then
      n.read_first[s] := st.rob[r][0];
      n.read_step[s] := 2;
    elsif st.read_step[s] = 2 then
      first := st.read_first[s];
      second := st.rob[r][1];
      assert first = 2 * r & second = 2 * r + 1 "R carries another line";
      if kind[r] = READ then
        assert seq[r] = st.r_returned[id[r]] "R out of same-ID order";
        n.r_returned[id[r]] := st.r_returned[id[r]] + 1;
      endif;
      undefine n.rob[r];
      undefine n.read_first[s];
      n.read_step[s] := 0;
      n.read_request[s] := NONE;
    endif;
  endfor;

  if granted_r != NONE then
    alias s : slice[granted_r] do
      assert st.read_step[s] != 1 "ROB read port granted twice";
      n.read_step[s] := 1;
      n.read_request[s] := granted_r;
      n.r_done[granted_r] := true;
      n.last_r_slice := s;
      n.r_rotate[s] := (granted_r + 1) % REQUESTS;
      if kind[granted_r] != ATOMIC then
        n.next_r[id[granted_r]] := st.next_r[id[granted_r]] + 1;
        n.advance_r[id[granted_r]] := true;
      endif;
    endalias;
  else
    n.last_r_slice := SLICES;
  endif;

  if granted_b != NONE then
    alias s : slice[granted_b] do
      n.b_left[granted_b] := st.b_left[granted_b] - 1;
      n.next_b[id[granted_b]] := st.next_b[id[granted_b]] + 1;
      n.advance_b[id[granted_b]] := true;
      n.b_rotate[s] := (granted_b + 1) % REQUESTS;
    endalias;
  endif;

  -- response buffer head: ORT read and ROB write, which yields to a read
  for s : SliceT do
    n.credit_return[s] := false;
    head := st.buffer[s][0];
    if st.buffered[s] > 0 then
      if kind[head] = WRITE then
        n.b_ready[head] := true;
        n.write_half[s] := 0;
      elsif st.read_step[s] = 0 then
        n.rob[head][st.write_half[s]] := 2 * head + st.write_half[s];
        if st.write_half[s] = 0 then
          n.write_half[s] := 1;
        else
          n.write_half[s] := 0;
          n.r_ready[head] := true;
          if kind[head] = ATOMIC then n.b_ready[head] := true; endif;
        endif;
      endif;
      if n.r_ready[head] | n.b_ready[head] then
        for i : BufferIndexT do
          if i + 1 < BUFFER_LINES then n.buffer[s][i] := st.buffer[s][i + 1]; endif;
        endfor;
        n.buffer[s][BUFFER_LINES - 1] := NONE;
        n.buffered[s] := st.buffered[s] - 1;
        n.credit_return[s] := true;
      endif;
    endif;
    if st.credit_return[s] then n.credit[s] := st.credit[s] + 1; endif;
  endfor;

  -- distributor sends one response word to the slice of its tag
  if arrival != NONE then
    alias s : slice[arrival] do
      assert n.buffered[s] < BUFFER_LINES "response buffer overflow";
      n.buffer[s][n.buffered[s]] := arrival;
      n.buffered[s] := n.buffered[s] + 1;
      n.credit[s] := n.credit[s] - 1;
      n.sent[arrival] := true;
    endalias;
  endif;

  -- Candidates: the nearest ready line within the window of the local copy, rotating among
  -- equals. The grant register reaches the slice a cycle after the arbiter decides, so a line
  -- granted in this cycle can still be chosen, and shows once more with its old number.
  for s : SliceT do
    pick := NONE;
    best := 4;
#ifdef STICKY_CANDIDATE
    if st.r_candidate[s] != NONE then
      if !st.r_done[st.r_candidate[s]] then
        pick := st.r_candidate[s];
        best := 0;
      endif;
    endif;
#endif
    for k : RequestT do
      r := (st.r_rotate[s] + k) % REQUESTS;
      if used[r] then
        if slice[r] = s & n.r_ready[r] & !st.r_done[r] then
          if kind[r] = ATOMIC then
            distance := 0;
          else
            assert seq[r] >= st.local_r[s][id[r]] "ready line behind the local copy";
            distance := seq[r] - st.local_r[s][id[r]];
          endif;
          if distance <= WINDOW & distance < best then
            pick := r;
            best := distance;
          endif;
        endif;
      endif;
    endfor;
    n.r_candidate[s] := pick;

    pick := NONE;
    best := 4;
    for k : RequestT do
      r := (st.b_rotate[s] + k) % REQUESTS;
      if used[r] then
        if slice[r] = s & n.b_ready[r] & st.b_left[r] > 0 then
          number := BNumber(st.b_left[r], r);
          assert number >= st.local_b[s][id[r]] "ready B behind the local copy";
          distance := number - st.local_b[s][id[r]];
          if distance <= WINDOW & distance < best then
            pick := r;
            best := distance;
            n.b_number[s] := number;
          endif;
        endif;
      endif;
    endfor;
    n.b_candidate[s] := pick;
    if pick = NONE then undefine n.b_number[s]; endif;
  endfor;

  st := n;
end;

-- the clock, with the distributor choosing which response, if any, arrives in this cycle
ruleset arrival : RequestOpt do
  rule "cycle"
    !Finished()
    & (arrival = NONE | (!st.sent[arrival] & st.credit[slice[arrival]] > 0))
  ==>
  begin
    Cycle(arrival);
  end;
endruleset;

rule "scenario finished"
  Finished()
==>
begin
  Reset();
end;

-- checks on every state
invariant "credits and buffer lines add up"
  forall s : SliceT do
    st.credit[s] + st.buffered[s] + (st.credit_return[s] ? 1 : 0) = BUFFER_LINES
  endforall;

invariant "local copy lags the arbiter by at most one advance between cycles"
  forall s : SliceT do forall i : IdT do
    st.next_r[i] - st.local_r[s][i] <= 1 & st.next_r[i] >= st.local_r[s][i]
    & st.next_b[i] - st.local_b[s][i] <= 1 & st.next_b[i] >= st.local_b[s][i]
  endforall endforall;

invariant "a line is read only after both halves are written"
  forall s : SliceT do
    st.read_step[s] = 0 | !isundefined(st.rob[st.read_request[s]][1])
  endforall;

liveness "every scenario can finish"
  Finished();
