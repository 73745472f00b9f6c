-- Pyrenees-SF slice pipeline, one rule firing per clock cycle

const
  -- 0 as designed, 1 to 8 the counterexample variants listed in the README
  VARIANT : 0;
  -- 1 leaves out the ownership invariant (to see the result check fail)
  CHECKS : 0;

  CLUSTERS : 2;
  LINES : 3;
  WAYS : 2;
  BLOCKS : 1;
  SLOTS : 1;
  INPUT_DEPTH : 1;
  RESULT_DEPTH : 2;
  EVICT_DEPTH : 1;
  RESULT_LANDING : 1;
  EVICT_LANDING : 1;
  -- cycles with pending work and no progress, while the top takes whatever is offered
  PATIENCE : 4;

  RESERVE_EVICT : VARIANT != 1;
  RESERVE_RESULT : VARIANT != 2;
  TAKEOVER : VARIANT != 3;
  RETURN_EVICT : VARIANT != 4;
  HOLD_UNTIL_DONE : VARIANT != 5;
  FLUSH_RELEASES : VARIANT != 6;
  CLEAR_CLUSTER : VARIANT != 7;
  CANDIDATE_AT_ISSUE : VARIANT = 8;

type
  -- one core per cluster, so a slot's core bit stands for the cluster's only core
  cluster_t : scalarset(CLUSTERS);
  -- the lines are the tags of the one set
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  block_t : 0..BLOCKS-1;
  slot_t : 0..SLOTS-1;

  op_t : enum { LOOKUP, ADD, REMOVE, REMOVE_LAST, CLAIM, FLUSH };
  link_t : enum { QUEUED, SENT, TAKEN };

  mask_t : array[cluster_t] of boolean;

  request_t : record
    line : line_t;
    cluster : cluster_t;
    op : op_t;
  end;

  -- tag and vector of one way
  word_t : record
    valid : boolean;
    line : line_t;
    cv : mask_t;
    coarse : boolean;
    ptr : block_t;
  end;

  slot_rec_t : record
    valid : boolean;
    cluster : cluster_t;
    core : boolean;
  end;

  block_rec_t : array[slot_t] of slot_rec_t;

  evict_t : record
    line : line_t;
    cv : mask_t;
    coarse : boolean;
    slots : block_rec_t;
    link : link_t;
  end;

  s1_t : record
    valid : boolean;
    request : request_t;
    read : array[way_t] of word_t;
    candidate_valid : boolean;
    candidate : block_t;
  end;

  s2_t : record
    valid : boolean;
    evict_valid : boolean;
    evict : evict_t;
    pool_write : boolean;
    block : block_t;
    content : block_rec_t;
  end;

var
  phase : boolean;

  -- input FIFO
  fifo : array[0..INPUT_DEPTH-1] of request_t;
  fifo_count : 0..INPUT_DEPTH;

  -- stage registers
  s1 : s1_t;
  s2 : s2_t;

  -- arrays and flops
  way : array[way_t] of word_t;
  pool : array[block_t] of block_rec_t;
  free : array[block_t] of boolean;
  free_count : 0..BLOCKS;
  candidate_valid : boolean;
  candidate : block_t;
  plru : way_t;

  -- result queue and link; the hub's landing buffer holds what the credits lack
  result_used : 0..RESULT_DEPTH;
  result_count : 0..RESULT_DEPTH;
  result_credits : 0..RESULT_LANDING;

  -- eviction queue and link
  evict_used : 0..EVICT_DEPTH;
  evict_queue : array[0..EVICT_DEPTH-1] of evict_t;
  evict_count : 0..EVICT_DEPTH;
  evict_credits : 0..EVICT_LANDING;
  ev_done_wire : boolean;

  -- reference sharer set of each line
  reference : array[line_t] of mask_t;

  -- deadlock check
  waited : 0..PATIENCE;

-- functions

function empty_mask() : mask_t;
var m : mask_t;
begin
  for c : cluster_t do
    m[c] := false;
  end;
  return m;
end;

function one_cluster(c : cluster_t) : mask_t;
var m : mask_t;
begin
  for x : cluster_t do
    m[x] := (x = c);
  end;
  return m;
end;

function clusters(m : mask_t) : 0..CLUSTERS;
var n : 0..CLUSTERS;
begin
  n := 0;
  for c : cluster_t do
    if m[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function needs_evict_entry(op : op_t) : boolean;
begin
  return op = ADD | op = CLAIM;
end;

function empty_block() : block_rec_t;
var b : block_rec_t;
begin
  undefine b;
  for i : slot_t do
    b[i].valid := false;
  end;
  return b;
end;

function single_block(c : cluster_t) : block_rec_t;
var b : block_rec_t;
begin
  b := empty_block();
  b[0].valid := true;
  b[0].cluster := c;
  b[0].core := true;
  return b;
end;

function block_mask(b : block_rec_t) : mask_t;
var m : mask_t;
begin
  m := empty_mask();
  for i : slot_t do
    if b[i].valid & b[i].core then
      m[b[i].cluster] := true;
    end;
  end;
  return m;
end;

function word_mask(w : word_t) : mask_t;
begin
  if w.coarse then
    return w.cv;
  end;
  return block_mask(pool[w.ptr]);
end;

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

-- what the slice reports for a line while its pipeline is empty
function reported(l : line_t) : mask_t;
var m : mask_t;
var e : mask_t;
begin
  m := empty_mask();
  for w : way_t do
    if way[w].valid & way[w].line = l then
      m := word_mask(way[w]);
    end;
  end;
  for i : 0..EVICT_DEPTH-1 do
    if i < evict_count & evict_queue[i].line = l & (HOLD_UNTIL_DONE | evict_queue[i].link = QUEUED) then
      if evict_queue[i].coarse then
        e := evict_queue[i].cv;
      else
        e := block_mask(evict_queue[i].slots);
      end;
      for c : cluster_t do
        m[c] := m[c] | e[c];
      end;
    end;
  end;
  return m;
end;

-- stage S1, the set-conflict loop and the pending-eviction compare

procedure lookup(var next : s2_t; var evict_release : boolean);
var r : request_t;
var l : line_t;
var c : cluster_t;
var hit : boolean;
var h : way_t;
var v : way_t;
var found_invalid : boolean;
var w : word_t;
var result : mask_t;
var matched : boolean;
var cv : mask_t;
var changes : 0..2;
var touch : boolean;
var slot_found : boolean;
var free_block_valid : boolean;
var free_block : block_t;
begin
  r := s1.request;
  l := r.line;
  c := r.cluster;
  undefine next;
  next.valid := true;
  next.evict_valid := false;
  next.pool_write := false;
  evict_release := false;
  changes := 0;
  touch := false;

  -- free-block candidate register, as it stands in this cycle
  free_block_valid := candidate_valid;
  if candidate_valid then
    free_block := candidate;
  end;
  if CANDIDATE_AT_ISSUE then
    free_block_valid := s1.candidate_valid;
    if free_block_valid then
      free_block := s1.candidate;
    end;
  end;

  -- way compare
  hit := false;
  for x : way_t do
    if s1.read[x].valid & s1.read[x].line = l then
      hit := true;
      h := x;
    end;
  end;

  -- sharers before the request; the pool block is read at the end of S1
  result := empty_mask();
  cv := empty_mask();
  if hit then
    w := s1.read[h];
    cv := w.cv;
    if w.coarse then
      result := w.cv;
    else
      result := block_mask(pool[w.ptr]);
    end;
  end;

  -- pending-eviction compare, queue entries and a record still in S2
  matched := false;
  for i : 0..EVICT_DEPTH-1 do
    if i < evict_count & evict_queue[i].line = l & (HOLD_UNTIL_DONE | evict_queue[i].link = QUEUED) then
      matched := true;
      for x : cluster_t do
        cv[x] := cv[x] | evict_queue[i].cv[x];
      end;
    end;
  end;
  if s2.valid & s2.evict_valid then
    if s2.evict.line = l then
      matched := true;
      for x : cluster_t do
        cv[x] := cv[x] | s2.evict.cv[x];
      end;
    end;
  end;
  if matched then
    result := cv;
  end;

  -- ownership check against the reference, then the reference takes the request
  for x : cluster_t do
    assert (!reference[l][x] | result[x]) "result reports fewer sharers than hold the line";
  end;
  switch r.op
  case ADD:
    reference[l][c] := true;
  case REMOVE, REMOVE_LAST:
    reference[l][c] := false;
  case CLAIM:
    reference[l] := one_cluster(c);
  case FLUSH:
    reference[l] := empty_mask();
  else
  end;

  -- new vector entry, free map, pool write planned for S2
  switch r.op
  case LOOKUP:
    -- Only ADD and CLAIM touch the pseudo-LRU.

  case ADD, CLAIM:
    if hit then
      touch := true;
      w := s1.read[h];
      if r.op = CLAIM then
        if w.coarse then
          w.cv := one_cluster(c);
          if free_block_valid then
            w.coarse := false;
            w.ptr := free_block;
            assert free[w.ptr] "candidate block is not free";
            free[w.ptr] := false;
            free_count := free_count - 1;
            changes := changes + 1;
            next.pool_write := true;
            next.block := w.ptr;
            next.content := single_block(c);
          end;
        else
          w.cv := one_cluster(c);
          next.pool_write := true;
          next.block := w.ptr;
          next.content := single_block(c);
        end;
      elsif w.coarse then
        w.cv[c] := true;
      elsif w.cv[c] then
        next.pool_write := true;
        next.block := w.ptr;
        next.content := pool[w.ptr];
        for i : slot_t do
          if next.content[i].valid & next.content[i].cluster = c then
            next.content[i].core := true;
          end;
        end;
      elsif clusters(w.cv) < SLOTS then
        w.cv[c] := true;
        next.pool_write := true;
        next.block := w.ptr;
        next.content := pool[w.ptr];
        slot_found := false;
        for i : slot_t do
          if !slot_found & !next.content[i].valid then
            next.content[i].valid := true;
            next.content[i].cluster := c;
            next.content[i].core := true;
            slot_found := true;
          end;
        end;
      else
        -- one cluster too many, so coarse and the block released
        free[w.ptr] := true;
        free_count := free_count + 1;
        changes := changes + 1;
        w.cv[c] := true;
        w.coarse := true;
        undefine w.ptr;
      end;
      way[h] := w;
      evict_release := true;
    else
      -- victim is the lowest invalid way, else the pseudo-LRU way
      found_invalid := false;
      for x : way_t do
        if !found_invalid & !s1.read[x].valid then
          found_invalid := true;
          v := x;
        end;
      end;
      if !found_invalid then
        v := plru;
      end;
      touch := true;
      h := v;
      undefine w;
      w.valid := true;
      w.line := l;
      w.cv := one_cluster(c);
      w.coarse := false;
      if s1.read[v].valid then
        next.evict_valid := true;
        undefine next.evict;
        next.evict.line := s1.read[v].line;
        next.evict.cv := s1.read[v].cv;
        next.evict.coarse := s1.read[v].coarse;
        next.evict.link := QUEUED;
        if s1.read[v].coarse then
          next.evict.slots := empty_block();
        else
          next.evict.slots := pool[s1.read[v].ptr];
        end;
      else
        evict_release := true;
      end;
      if s1.read[v].valid & !s1.read[v].coarse & TAKEOVER then
        -- the new line takes over the victim's block
        w.ptr := s1.read[v].ptr;
      else
        if s1.read[v].valid & !s1.read[v].coarse then
          free[s1.read[v].ptr] := true;
          free_count := free_count + 1;
          changes := changes + 1;
        end;
        if free_block_valid & (TAKEOVER | !s1.read[v].valid | s1.read[v].coarse) then
          w.ptr := free_block;
          assert free[w.ptr] "candidate block is not free";
          free[w.ptr] := false;
          free_count := free_count - 1;
          changes := changes + 1;
        elsif !TAKEOVER & s1.read[v].valid & !s1.read[v].coarse then
          -- variant 3 takes the victim's block back through the free map
          w.ptr := s1.read[v].ptr;
          free[w.ptr] := false;
          free_count := free_count - 1;
          changes := changes + 1;
        else
          w.coarse := true;
        end;
      end;
      if !w.coarse then
        next.pool_write := true;
        next.block := w.ptr;
        next.content := single_block(c);
      end;
      way[v] := w;
    end;

  case REMOVE:
    if hit then
      w := s1.read[h];
      if !w.coarse & w.cv[c] then
        next.pool_write := true;
        next.block := w.ptr;
        next.content := pool[w.ptr];
        for i : slot_t do
          if next.content[i].valid & next.content[i].cluster = c then
            next.content[i].core := false;
          end;
        end;
      end;
    end;

  case REMOVE_LAST:
    if hit then
      w := s1.read[h];
      if CLEAR_CLUSTER then
        w.cv[c] := false;
      end;
      if clusters(w.cv) = 0 then
        if !w.coarse then
          free[w.ptr] := true;
          free_count := free_count + 1;
          changes := changes + 1;
        end;
        clear_word(w);
      else
        if !w.coarse then
          next.pool_write := true;
          next.block := w.ptr;
          next.content := pool[w.ptr];
          for i : slot_t do
            if next.content[i].valid & next.content[i].cluster = c then
              undefine next.content[i];
              next.content[i].valid := false;
            end;
          end;
        end;
      end;
      way[h] := w;
    end;

  case FLUSH:
    if hit then
      w := s1.read[h];
      if !w.coarse & FLUSH_RELEASES then
        free[w.ptr] := true;
        free_count := free_count + 1;
        changes := changes + 1;
      end;
      clear_word(w);
      way[h] := w;
    end;
  end;

  -- touched way becomes most recent
  if touch then
    for x : way_t do
      if x != h then
        plru := x;
      end;
    end;
  end;

  assert changes <= 1 "free map changed twice by one request";
end;

function may_take() : boolean;
begin
  return exists i : 0..EVICT_DEPTH-1 do
           i < evict_count & evict_queue[i].link = SENT
           & forall j : 0..EVICT_DEPTH-1 do j < i -> evict_queue[j].link = TAKEN endforall
         endexists;
end;

-- one clock cycle

procedure cycle(arrive : boolean; request : request_t; pop : boolean; take : boolean);
var issue : boolean;
var push : boolean;
var send : boolean;
var send_index : 0..EVICT_DEPTH-1;
var take_index : 0..EVICT_DEPTH-1;
var head : request_t;
var s1_next : s1_t;
var s2_next : s2_t;
var evict_release : boolean;
var candidate_valid_next : boolean;
var candidate_next : block_t;
var ev_done_wire_next : boolean;
var m : mask_t;
var pending : boolean;
var cooperative : boolean;
begin
  -- A cycle counts toward a deadlock when work is pending and nothing moves, but only
  -- if the top took every result and back-invalidation it was offered.
  pending := fifo_count > 0 | s1.valid | s2.valid | result_count > 0
           | result_credits < RESULT_LANDING | evict_count > 0;
  cooperative := (pop | result_credits = RESULT_LANDING) & (take | !may_take());

  -- decisions on registered values
  issue := false;
  if !phase & fifo_count > 0 then
    head := fifo[0];
    issue := (result_used < RESULT_DEPTH | !RESERVE_RESULT)
           & (!needs_evict_entry(head.op) | evict_used < EVICT_DEPTH | !RESERVE_EVICT);
  end;
  push := result_count > 0 & result_credits > 0;
  send := false;
  for i : 0..EVICT_DEPTH-1 do
    if !send & i < evict_count & evict_queue[i].link = QUEUED then
      if evict_credits > 0 then
        send := true;
        send_index := i;
      end;
    end;
  end;

  -- S0, the set is read at the end of this cycle
  undefine s1_next;
  s1_next.valid := false;
  if issue then
    s1_next.valid := true;
    s1_next.request := head;
    for x : way_t do
      s1_next.read[x] := way[x];
    end;
    if CANDIDATE_AT_ISSUE then
      s1_next.candidate_valid := candidate_valid;
      if candidate_valid then
        s1_next.candidate := candidate;
      end;
    end;
  end;

  -- free-block candidate, registered from the free map
  candidate_valid_next := false;
  for b : block_t do
    if !candidate_valid_next & free[b] then
      candidate_valid_next := true;
      candidate_next := b;
    end;
  end;

  -- S1
  undefine s2_next;
  s2_next.valid := false;
  evict_release := false;
  if s1.valid then
    lookup(s2_next, evict_release);
  end;

  -- S2 writes the pool, the result and the record
  if s2.valid then
    if s2.pool_write then
      pool[s2.block] := s2.content;
    end;
    assert result_count < RESULT_DEPTH "result queue overflow";
    result_count := result_count + 1;
    if s2.evict_valid then
      assert evict_count < EVICT_DEPTH "eviction record dropped";
      evict_queue[evict_count] := s2.evict;
      evict_count := evict_count + 1;
    end;
  end;

  -- result link, the queue entry is freed when it is pushed
  if push then
    result_count := result_count - 1;
    if RESERVE_RESULT then
      result_used := result_used - 1;
    end;
    result_credits := result_credits - 1;
  end;
  -- the merge pops a landing entry and its credit comes back
  if pop then
    result_credits := result_credits + 1;
  end;

  -- eviction link, back-invalidation handshake and ev_done
  if send then
    evict_queue[send_index].link := SENT;
    evict_credits := evict_credits - 1;
  end;
  ev_done_wire_next := false;
  if take then
    take_index := 0;
    for i : 0..EVICT_DEPTH-1 do
      if i < evict_count & evict_queue[i].link = TAKEN then
        take_index := i + 1;
      end;
    end;
    assert evict_queue[take_index].link = SENT "back-invalidation out of order";
    evict_queue[take_index].link := TAKEN;
    -- the receiver owns the line from here and invalidates every named core
    if evict_queue[take_index].coarse then
      m := evict_queue[take_index].cv;
    else
      m := block_mask(evict_queue[take_index].slots);
    end;
    for x : cluster_t do
      if m[x] then
        reference[evict_queue[take_index].line][x] := false;
      end;
    end;
    evict_credits := evict_credits + 1;
    ev_done_wire_next := true;
  end;
  if ev_done_wire then
    assert evict_queue[0].link = TAKEN "ev_done for a record not yet taken";
    for i : 0..EVICT_DEPTH-1 do
      if i + 1 < evict_count then
        evict_queue[i] := evict_queue[i + 1];
      end;
    end;
    undefine evict_queue[evict_count - 1];
    evict_count := evict_count - 1;
    if RESERVE_EVICT then
      evict_used := evict_used - 1;
    end;
  end;

  -- reservations
  if evict_release & RETURN_EVICT & RESERVE_EVICT then
    evict_used := evict_used - 1;
  end;
  if issue then
    for i : 0..INPUT_DEPTH-1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
    if RESERVE_RESULT then
      result_used := result_used + 1;
    end;
    if needs_evict_entry(head.op) & RESERVE_EVICT then
      evict_used := evict_used + 1;
    end;
  end;

  -- a new request from the top, on a credit
  if arrive then
    fifo[fifo_count] := request;
    fifo_count := fifo_count + 1;
  end;

  if !pending | issue | push | send | pop | take | ev_done_wire | s1.valid | s2.valid then
    waited := 0;
  elsif cooperative then
    assert waited + 1 < PATIENCE "deadlock: pending work makes no progress";
    waited := waited + 1;
  end;

  s1 := s1_next;
  s2 := s2_next;
  candidate_valid := candidate_valid_next;
  if candidate_valid_next then
    candidate := candidate_next;
  else
    undefine candidate;
  end;
  ev_done_wire := ev_done_wire_next;
  phase := !phase;
end;

startstate "initialized"
begin
  phase := false;
  undefine fifo;
  fifo_count := 0;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  for w : way_t do
    clear_word(way[w]);
  end;
  for b : block_t do
    pool[b] := empty_block();
    free[b] := true;
  end;
  free_count := BLOCKS;
  candidate_valid := true;
  candidate := 0;
  plru := 0;
  result_used := 0;
  result_count := 0;
  result_credits := RESULT_LANDING;
  evict_used := 0;
  undefine evict_queue;
  evict_count := 0;
  evict_credits := EVICT_LANDING;
  ev_done_wire := false;
  for l : line_t do
    reference[l] := empty_mask();
  end;
  waited := 0;
end;

-- the top offers a request or not, pops a result landing entry or not, and
-- takes a back-invalidation or not, in any combination every cycle

ruleset pop : boolean; take : boolean do
  rule "cycle"
    (pop -> result_credits < RESULT_LANDING) & (take -> may_take())
  ==>
  var r : request_t;
  begin
    undefine r;
    cycle(false, r, pop, take);
  end;

  ruleset l : line_t; c : cluster_t; op : op_t do
    rule "cycle with a new request"
      fifo_count < INPUT_DEPTH & (pop -> result_credits < RESULT_LANDING) & (take -> may_take())
    ==>
    var r : request_t;
    begin
      r.line := l;
      r.cluster := c;
      r.op := op;
      cycle(true, r, pop, take);
    end;
  end;
end;

-- checks

function pool_ok() : boolean;
var used : 0..WAYS;
var count : 0..BLOCKS;
begin
  used := 0;
  for w : way_t do
    if way[w].valid & !way[w].coarse then
      used := used + 1;
    end;
  end;
  count := 0;
  for b : block_t do
    if free[b] then
      count := count + 1;
    end;
    if free[b] = exists w : way_t do way[w].valid & !way[w].coarse & way[w].ptr = b endexists then
      return false;
    end;
  end;
  return count = free_count & free_count + used = BLOCKS;
end;

function reports(l : line_t; c : cluster_t) : boolean;
var m : mask_t;
begin
  m := reported(l);
  return m[c];
end;

invariant "pool: free and used blocks add up, and no used block is free"
  pool_ok();

invariant "ownership: with the pipeline empty, the slice reports every holder"
  CHECKS >= 1 | s1.valid | s2.valid
  | forall l : line_t do
      forall c : cluster_t do
        reference[l][c] -> reports(l, c)
      endforall
    endforall;

invariant "fine form: the cluster vector lists exactly the clusters with a slot"
  (s1.valid | s2.valid)
  | forall w : way_t do
      (way[w].valid & !way[w].coarse) ->
        forall c : cluster_t do
          way[w].cv[c] = exists i : slot_t do pool[way[w].ptr][i].valid & pool[way[w].ptr][i].cluster = c endexists
        endforall
    endforall;

-- cases the run must reach

cover "a new entry starts coarse because no block is free"
  exists w : way_t do way[w].valid & way[w].coarse & clusters(way[w].cv) = 1 endexists & free_count = 0;

cover "a new line takes over the victim's block"
  s2.valid & s2.evict_valid & !s2.evict.coarse & s2.pool_write & s2.block = 0;

cover "a request in S1 meets a record of its line"
  s1.valid & exists i : 0..EVICT_DEPTH-1 do i < evict_count & evict_queue[i].line = s1.request.line endexists;

cover "a request in S1 meets a record already taken, ev_done on its way"
  s1.valid & exists i : 0..EVICT_DEPTH-1 do
    i < evict_count & evict_queue[i].line = s1.request.line & evict_queue[i].link = TAKEN
  endexists;

cover "the FIFO head waits for an eviction entry"
  fifo_count > 0 & needs_evict_entry(fifo[0].op) & evict_used = EVICT_DEPTH;

cover "the FIFO head waits for a result entry"
  fifo_count > 0 & result_used = RESULT_DEPTH;

cover "results wait for a credit"
  result_credits = 0 & result_count > 0;

