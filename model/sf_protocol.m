-- Pyrenees-SF message model of the home agent, one slice of the filter and the cores

const
  -- 0 as designed, 1 to 9 the counterexample variants listed in the README
  VARIANT : 0;
  -- 1 leaves out the ownership invariant, 2 the result check too (to see the later checks fail)
  CHECKS : 0;

  CLUSTERS : 2;
  CORES : 2;
  LINES : 2;
  WAYS : 1;
  SLOTS : 1;
  REQUEST_DEPTH : 2;
  RESULT_DEPTH : 1;
  EVICT_DEPTH : 1;
  RESETS : 1;

  CLAIM_FREES : VARIANT = 1;
  RECEIVER_OWNS : VARIANT != 2;
  PENDING_COMPARE : VARIANT != 3;
  TRACK_OVERRIDE : VARIANT != 4;
  BINV_WAITS : VARIANT = 5;
  PASS_STALLED : VARIANT = 6;
  INVALIDATE_FILL : VARIANT != 7;
  RESET_LOSES_RESULTS : VARIANT != 8;
  LAST_WAITS_FOR_READS : VARIANT != 9;

type
  cluster_t : scalarset(CLUSTERS);
  core_t : scalarset(CORES);
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  slot_t : 0..SLOTS-1;
  request_index_t : 0..REQUEST_DEPTH-1;
  evict_index_t : 0..EVICT_DEPTH-1;
  position_t : 0..REQUEST_DEPTH+RESULT_DEPTH;

  op_t : enum { LOOKUP, ADD, REMOVE, REMOVE_LAST, CLAIM, FLUSH };
  kind_t : enum { READ, WRITE, IO_READ, IO_WRITE };
  cache_t : enum { INVALID, READ_ONLY, MODIFIED };
  phase_t : enum { SENT, GRANT };

  mask_t : array[cluster_t] of array[core_t] of boolean;

  slot_rec_t : record
    valid : boolean;
    cluster : cluster_t;
    cores : array[core_t] of boolean;
  end;

  sharers_t : record
    cv : array[cluster_t] of boolean;
    coarse : boolean;
    slot : array[slot_t] of slot_rec_t;
  end;

  entry_t : record
    valid : boolean;
    line : line_t;
    sharers : sharers_t;
  end;

  evict_t : record
    line : line_t;
    sharers : sharers_t;
  end;

  request_t : record
    line : line_t;
    cluster : cluster_t;
    core : core_t;
    op : op_t;
    position : position_t;
  end;

  result_t : record
    line : line_t;
    cluster : cluster_t;
    core : core_t;
    op : op_t;
    position : position_t;
    hit : boolean;
    mask : mask_t;
  end;

  -- one read or write of a line at the home agent, by a core or by I/O
  transaction_t : record
    active : boolean;
    kind : kind_t;
    cluster : cluster_t;
    core : core_t;
    phase : phase_t;
    applied : boolean;
    once : boolean;
    wait : mask_t;
  end;

var
  -- filter
  way : array[way_t] of entry_t;
  evict_queue : array[evict_index_t] of evict_t;
  evict_count : 0..EVICT_DEPTH;
  evict_taken : 0..EVICT_DEPTH;
  track_en : boolean;
  resets : 0..RESETS;
  flushed : boolean;

  -- channels
  requests : array[request_index_t] of request_t;
  request_count : 0..REQUEST_DEPTH;
  results : array[0..RESULT_DEPTH-1] of result_t;
  result_count : 0..RESULT_DEPTH;

  -- home agent and cores
  cache : array[cluster_t] of array[core_t] of array[line_t] of cache_t;
  invalidation : array[cluster_t] of array[core_t] of array[line_t] of boolean;
  binv_own : array[line_t] of mask_t;
  transaction : array[line_t] of transaction_t;
  outstanding : array[line_t] of position_t;

-- sharer sets

function empty_mask() : mask_t;
var m : mask_t;
begin
  for c : cluster_t do
    for k : core_t do
      m[c][k] := false;
    end;
  end;
  return m;
end;

function full_mask() : mask_t;
var m : mask_t;
begin
  for c : cluster_t do
    for k : core_t do
      m[c][k] := true;
    end;
  end;
  return m;
end;

function merge(a : mask_t; b : mask_t) : mask_t;
var m : mask_t;
begin
  for c : cluster_t do
    for k : core_t do
      m[c][k] := a[c][k] | b[c][k];
    end;
  end;
  return m;
end;

function expand(s : sharers_t) : mask_t;
var m : mask_t;
begin
  m := empty_mask();
  if s.coarse then
    for c : cluster_t do
      if s.cv[c] then
        for k : core_t do
          m[c][k] := true;
        end;
      end;
    end;
  else
    for i : slot_t do
      if s.slot[i].valid then
        for k : core_t do
          if s.slot[i].cores[k] then
            m[s.slot[i].cluster][k] := true;
          end;
        end;
      end;
    end;
  end;
  return m;
end;

function no_cluster(s : sharers_t) : boolean;
begin
  return forall c : cluster_t do !s.cv[c] endforall;
end;

procedure single(var s : sharers_t; c : cluster_t; k : core_t);
begin
  undefine s;
  for x : cluster_t do
    s.cv[x] := (x = c);
  end;
  s.coarse := false;
  for i : slot_t do
    s.slot[i].valid := false;
  end;
  s.slot[0].valid := true;
  s.slot[0].cluster := c;
  for y : core_t do
    s.slot[0].cores[y] := (y = k);
  end;
end;

procedure make_coarse(var s : sharers_t);
begin
  s.coarse := true;
  for i : slot_t do
    undefine s.slot[i];
    s.slot[i].valid := false;
  end;
end;

procedure free_way(w : way_t);
begin
  undefine way[w];
  way[w].valid := false;
end;

-- what the filter reports for a line now (entry, pending records, override)

function tracking() : boolean;
begin
  return track_en | !TRACK_OVERRIDE;
end;

function reported(l : line_t) : mask_t;
var m : mask_t;
begin
  if !tracking() then
    return full_mask();
  end;
  m := empty_mask();
  for w : way_t do
    if way[w].valid & way[w].line = l then
      m := merge(m, expand(way[w].sharers));
    end;
  end;
  if PENDING_COMPARE then
    for i : evict_index_t do
      if i < evict_count & evict_queue[i].line = l then
        m := merge(m, expand(evict_queue[i].sharers));
      end;
    end;
  end;
  return m;
end;

-- home agent bookkeeping

function needs_evict_entry(op : op_t) : boolean;
begin
  return op = ADD | op = CLAIM;
end;

function op_of(kind : kind_t) : op_t;
begin
  switch kind
  case READ: return ADD;
  case WRITE: return CLAIM;
  case IO_READ: return LOOKUP;
  else return FLUSH;
  end;
end;

function by_core(kind : kind_t) : boolean;
begin
  return kind = READ | kind = WRITE;
end;

-- after a reset the model starts no new traffic until tracking is back on
function quiet() : boolean;
begin
  return resets > 0 & !track_en;
end;

function owned(l : line_t) : boolean;
begin
  return RECEIVER_OWNS & exists c : cluster_t do exists k : core_t do binv_own[l][c][k] endexists endexists;
end;

procedure send(l : line_t; r : request_t);
begin
  requests[request_count] := r;
  requests[request_count].line := l;
  requests[request_count].position := outstanding[l];
  request_count := request_count + 1;
  outstanding[l] := outstanding[l] + 1;
end;

function core_request(c : cluster_t; k : core_t; op : op_t) : request_t;
var r : request_t;
begin
  undefine r;
  r.cluster := c;
  r.core := k;
  r.op := op;
  return r;
end;

function transaction_request(l : line_t) : request_t;
var r : request_t;
begin
  undefine r;
  if by_core(transaction[l].kind) then
    r.cluster := transaction[l].cluster;
    r.core := transaction[l].core;
  end;
  r.op := op_of(transaction[l].kind);
  return r;
end;

procedure start(l : line_t; kind : kind_t; c : cluster_t; k : core_t);
begin
  undefine transaction[l];
  transaction[l].active := true;
  transaction[l].kind := kind;
  if by_core(kind) then
    transaction[l].cluster := c;
    transaction[l].core := k;
  end;
  transaction[l].phase := SENT;
  transaction[l].applied := false;
  transaction[l].once := false;
  transaction[l].wait := empty_mask();
  send(l, transaction_request(l));
end;

procedure renumber(l : line_t);
begin
  for i : request_index_t do
    if i < request_count & requests[i].line = l then
      requests[i].position := requests[i].position - 1;
    end;
  end;
  for i : 0..RESULT_DEPTH-1 do
    if i < result_count & results[i].line = l then
      results[i].position := results[i].position - 1;
    end;
  end;
  outstanding[l] := outstanding[l] - 1;
end;

function requester(l : line_t; c : cluster_t; k : core_t) : boolean;
begin
  return transaction[l].active & by_core(transaction[l].kind) & transaction[l].cluster = c & transaction[l].core = k;
end;

-- does a request or result (op and echo) belong to the line's open transaction
function answers(l : line_t; op : op_t; r : request_t) : boolean;
begin
  if !(transaction[l].active & transaction[l].phase = SENT & op_of(transaction[l].kind) = op) then
    return false;
  end;
  if !by_core(transaction[l].kind) then
    return true;
  end;
  return transaction[l].cluster = r.cluster & transaction[l].core = r.core;
end;

function result_echo(i : 0..RESULT_DEPTH-1) : request_t;
var r : request_t;
begin
  undefine r;
  if !isundefined(results[i].cluster) then
    r.cluster := results[i].cluster;
    r.core := results[i].core;
  end;
  return r;
end;

-- the requester's fill counts as held once its request has been applied
function due(l : line_t; c : cluster_t; k : core_t) : boolean;
begin
  return requester(l, c, k) & transaction[l].applied & !transaction[l].once;
end;

-- a CLAIM or FLUSH takes holders out of the entry, and its result names them
-- until the home agent has sent their invalidations
function named_by_result(l : line_t; c : cluster_t; k : core_t) : boolean;
begin
  if !(transaction[l].active & (transaction[l].kind = WRITE | transaction[l].kind = IO_WRITE)) then
    return false;
  end;
  return exists i : 0..RESULT_DEPTH-1 do
           i < result_count
           & results[i].line = l
           & answers(l, results[i].op, result_echo(i))
           & (results[i].mask[c][k] | !tracking())
         endexists;
end;

-- a holder outside the filter's report is still safe while the home agent
-- waits for its invalidation before it lets the line go
function covered(l : line_t; c : cluster_t; k : core_t) : boolean;
begin
  return named_by_result(l, c, k)
       | (invalidation[c][k][l]
          & ((transaction[l].active & transaction[l].wait[c][k])
             | (RECEIVER_OWNS & binv_own[l][c][k])));
end;

function ownership_ok() : boolean;
var m : mask_t;
begin
  for l : line_t do
    m := reported(l);
    for c : cluster_t do
      for k : core_t do
        if (cache[c][k][l] != INVALID | due(l, c, k)) & !m[c][k] & !covered(l, c, k) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- slice

function victim_ok(w : way_t; r : request_t) : boolean;
var hit : boolean;
var free : boolean;
begin
  hit := exists x : way_t do way[x].valid & way[x].line = r.line endexists;
  if hit | !needs_evict_entry(r.op) | (CLAIM_FREES & r.op = CLAIM) then
    return w = 0;
  end;
  free := exists x : way_t do !way[x].valid endexists;
  if free then
    -- lowest invalid way
    return !way[w].valid & forall x : way_t do x < w -> way[x].valid endforall;
  end;
  -- a full set may evict any way, which covers every pseudo-LRU state
  return true;
end;

procedure take_request(p : request_index_t; var r : request_t);
begin
  r := requests[p];
  for i : request_index_t do
    if i >= p & i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

procedure allocate(w : way_t; r : request_t);
begin
  if way[w].valid then
    evict_queue[evict_count].line := way[w].line;
    evict_queue[evict_count].sharers := way[w].sharers;
    evict_count := evict_count + 1;
  end;
  undefine way[w];
  way[w].valid := true;
  way[w].line := r.line;
  single(way[w].sharers, r.cluster, r.core);
end;

procedure add_core(h : way_t; r : request_t);
var found : boolean;
var used : 0..SLOTS;
begin
  if way[h].sharers.coarse then
    way[h].sharers.cv[r.cluster] := true;
    return;
  end;
  found := false;
  used := 0;
  for i : slot_t do
    if way[h].sharers.slot[i].valid then
      used := used + 1;
      if way[h].sharers.slot[i].cluster = r.cluster then
        way[h].sharers.slot[i].cores[r.core] := true;
        found := true;
      end;
    end;
  end;
  if found then
    return;
  end;
  way[h].sharers.cv[r.cluster] := true;
  if used = SLOTS then
    -- fifth cluster in the full design
    make_coarse(way[h].sharers);
    return;
  end;
  for i : slot_t do
    if !found & !way[h].sharers.slot[i].valid then
      way[h].sharers.slot[i].valid := true;
      way[h].sharers.slot[i].cluster := r.cluster;
      for k : core_t do
        way[h].sharers.slot[i].cores[k] := (k = r.core);
      end;
      found := true;
    end;
  end;
end;

procedure apply(p : request_index_t; w : way_t);
var r : request_t;
var hit : boolean;
var h : way_t;
var matched : boolean;
var cv : array[cluster_t] of boolean;
var result : result_t;
begin
  take_request(p, r);

  -- lookup
  hit := false;
  for x : way_t do
    if way[x].valid & way[x].line = r.line then
      hit := true;
      h := x;
    end;
  end;

  -- result, sharers before the request
  undefine result;
  result.line := r.line;
  if !isundefined(r.cluster) then
    result.cluster := r.cluster;
    result.core := r.core;
  end;
  result.op := r.op;
  result.position := r.position;
  result.hit := hit;
  for c : cluster_t do
    cv[c] := false;
  end;
  if hit then
    result.mask := expand(way[h].sharers);
    cv := way[h].sharers.cv;
  else
    result.mask := empty_mask();
  end;

  -- pending-eviction compare
  matched := false;
  if PENDING_COMPARE then
    for i : evict_index_t do
      if i < evict_count & evict_queue[i].line = r.line then
        matched := true;
        for c : cluster_t do
          cv[c] := cv[c] | evict_queue[i].sharers.cv[c];
        end;
      end;
    end;
  end;
  if matched then
    result.hit := true;
    for c : cluster_t do
      for k : core_t do
        result.mask[c][k] := cv[c];
      end;
    end;
  end;

  results[result_count] := result;
  result_count := result_count + 1;

  if answers(r.line, r.op, r) then
    transaction[r.line].applied := true;
  end;

  -- state update
  switch r.op
  case LOOKUP:

  case ADD:
    if hit then
      add_core(h, r);
    else
      allocate(w, r);
    end;

  case REMOVE:
    if hit & !way[h].sharers.coarse then
      for i : slot_t do
        if way[h].sharers.slot[i].valid & way[h].sharers.slot[i].cluster = r.cluster then
          way[h].sharers.slot[i].cores[r.core] := false;
        end;
      end;
    end;

  case REMOVE_LAST:
    if hit then
      way[h].sharers.cv[r.cluster] := false;
      if !way[h].sharers.coarse then
        for i : slot_t do
          if way[h].sharers.slot[i].valid & way[h].sharers.slot[i].cluster = r.cluster then
            undefine way[h].sharers.slot[i];
            way[h].sharers.slot[i].valid := false;
          end;
        end;
      end;
      if no_cluster(way[h].sharers) then
        free_way(h);
      end;
    end;

  case CLAIM:
    if CLAIM_FREES then
      if hit then
        free_way(h);
      end;
    elsif hit then
      single(way[h].sharers, r.cluster, r.core);
    else
      allocate(w, r);
    end;

  case FLUSH:
    if hit then
      free_way(h);
    end;
  end;
end;

-- home agent gives the line once every invalidation it waits for is done

function may_grant(l : line_t) : boolean;
begin
  return transaction[l].active & transaction[l].phase = GRANT
       & forall c : cluster_t do forall k : core_t do !transaction[l].wait[c][k] endforall endforall
       & !owned(l);
end;

procedure grant(l : line_t);
var c : cluster_t;
var k : core_t;
begin
  if by_core(transaction[l].kind) then
    c := transaction[l].cluster;
    k := transaction[l].core;
    if transaction[l].once then
      -- the fill is used once and not kept
      cache[c][k][l] := INVALID;
    elsif transaction[l].kind = READ then
      cache[c][k][l] := READ_ONLY;
    else
      cache[c][k][l] := MODIFIED;
    end;
  end;
  undefine transaction[l];
  transaction[l].active := false;
end;

startstate "power-up"
begin
  for w : way_t do
    free_way(w);
  end;
  undefine evict_queue;
  evict_count := 0;
  evict_taken := 0;
  -- software sets TRACK_EN at power-up before the first request
  track_en := true;
  resets := 0;
  flushed := true;
  undefine requests;
  request_count := 0;
  undefine results;
  result_count := 0;
  for l : line_t do
    for c : cluster_t do
      for k : core_t do
        cache[c][k][l] := INVALID;
        invalidation[c][k][l] := false;
        binv_own[l][c][k] := false;
      end;
    end;
    undefine transaction[l];
    transaction[l].active := false;
    outstanding[l] := 0;
  end;
end;

-- slice applies its oldest request

ruleset w : way_t do
  rule "slice applies a request"
    request_count > 0
    & result_count < RESULT_DEPTH
    & (needs_evict_entry(requests[0].op) -> evict_count < EVICT_DEPTH)
    & victim_ok(w, requests[0])
  ==>
  begin
    apply(0, w);
  end;

  -- variant 6 only, a request that needs no eviction entry passes one that waits for it
  rule "slice lets a request pass a stalled one"
    PASS_STALLED
    & request_count > 1
    & result_count < RESULT_DEPTH
    & needs_evict_entry(requests[0].op) & evict_count = EVICT_DEPTH
    & !needs_evict_entry(requests[1].op)
    & victim_ok(w, requests[1])
  ==>
  begin
    apply(1, w);
  end;
end;

-- top reports a back-invalidation handshake to the slice

rule "slice drops a record on ev_done"
  evict_taken > 0
==>
begin
  for i : evict_index_t do
    if i + 1 < evict_count then
      evict_queue[i] := evict_queue[i + 1];
    end;
  end;
  undefine evict_queue[evict_count - 1];
  evict_count := evict_count - 1;
  evict_taken := evict_taken - 1;
end;

-- home agent takes a back-invalidation (binv_ handshake)

rule "home agent takes a back-invalidation"
  evict_taken < evict_count
  & (BINV_WAITS -> outstanding[evict_queue[evict_taken].line] = 0)
==>
var l : line_t;
var m : mask_t;
begin
  l := evict_queue[evict_taken].line;
  m := expand(evict_queue[evict_taken].sharers);
  evict_taken := evict_taken + 1;
  for c : cluster_t do
    for k : core_t do
      if m[c][k] then
        if cache[c][k][l] != INVALID then
          invalidation[c][k][l] := true;
          if RECEIVER_OWNS then
            binv_own[l][c][k] := true;
          end;
        end;
        -- a named core whose fill is still on its way must not keep it
        if RECEIVER_OWNS & INVALIDATE_FILL & requester(l, c, k) then
          transaction[l].once := true;
        end;
      end;
    end;
  end;
end;

-- cores

ruleset l : line_t; c : cluster_t; k : core_t do

  rule "core takes an invalidation"
    invalidation[c][k][l]
  ==>
  begin
    cache[c][k][l] := INVALID;
    invalidation[c][k][l] := false;
    binv_own[l][c][k] := false;
    if transaction[l].active then
      transaction[l].wait[c][k] := false;
    end;
    if may_grant(l) then
      grant(l);
    end;
  end;

  rule "core drops its copy"
    cache[c][k][l] != INVALID
    & !invalidation[c][k][l]
    & !requester(l, c, k)
    & !owned(l)
    & !quiet()
    & request_count < REQUEST_DEPTH
  ==>
  var last : boolean;
  begin
    cache[c][k][l] := INVALID;
    -- REMOVE_LAST only when no other core of the cluster holds the line or is being given it
    last := forall y : core_t do
              y = k | (cache[c][y][l] = INVALID & (!requester(l, c, y) | !LAST_WAITS_FOR_READS))
            endforall;
    if last then
      send(l, core_request(c, k, REMOVE_LAST));
    else
      send(l, core_request(c, k, REMOVE));
    end;
  end;

  rule "core starts a read"
    !transaction[l].active & !owned(l) & cache[c][k][l] = INVALID & !invalidation[c][k][l]
    & !quiet() & request_count < REQUEST_DEPTH
  ==>
  begin
    start(l, READ, c, k);
  end;

  rule "core starts a write"
    !transaction[l].active & !owned(l) & cache[c][k][l] != MODIFIED & !invalidation[c][k][l]
    & !quiet() & request_count < REQUEST_DEPTH
  ==>
  begin
    start(l, WRITE, c, k);
  end;
end;

-- I/O reads and writes go through the home agent too

ruleset l : line_t do
  rule "I/O read"
    !transaction[l].active & !owned(l) & !quiet() & request_count < REQUEST_DEPTH
  ==>
  var c : cluster_t;
  var k : core_t;
  begin
    undefine c;
    undefine k;
    start(l, IO_READ, c, k);
  end;

  rule "I/O write"
    !transaction[l].active & !owned(l) & !quiet() & request_count < REQUEST_DEPTH
  ==>
  var c : cluster_t;
  var k : core_t;
  begin
    undefine c;
    undefine k;
    start(l, IO_WRITE, c, k);
  end;
end;

-- home agent takes the oldest result

rule "home agent takes a result"
  result_count > 0
==>
var r : result_t;
var l : line_t;
var m : mask_t;
var echo : request_t;
begin
  r := results[0];
  echo := result_echo(0);
  for i : 0..RESULT_DEPTH-1 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    end;
  end;
  undefine results[result_count - 1];
  result_count := result_count - 1;

  l := r.line;
  assert r.position = 0 "result of a line out of request order";
  renumber(l);

  if answers(l, r.op, echo) then

    -- tracking override at the result port
    m := r.mask;
    if !tracking() then
      m := full_mask();
    end;
    -- merge the home agent's own outstanding back-invalidations
    if RECEIVER_OWNS then
      m := merge(m, binv_own[l]);
    end;

    for c : cluster_t do
      for k : core_t do
        if CHECKS < 2 & !requester(l, c, k) & cache[c][k][l] != INVALID then
          assert m[c][k] "result omits a core that holds the line";
        end;
      end;
    end;

    switch transaction[l].kind
    case READ, IO_READ:
      -- a snoop takes the dirty copy back
      for c : cluster_t do
        for k : core_t do
          if m[c][k] & cache[c][k][l] = MODIFIED then
            cache[c][k][l] := READ_ONLY;
          end;
        end;
      end;
    case WRITE, IO_WRITE:
      for c : cluster_t do
        for k : core_t do
          if m[c][k] & !requester(l, c, k) & cache[c][k][l] != INVALID then
            invalidation[c][k][l] := true;
            transaction[l].wait[c][k] := true;
          end;
        end;
      end;
    end;
    transaction[l].phase := GRANT;
    if may_grant(l) then
      grant(l);
    end;
  else
    assert r.op = REMOVE | r.op = REMOVE_LAST "result that no request of the home agent expects";
  end;
end;

ruleset l : line_t do
  rule "home agent completes a transaction"
    may_grant(l)
  ==>
  begin
    grant(l);
  end;
end;

-- reset of the filter alone (rst_n), then software flushes every cache and sets TRACK_EN

rule "filter reset alone"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for w : way_t do
    free_way(w);
  end;
  undefine evict_queue;
  evict_count := 0;
  evict_taken := 0;
  track_en := false;
  flushed := false;
  undefine requests;
  request_count := 0;
  for l : line_t do
    outstanding[l] := 0;
  end;
  if RESET_LOSES_RESULTS then
    undefine results;
    result_count := 0;
  else
    for i : 0..RESULT_DEPTH-1 do
      if i < result_count then
        results[i].position := outstanding[results[i].line];
        outstanding[results[i].line] := outstanding[results[i].line] + 1;
      end;
    end;
  end;
  -- requests and results in flight are lost, so every open transaction sends its request again
  for l : line_t do
    if transaction[l].active then
      transaction[l].phase := SENT;
      transaction[l].applied := false;
      send(l, transaction_request(l));
    end;
  end;
end;

rule "software flushes every cache"
  !flushed
==>
begin
  flushed := true;
  for l : line_t do
    for c : cluster_t do
      for k : core_t do
        cache[c][k][l] := INVALID;
      end;
    end;
  end;
end;

rule "software sets TRACK_EN"
  !track_en & flushed
==>
begin
  track_en := true;
end;

-- checks

invariant "ownership: every holder is reported, or owned by the home agent"
  CHECKS >= 1 | ownership_ok();

invariant "one writer, and no reader beside it"
  forall l : line_t do
    forall c : cluster_t do
      forall k : core_t do
        cache[c][k][l] = MODIFIED ->
          forall x : cluster_t do
            forall y : core_t do
              (x = c & y = k) | cache[x][y][l] = INVALID
            endforall
          endforall
      endforall
    endforall
  endforall;

-- cases the run must reach

cover "an entry in coarse form"
  exists w : way_t do way[w].valid & way[w].sharers.coarse endexists;

cover "the slice's next request meets a pending record of its line"
  request_count > 0
  & exists i : evict_index_t do i < evict_count & evict_queue[i].line = requests[0].line endexists;

cover "the next request stalls for an eviction entry"
  request_count > 0 & needs_evict_entry(requests[0].op) & evict_count = EVICT_DEPTH;

cover "the home agent owns a line while a request for it is inside the filter"
  exists l : line_t do owned(l) & outstanding[l] > 0 endexists;

cover "a fill that the home agent must not leave cached"
  exists l : line_t do transaction[l].active & transaction[l].once endexists;

cover "a line cached while tracking is off after a reset"
  resets > 0 & !track_en & flushed
  & exists l : line_t do exists c : cluster_t do exists k : core_t do
      cache[c][k][l] != INVALID
    endexists endexists endexists;

