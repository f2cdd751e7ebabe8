-- Sequence numbers modulo 8 stand for modulo 2^14, the half range of 4 for 8,192 and the
-- window of 3 for 64.
const
  MODULUS: 8;
  HALF: 4;
  WINDOW: 3;
  ORIGINS: 2;
  ACCUMULATES: 4;
  CHAIN: 2;
  ENTRIES: 2;
  CREDIT_LIMIT: 2;
  BUFFER: 1;
  MERGE: 2;
  DUPLICATES: 1;

type
  seq_t: 0..MODULUS-1;
  origin_t: 0..ORIGINS-1;
  index_t: 0..ACCUMULATES-1;
  line_t: 0..1;
  mask_t: 1..3;
  copies_t: 0..2;

  arrival_t: record
    origin: origin_t;
    index: index_t;
    credited: boolean;
    edge: seq_t;
  end;

  entry_t: record
    origin: origin_t;
    index: index_t;
    credited: boolean;
    passed: boolean;
  end;

  commit_t: record
    origin: origin_t;
    index: index_t;
  end;

var
  -- accumulates of each origin in origin order
  line: array[origin_t] of array[index_t] of line_t;
  mask: array[origin_t] of array[index_t] of mask_t;
  first: array[origin_t] of seq_t;

  -- transport and network
  pending: array[origin_t] of array[index_t] of boolean;
  flight: array[origin_t] of array[index_t] of copies_t;
  spare: 0..DUPLICATES;

  -- top: window table, admission credits, buffer after admission
  edge: array[origin_t] of seq_t;
  bitmap: array[origin_t] of array[0..WINDOW-1] of boolean;
  credits: 0..CREDIT_LIMIT;
  buffer: array[0..BUFFER-1] of arrival_t;
  buffered: 0..BUFFER;

  -- slice: parked entries, oldest first
  entry: array[0..ENTRIES-1] of entry_t;
  parked: 0..ENTRIES;

  -- merge and commit stream, in decision order
  merge: array[0..MERGE-1] of commit_t;
  queued: 0..MERGE;

  -- atomic unit
  admitted: array[origin_t] of array[index_t] of boolean;
  committed: array[origin_t] of array[index_t] of boolean;

function present(o: origin_t; i: index_t): boolean;
begin
  return o = 0 | i < CHAIN;
end;

function seq(o: origin_t; i: index_t): seq_t;
begin
  return (first[o] + i) % MODULUS;
end;

function distance(high: seq_t; low: seq_t): seq_t;
begin
  return (high + MODULUS - low) % MODULUS;
end;

function intersect(a: mask_t; b: mask_t): boolean;
begin
  return (a % 2 = 1 & b % 2 = 1) | (a >= 2 & b >= 2);
end;

function overlap(o: origin_t; i: index_t; j: index_t): boolean;
begin
  return line[o][i] = line[o][j] & intersect(mask[o][i], mask[o][j]);
end;

-- the initiator names the newest earlier accumulate that overlaps
function has_pred(o: origin_t; i: index_t): boolean;
begin
  return exists j: index_t do j < i & overlap(o, j, i) endexists;
end;

function pred(o: origin_t; i: index_t): seq_t;
var newest: index_t;
begin
  newest := 0;
  for j: index_t do
    if j < i & overlap(o, j, i) then
      newest := j;
    endif;
  endfor;
  return seq(o, newest);
end;

-- the slice's wake-up test: a parked entry waits while its predecessor lies from the edge up
function still_waits(o: origin_t; i: index_t; e: seq_t): boolean;
var gap: seq_t;
    ahead: seq_t;
begin
  gap := distance(seq(o, i), pred(o, i));
  ahead := distance(seq(o, i), e);
  return has_pred(o, i) & 1 <= gap & gap <= ahead & ahead < WINDOW;
end;

-- both lines share one signature, so the slice compares masks only
function blocks(o: origin_t; older: index_t; newer: index_t): boolean;
var back: seq_t;
begin
  if !has_pred(o, newer) | older = newer then
    return false;
  endif;
  back := distance(seq(o, newer), seq(o, older));
  return distance(seq(o, newer), pred(o, newer)) <= back & back < HALF
         & intersect(mask[o][older], mask[o][newer]);
end;

function blocked_on_arrival(o: origin_t; i: index_t): boolean;
begin
  return exists k: 0..ENTRIES-1 do
    k < parked & entry[k].origin = o & blocks(o, entry[k].index, i)
  endexists;
end;

function eligible(k: 0..ENTRIES-1): boolean;
begin
  return k < parked & entry[k].passed & !exists m: 0..ENTRIES-1 do
    m < parked & m != k & entry[m].origin = entry[k].origin
    & blocks(entry[k].origin, entry[m].index, entry[k].index)
  endexists;
end;

function early(a: arrival_t): boolean;
begin
  return !a.credited & !blocked_on_arrival(a.origin, a.index);
end;

procedure shape(o: origin_t; i: index_t; choice: 0..3);
begin
  if choice = 3 then
    line[o][i] := 1;
    mask[o][i] := 3;
  else
    line[o][i] := 0;
    mask[o][i] := choice = 0 ? 3 : choice;
  endif;
end;

procedure commit_out(o: origin_t; i: index_t);
begin
  assert queued < MERGE "commit with the merge full";
  merge[queued].origin := o;
  merge[queued].index := i;
  queued := queued + 1;
end;

-- transport

ruleset o: origin_t; i: index_t do

  rule "send"
    pending[o][i] & flight[o][i] < 2
  ==>
  begin
    pending[o][i] := false;
    flight[o][i] := flight[o][i] + 1;
  end;

  rule "send a duplicate"
    spare > 0 & present(o, i) & !pending[o][i] & flight[o][i] < 2
  ==>
  begin
    spare := spare - 1;
    flight[o][i] := flight[o][i] + 1;
  end;

end;

-- top: classification and admission of a header, in any order of delivery

ruleset o: origin_t; i: index_t do

  rule "accept"
    flight[o][i] > 0 & buffered < BUFFER
  ==>
  var d: seq_t;
      waiting: boolean;
  begin
    flight[o][i] := flight[o][i] - 1;
    d := distance(seq(o, i), edge[o]);
    waiting := has_pred(o, i) & distance(pred(o, i), edge[o]) < d;

    if d >= HALF | (d < WINDOW & bitmap[o][d]) then
      -- duplicate, dropped
    elsif d >= WINDOW | (waiting & credits = CREDIT_LIMIT) then
      pending[o][i] := true;
    else
      assert !admitted[o][i] "an accumulate is admitted twice";
      admitted[o][i] := true;
      if waiting then
        credits := credits + 1;
      endif;

      bitmap[o][d] := true;
      while bitmap[o][0] do
        for w: 1..WINDOW-1 do
          bitmap[o][w - 1] := bitmap[o][w];
        endfor;
        bitmap[o][WINDOW - 1] := false;
        edge[o] := (edge[o] + 1) % MODULUS;
      end;

      buffer[buffered].origin := o;
      buffer[buffered].index := i;
      buffer[buffered].credited := waiting;
      buffer[buffered].edge := edge[o];
      buffered := buffered + 1;
    endif;
  end;

end;

-- slice: park-or-commit decision, which also applies the arrival's edge

function decidable(): boolean;
begin
  if buffered = 0 then
    return false;
  elsif early(buffer[0]) then
    return queued < MERGE;
  else
    return parked < ENTRIES;
  endif;
end;

rule "decide"
  decidable()
==>
var a: arrival_t;
begin
  a := buffer[0];
  for b: 0..BUFFER-1 do
    if b + 1 < buffered then
      buffer[b] := buffer[b + 1];
    endif;
  endfor;
  buffered := buffered - 1;
  undefine buffer[buffered];

  for k: 0..ENTRIES-1 do
    if k < parked & entry[k].origin = a.origin & !entry[k].passed then
      entry[k].passed := !still_waits(a.origin, entry[k].index, a.edge);
    endif;
  endfor;

  if early(a) then
    commit_out(a.origin, a.index);
  else
    entry[parked].origin := a.origin;
    entry[parked].index := a.index;
    entry[parked].credited := a.credited;
    entry[parked].passed := !a.credited;
    parked := parked + 1;
  endif;
end;

-- slice: drain of the oldest eligible entry

ruleset k: 0..ENTRIES-1 do

  rule "drain"
    eligible(k) & queued < MERGE & !exists m: 0..ENTRIES-1 do m < k & eligible(m) endexists
  ==>
  begin
    commit_out(entry[k].origin, entry[k].index);
    if entry[k].credited then
      assert credits > 0 "credit returned with none in use";
      credits := credits - 1;
    endif;
    for m: 0..ENTRIES-1 do
      if m >= k & m + 1 < parked then
        entry[m] := entry[m + 1];
      endif;
    endfor;
    parked := parked - 1;
    undefine entry[parked];
  end;

end;

-- atomic unit

rule "commit"
  queued > 0
==>
var o: origin_t;
    i: index_t;
begin
  o := merge[0].origin;
  i := merge[0].index;
  assert admitted[o][i] "commit of an accumulate that was not admitted";
  assert !committed[o][i] "an accumulate is committed twice";
  for j: index_t do
    if j < i & overlap(o, j, i) then
      assert committed[o][j] "overlapping accumulates committed out of origin order";
    endif;
  endfor;
  committed[o][i] := true;

  for q: 0..MERGE-1 do
    if q + 1 < queued then
      merge[q] := merge[q + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine merge[queued];
end;

rule "idle"
  forall o: origin_t do forall i: index_t do committed[o][i] endforall endforall
==>
begin
end;

-- Accumulates after the first of origin 0 are each on line 0 with one of three masks or on
-- line 1 with the full mask. Origin 1 is a chain of CHAIN accumulates that competes for the
-- slice's entries, and its unused places count as committed.

ruleset shape1: 0..3; shape2: 0..3; shape3: 0..3 do
  startstate
  begin
    for o: origin_t do
      for i: index_t do
        line[o][i] := 0;
        mask[o][i] := 3;
        pending[o][i] := present(o, i);
        flight[o][i] := 0;
        admitted[o][i] := !present(o, i);
        committed[o][i] := !present(o, i);
      endfor;
      for w: 0..WINDOW-1 do
        bitmap[o][w] := false;
      endfor;
    endfor;
    shape(0, 1, shape1);
    shape(0, 2, shape2);
    shape(0, 3, shape3);

    -- both origins cross the wrap of their sequence numbers
    first[0] := MODULUS - 1;
    first[1] := MODULUS - 2;
    edge[0] := first[0];
    edge[1] := first[1];

    spare := DUPLICATES;
    credits := 0;
    buffered := 0;
    parked := 0;
    queued := 0;
    undefine buffer;
    undefine entry;
    undefine merge;
  end;
end;

-- exchanging the two words of every mask gives the same behaviour
function canonical(): boolean;
begin
  for i: index_t do
    if mask[0][i] = 2 then
      return false;
    elsif mask[0][i] = 1 then
      return true;
    endif;
  endfor;
  return true;
end;

assume "masks taken up to the exchange of their two words"
  canonical();

function credited_in_slice(): 0..BUFFER+ENTRIES;
var count: 0..BUFFER+ENTRIES;
begin
  count := 0;
  for b: 0..BUFFER-1 do
    if b < buffered then
      if buffer[b].credited then
        count := count + 1;
      endif;
    endif;
  endfor;
  for k: 0..ENTRIES-1 do
    if k < parked then
      if entry[k].credited then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function copies_held(o: origin_t; i: index_t): 0..BUFFER+ENTRIES+MERGE+1;
var count: 0..BUFFER+ENTRIES+MERGE+1;
begin
  count := committed[o][i] ? 1 : 0;
  for b: 0..BUFFER-1 do
    if b < buffered then
      if buffer[b].origin = o & buffer[b].index = i then
        count := count + 1;
      endif;
    endif;
  endfor;
  for k: 0..ENTRIES-1 do
    if k < parked then
      if entry[k].origin = o & entry[k].index = i then
        count := count + 1;
      endif;
    endif;
  endfor;
  for q: 0..MERGE-1 do
    if q < queued then
      if merge[q].origin = o & merge[q].index = i then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "credits within the limit"
  credits <= CREDIT_LIMIT;

invariant "credits match the credited packets in the slice"
  credits = credited_in_slice();

invariant "an admitted accumulate is held in exactly one place"
  forall o: origin_t do forall i: index_t do
    copies_held(o, i) = (admitted[o][i] ? 1 : 0)
  endforall endforall;

liveness "every accumulate commits"
  forall o: origin_t do forall i: index_t do committed[o][i] endforall endforall;
