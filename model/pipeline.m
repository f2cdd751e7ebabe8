-- Sizes follow the message model. Sequence numbers modulo 8 stand for modulo 2^14, the half
-- range of 4 for 8,192 and the window of 3 for 64.
const
  MODULUS: 8;
  HALF: 4;
  WINDOW: 3;
  ORIGINS: 2;
  ACCUMULATES: 4;
  CHAIN: 1;
  ENTRIES: 2;
  CREDIT_LIMIT: 2;
  CAPACITY: 4;
  MERGE: 2;

type
  seq_t: 0..MODULUS-1;
  origin_t: 0..ORIGINS-1;
  index_t: 0..ACCUMULATES-1;
  slot_t: 0..ENTRIES-1;
  mask_t: 1..3;
  outcome_t: enum { DUPLICATE, NACK, ADMIT };

  window_t: record
    edge: seq_t;
    bitmap: array[0..WINDOW-1] of boolean;
  end;

  stage_t: record
    valid: boolean;
    origin: origin_t;
    index: index_t;
    read: window_t;
    outcome: outcome_t;
    credited: boolean;
    update: window_t;
  end;

  arrival_t: record
    origin: origin_t;
    index: index_t;
    credited: boolean;
    edge: seq_t;
  end;

  input_t: record
    valid: boolean;
    arrival: arrival_t;
  end;

  decision_t: record
    valid: boolean;
    park: boolean;
    origin: origin_t;
    index: index_t;
    credited: boolean;
    passed: boolean;
    slot: slot_t;
    row: array[slot_t] of boolean;
    column: array[slot_t] of boolean;
  end;

  -- row[m] is set while this entry waits for entry m
  entry_t: record
    valid: boolean;
    origin: origin_t;
    index: index_t;
    credited: boolean;
    passed: boolean;
    age: slot_t;
    row: array[slot_t] of boolean;
  end;

  commit_t: record
    valid: boolean;
    origin: origin_t;
    index: index_t;
  end;

var
  -- accumulates of each origin in origin order, all on one line
  mask: array[origin_t] of array[index_t] of mask_t;
  first: array[origin_t] of seq_t;

  -- transport
  pending: array[origin_t] of array[index_t] of boolean;

  -- top: window table, pipeline, credits, buffer after admission
  phase: 0..1;
  in_ready: boolean;
  table: array[origin_t] of window_t;
  -- the table as the headers leave it when taken one at a time in order of acceptance
  reference: array[origin_t] of window_t;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  limit: 1..CREDIT_LIMIT;
  credits: 0..CREDIT_LIMIT;
  credit_return: boolean;
  buffer: array[0..CAPACITY-1] of arrival_t;
  buffered: 0..CAPACITY;

  -- slice
  input: input_t;
  decision: decision_t;
  entry: array[slot_t] of entry_t;
  commit: commit_t;

  -- merge and atomic unit
  merge: array[0..MERGE-1] of commit_t;
  queued: 0..MERGE;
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
  return intersect(mask[o][i], mask[o][j]);
end;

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

function entry_blocks(k: slot_t; o: origin_t; i: index_t): boolean;
begin
  return entry[k].valid & entry[k].origin = o & blocks(o, entry[k].index, i);
end;

function blocks_entry(o: origin_t; i: index_t; k: slot_t): boolean;
begin
  return entry[k].valid & entry[k].origin = o & blocks(o, i, entry[k].index);
end;

-- a parked arrival still in the decision register already blocks the entries in its column
function eligible(k: slot_t): boolean;
begin
  return entry[k].valid & entry[k].passed
         & !exists m: slot_t do entry[k].row[m] endexists
         & !(decision.valid & decision.park & decision.column[k]);
end;

-- the arrival decided the cycle before, while it moves from the decision register to an entry
function previous_parks(k: slot_t): boolean;
begin
  if !decision.valid then
    return false;
  endif;
  return decision.park & decision.slot = k;
end;

function previous_blocks(k: slot_t; o: origin_t; i: index_t): boolean;
begin
  return previous_parks(k) & decision.origin = o & blocks(o, decision.index, i);
end;

function blocks_previous(o: origin_t; i: index_t; k: slot_t): boolean;
begin
  return previous_parks(k) & decision.origin = o & blocks(o, i, decision.index);
end;

function classify(w: window_t; o: origin_t; i: index_t): outcome_t;
var d: seq_t;
begin
  d := distance(seq(o, i), w.edge);
  if d >= HALF then
    return DUPLICATE;
  elsif d >= WINDOW then
    return NACK;
  elsif w.bitmap[d] then
    return DUPLICATE;
  else
    return ADMIT;
  endif;
end;

function waiting(w: window_t; o: origin_t; i: index_t): boolean;
begin
  return has_pred(o, i) & distance(pred(o, i), w.edge) < distance(seq(o, i), w.edge);
end;

function recorded(w: window_t; o: origin_t; i: index_t): window_t;
var next: window_t;
begin
  next := w;
  next.bitmap[distance(seq(o, i), w.edge)] := true;
  while next.bitmap[0] do
    for b: 1..WINDOW-1 do
      next.bitmap[b - 1] := next.bitmap[b];
    endfor;
    next.bitmap[WINDOW - 1] := false;
    next.edge := (next.edge + 1) % MODULUS;
  end;
  return next;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure take_commit(o: origin_t; i: index_t);
begin
  commit.valid := true;
  commit.origin := o;
  commit.index := i;
end;

procedure clock(offer: boolean; o: origin_t; i: index_t; ready: boolean; pause: boolean;
                deliver: boolean);
var
  head: commit_t;
  eligible_found: boolean;
  drain: boolean;
  oldest: slot_t;
  paused: boolean;
  decide: boolean;
  made: decision_t;
  slot: slot_t;
  free: boolean;
  blocked: boolean;
  returned: boolean;
  next: stage_t;
  previous: stage_t;
begin
  -- commit stream and atomic unit
  if queued > 0 & ready then
    head := merge[0];
    assert admitted[head.origin][head.index] "commit of an accumulate that was not admitted";
    assert !committed[head.origin][head.index] "an accumulate is committed twice";
    for j: index_t do
      if j < head.index & overlap(head.origin, j, head.index) then
        assert committed[head.origin][j] "overlapping accumulates committed out of origin order";
      endif;
    endfor;
    committed[head.origin][head.index] := true;
    for q: 0..MERGE-1 do
      if q + 1 < queued then
        merge[q] := merge[q + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine merge[queued];
  endif;

  -- slice commit register into the merge
  if commit.valid & queued < MERGE then
    merge[queued].valid := true;
    merge[queued].origin := commit.origin;
    merge[queued].index := commit.index;
    queued := queued + 1;
    undefine commit;
    commit.valid := false;
  endif;

  -- drain choice from the entries before this edge, after any decided commit
  eligible_found := false;
  for k: slot_t do
    if eligible(k) & (!eligible_found | entry[k].age < entry[oldest].age) then
      eligible_found := true;
      oldest := k;
    endif;
  endfor;
  drain := eligible_found & !commit.valid & !(decision.valid & !decision.park);

  -- The drain's share of the commit port is taken by pausing decisions. The arbitration may
  -- choose any cycle with an eligible entry for that.
  paused := eligible_found & pause;

  -- park-or-commit decision against the entries before this edge and the arrival decided the
  -- cycle before
  decide := false;
  if input.valid & !paused & (!decision.valid | decision.park | !commit.valid) then
    alias a: input.arrival do
      blocked := false;
      free := false;
      undefine made;
      for k: slot_t do
        made.row[k] := entry_blocks(k, a.origin, a.index) | previous_blocks(k, a.origin, a.index);
        made.column[k] := blocks_entry(a.origin, a.index, k) | blocks_previous(a.origin, a.index, k);
        blocked := blocked | made.row[k];
        if !entry[k].valid & !previous_parks(k) then
          free := true;
          made.slot := k;
        endif;
      endfor;
      decide := (!a.credited & !blocked) | free;
    endalias;
  endif;

  -- drain, which also clears its column in the decisions on their way to an entry
  returned := false;
  if drain then
    take_commit(entry[oldest].origin, entry[oldest].index);
    returned := entry[oldest].credited;
    for k: slot_t do
      if entry[k].valid then
        entry[k].row[oldest] := false;
        if entry[k].age > entry[oldest].age then
          entry[k].age := entry[k].age - 1;
        endif;
      endif;
    endfor;
    if decision.valid & decision.park then
      decision.row[oldest] := false;
      decision.column[oldest] := false;
    endif;
    if decide then
      made.row[oldest] := false;
      made.column[oldest] := false;
    endif;
    undefine entry[oldest];
    entry[oldest].valid := false;
  endif;

  -- decision register into the commit register or an entry
  if decision.valid & !decision.park & !commit.valid then
    take_commit(decision.origin, decision.index);
    undefine decision;
    decision.valid := false;
  elsif decision.valid & decision.park then
    slot := decision.slot;
    assert !entry[slot].valid "a parked arrival overwrites a valid entry";
    entry[slot].valid := true;
    entry[slot].origin := decision.origin;
    entry[slot].index := decision.index;
    entry[slot].credited := decision.credited;
    entry[slot].passed := decision.passed;
    entry[slot].age := 0;
    for k: slot_t do
      entry[slot].row[k] := decision.row[k];
      if k != slot & entry[k].valid then
        entry[slot].age := entry[slot].age + 1;
        if decision.column[k] then
          entry[k].row[slot] := true;
        endif;
      endif;
    endfor;
    undefine decision;
    decision.valid := false;
  endif;

  -- the arrival's edge wakes entries in its own decision cycle, the one written now included
  if decide then
    alias a: input.arrival do
      for k: slot_t do
        if entry[k].valid & entry[k].origin = a.origin & !entry[k].passed then
          entry[k].passed := !still_waits(a.origin, entry[k].index, a.edge);
        endif;
      endfor;

      decision.valid := true;
      decision.origin := a.origin;
      decision.index := a.index;
      decision.park := a.credited | blocked;
      if decision.park then
        decision.credited := a.credited;
        decision.passed := !a.credited;
        decision.slot := made.slot;
        decision.row := made.row;
        decision.column := made.column;
      endif;
    endalias;
    undefine input;
    input.valid := false;
  endif;

  -- buffer after admission into the slice input register, in any cycle that the slice's hold
  -- allows
  if !input.valid & buffered > 0 & deliver then
    input.valid := true;
    input.arrival := buffer[0];
    for b: 0..CAPACITY-1 do
      if b + 1 < buffered then
        buffer[b] := buffer[b + 1];
      endif;
    endfor;
    buffered := buffered - 1;
    undefine buffer[buffered];
  endif;

  -- window write at acceptance + 4, and steering of admitted headers
  if s3.valid then
    assert phase = 0 "window write outside the write slot";
    table[s3.origin] := s3.update;
    if s3.outcome = ADMIT then
      assert buffered < CAPACITY "buffer after admission overflows";
      buffer[buffered].origin := s3.origin;
      buffer[buffered].index := s3.index;
      buffer[buffered].credited := s3.credited;
      buffer[buffered].edge := s3.update.edge;
      buffered := buffered + 1;
    endif;
  endif;

  -- classification, predecessor test and admission
  previous := s3;
  clear_stage(next);
  if s2.valid then
    assert s2.read = reference[s2.origin] "window read differs from the headers taken in order";
    next := s2;
    undefine next.read;
    next.outcome := classify(s2.read, s2.origin, s2.index);
    next.credited := false;
    next.update := s2.read;
    if next.outcome = ADMIT & waiting(s2.read, s2.origin, s2.index) then
      if credits = limit then
        next.outcome := NACK;
      else
        next.credited := true;
      endif;
    endif;
    if next.outcome = ADMIT then
      assert !admitted[s2.origin][s2.index] "an accumulate is admitted twice";
      admitted[s2.origin][s2.index] := true;
      next.update := recorded(s2.read, s2.origin, s2.index);
    elsif next.outcome = NACK then
      pending[s2.origin][s2.index] := true;
    endif;
    reference[s2.origin] := next.update;
  endif;
  s3 := next;

  credits := credits + (s3.valid & s3.credited ? 1 : 0) - (credit_return ? 1 : 0);
  credit_return := returned;

  -- read data, with the pending result of a header of the same origin still in update
  clear_stage(next);
  if s1.valid then
    next := s1;
    if previous.valid & previous.origin = s1.origin then
      next.read := previous.update;
    endif;
  endif;
  s2 := next;

  -- window read at acceptance + 1
  clear_stage(next);
  if s0.valid then
    assert phase = 1 "window read outside the read slot";
    next := s0;
    next.read := table[s0.origin];
  endif;
  s1 := next;

  -- header acceptance in the read-slot parity only
  clear_stage(next);
  if offer then
    assert phase = 0 & in_ready "header accepted outside its slot";
    next.valid := true;
    next.origin := o;
    next.index := i;
  endif;
  s0 := next;

  in_ready := (s0.valid ? 1 : 0) + (s1.valid ? 1 : 0) + (s2.valid ? 1 : 0) + (s3.valid ? 1 : 0)
              + buffered < CAPACITY;
  phase := 1 - phase;
end;

-- each choice of the environment fires only where it changes the outcome
function matters(ready: boolean; pause: boolean; deliver: boolean): boolean;
begin
  return (ready | queued > 0)
         & (!pause | exists k: slot_t do eligible(k) endexists)
         & (deliver | buffered > 0);
end;

ruleset ready: boolean; pause: boolean; deliver: boolean do

  ruleset o: origin_t; i: index_t do

    rule "cycle with a header"
      phase = 0 & in_ready & present(o, i) & pending[o][i] & matters(ready, pause, deliver)
    ==>
    begin
      pending[o][i] := false;
      clock(true, o, i, ready, pause, deliver);
    end;

  end;

  rule "cycle"
    matters(ready, pause, deliver)
  ==>
  begin
    clock(false, 0, 0, ready, pause, deliver);
  end;

end;

-- Origin 0 takes every combination of masks after its first accumulate. Origin 1 has CHAIN
-- accumulates, and its unused places count as committed. A credit limit below the entry count
-- lets the credits run out.

ruleset mask1: mask_t; mask2: mask_t; mask3: mask_t; credit_limit: 1..CREDIT_LIMIT do
  startstate
  begin
    limit := credit_limit;
    for o: origin_t do
      for i: index_t do
        mask[o][i] := 3;
        pending[o][i] := present(o, i);
        admitted[o][i] := !present(o, i);
        committed[o][i] := !present(o, i);
      endfor;
    endfor;
    mask[0][1] := mask1;
    mask[0][2] := mask2;
    mask[0][3] := mask3;

    first[0] := MODULUS - 1;
    first[1] := 0;
    for o: origin_t do
      table[o].edge := first[o];
      for b: 0..WINDOW-1 do
        table[o].bitmap[b] := false;
      endfor;
    endfor;
    reference := table;

    phase := 0;
    in_ready := true;
    clear_stage(s0);
    clear_stage(s1);
    clear_stage(s2);
    clear_stage(s3);
    credits := 0;
    credit_return := false;
    undefine buffer;
    buffered := 0;
    undefine input;
    input.valid := false;
    undefine decision;
    decision.valid := false;
    for k: slot_t do
      undefine entry[k];
      entry[k].valid := false;
    endfor;
    undefine commit;
    commit.valid := false;
    undefine merge;
    queued := 0;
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

function credits_held(): 0..CAPACITY+ENTRIES+3;
var count: 0..CAPACITY+ENTRIES+3;
begin
  count := credit_return ? 1 : 0;
  if s3.valid then
    if s3.credited then
      count := count + 1;
    endif;
  endif;
  for b: 0..CAPACITY-1 do
    if b < buffered then
      if buffer[b].credited then
        count := count + 1;
      endif;
    endif;
  endfor;
  if input.valid then
    if input.arrival.credited then
      count := count + 1;
    endif;
  endif;
  if decision.valid then
    if decision.park then
      if decision.credited then
        count := count + 1;
      endif;
    endif;
  endif;
  for k: slot_t do
    if entry[k].valid then
      if entry[k].credited then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function matrix_holds(): boolean;
begin
  for k: slot_t do
    for m: slot_t do
      if entry[k].valid then
        if entry[k].row[m] != (entry[m].valid & entry[m].origin = entry[k].origin
                               & blocks(entry[k].origin, entry[m].index, entry[k].index)) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "credits match the credited packets not yet returned"
  credits = credits_held() & credits <= limit;

invariant "dependency matrix follows the blocking rule"
  matrix_holds();

invariant "window table matches the headers taken in order once the pipeline is empty"
  (s0.valid | s1.valid | s2.valid | s3.valid) | table = reference;

liveness "every accumulate commits"
  forall o: origin_t do forall i: index_t do committed[o][i] endforall endforall;
